# Timing model at one corner

set corner $::env(VIEW_CORNER)
if {$corner ni {slow typical fast}} {
    error "views: unknown corner $corner, not slow, typical or fast"
}

# Read this corner's Liberty alone
# With several corners loaded, the fast model's clock-to-output comes out
# close to the slow corner's, which hides hold misses at fast.
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
puts "views: read $::env(STAGE_INPUT) at the $corner corner"

# Read the functional constraints as signed off
# Drop the flow's setting so that case analysis holds test_mode and scan_en at 0.
unset -nocomplain ::env(BUSHLARK_FLOW_SDC)
set ::clock_tree_built 1
read_sdc constraints/bushlark_func.sdc

# Annotate this corner's parasitics
# VIEW_PARASITICS=placement takes placement estimates, for a database that is
# not routed yet.
set parasitics $::env(VIEW_PARASITICS)
if {$parasitics == "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}
report_parasitic_annotation
puts "views: parasitics from $parasitics"

# Write the timing model
set lib $::env(VIEW_OUTPUT)
write_timing_model -library_name bushlark_$corner -cell_name bushlark $lib
puts "views: wrote $lib"
