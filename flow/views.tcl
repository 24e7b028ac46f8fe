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

# Read the functional constraints as signed off, without the board drivers
# Drop the flow's setting so that case analysis holds test_mode and scan_en at 0.
# write_timing_model counts an input's driving cell into every arc from that
# input, the clock ports' arcs included, so a model written with the board
# driver of the constraints would carry it twice once its user drives the
# pins. The model is written from a copy of the constraints without
# set_driving_cell.
unset -nocomplain ::env(BUSHLARK_FLOW_SDC)
set ::clock_tree_built 1
set sdc_in [open constraints/bushlark_func.sdc]
set sdc_lines [split [read $sdc_in] "\n"]
close $sdc_in
set kept {}
set dropped 0
foreach line $sdc_lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index [string trimright $line] end] == "\\"} {
            error "views: set_driving_cell continues on the next line, which this copy can't drop: $line"
        }
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    error "views: no set_driving_cell found in constraints/bushlark_func.sdc"
}
set sdc_copy $::env(VIEW_OUTPUT).sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $sdc_copy
file delete $sdc_copy
puts "views: constraints read without $dropped set_driving_cell line(s)"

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
