# Final database, DEF and netlist

source flow/common.tcl
source flow/extract.tcl

# Join the SRAM diodes that the ECO's routing left high, where Metal2 is clear
# The ECO routes its changed nets again, and the detailed router moves their
# neighbours too. The Metal2 wires added here change no routed wire.
# An added wire can leave a net in two pieces in the extraction, though its
# shapes touch: a net whose extraction splits keeps no added wire, and the
# joins are made again without it. The stage stops if a split is left.
set joined $::env(FLOW_DIR)/14_final_joined.odb
set wired $::env(FLOW_DIR)/reports/14_final_joins_nets.txt
set skipped $::env(FLOW_DIR)/reports/14_final_joins_skipped.txt
set check_prefix $::env(FLOW_DIR)/14_final_joins_check
proc join_diodes {input output wired skipped} {
    exec env STAGE_INPUT=$input STAGE_OUTPUT=$output DIODE_WIRES_MODE=join \
        DIODE_WIRES_REPORT=$::env(FLOW_DIR)/reports/14_final_joins.rpt \
        DIODE_WIRES_NETS=$wired DIODE_WIRES_SKIP_NETS=$skipped \
        openroad -no_init -exit -python flow/diode_wires.py >@ stdout 2>@ stderr
}
proc split_wired_nets {database wired prefix} {
    exec env STAGE_INPUT=$database EXTRACT_PREFIX=$prefix \
        openroad -no_init -exit -threads $::env(NUM_CORES) flow/extract_db.tcl >@ stdout 2>@ stderr
    set split {}
    if {[catch {exec python3 flow/spef_split.py ${prefix}_slow.spef --nets $wired} output]} {
        foreach line [split $output "\n"] {
            if {[regexp {^split (\S+):} $line -> name]} {
                lappend split $name
            }
        }
        if {![llength $split]} {
            error "final: the split check of $database failed: $output"
        }
    }
    puts [lindex [split $output "\n"] end]
    foreach suffix {slow fast nominal} {
        file delete -force ${prefix}_$suffix.spef
    }
    return $split
}
file delete -force $skipped
set fd [open $skipped w]
close $fd
join_diodes $::env(STAGE_INPUT) $joined $wired $skipped
set split [split_wired_nets $joined $wired $check_prefix]
if {[llength $split]} {
    puts "final: [llength $split] nets with an added wire split in the extraction, joined again without: [join $split { }]"
    set fd [open $skipped w]
    puts $fd [join $split "\n"]
    close $fd
    join_diodes $::env(STAGE_INPUT) $joined $wired $skipped
    set split [split_wired_nets $joined $wired $check_prefix]
    if {[llength $split]} {
        error "final: nets with an added wire still split in the extraction: [join $split { }]"
    }
}
set ::env(STAGE_INPUT) $joined
read_stage_input
file delete $joined
set ::clock_tree_built 1
read_stage_constraints
set block [ord::get_db_block]

# Connect the supply pins of every added cell
global_connect

# Write the views before extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/final.v
puts "final: wrote the database, $::env(FLOW_DIR)/final.def and $::env(FLOW_DIR)/final.v"

# Extract parasitics, maximum RC for the slow corner and minimum RC for the
# fast one, and annotate each corner with its own
read_corner_spefs [extract_corners $::env(FLOW_DIR)/final]

# Report timing on extracted parasitics
report_stage_timing 14_final
report_stage_figures 14_final
