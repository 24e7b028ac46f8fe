# Hand-off views at one corner

set corner $::env(VIEW_CORNER)
if {$corner ni {slow typical fast}} {
    error "views: unknown corner $corner, not slow, typical or fast"
}
set views $::env(FLOW_DIR)/views
file mkdir $views

# Read this corner's Liberty alone
# With several corners loaded, the fast model's clock-to-output comes out
# close to the slow corner's, which hides hold misses at fast.
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
puts "views: read $::env(STAGE_INPUT) at the $corner corner"

# Write the abstract in the slow session
# Block every occupied layer over the whole die, since nothing is routed over
# a finished chip and its routed shapes would only lengthen the LEF. Extraction
# drops the router's patches, so the abstract is written ahead of it.
if {$corner == "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/bushlark.lef
    puts "views: wrote $views/bushlark.lef"
}

# Read the functional constraints as signed off
# Drop the flow's setting so that case analysis holds test_mode and scan_en at 0.
unset -nocomplain ::env(BUSHLARK_FLOW_SDC)
set ::clock_tree_built 1
read_sdc constraints/bushlark_func.sdc

# Write the parasitics in the slow session
# The kit's OpenRCX rules are one nominal set, which sign-off also uses at
# every corner, so one SPEF serves all three. The PDK's min and max rule files
# come from open-source tools rather than the reference extractor, and its own
# flow leaves them unused.
set spef $views/bushlark.spef
set parasitics extract
if {[info exists ::env(VIEW_PARASITICS)]} {
    set parasitics $::env(VIEW_PARASITICS)
}
if {$corner == "slow"} {
    if {$parasitics == "extract"} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
        # Stop here on an unrouted database, for which write_spef only warns
        if {![file exists $spef]} {
            error "views: extraction wrote no $spef, since the database has no routing"
        }
    } elseif {$parasitics == "placement"} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement -spef_file $spef
    } else {
        error "views: unknown parasitics $parasitics, not extract or placement"
    }
    puts "views: wrote $spef from $parasitics"
}

# Annotate the parasitics
read_spef $spef
report_parasitic_annotation
puts "views: read $spef"

# Write the timing model
write_timing_model -library_name bushlark_$corner -cell_name bushlark $views/bushlark_$corner.lib
puts "views: wrote $views/bushlark_$corner.lib"
