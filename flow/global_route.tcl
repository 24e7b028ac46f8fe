# Global route

source flow/common.tcl
read_stage_input
set ::clock_tree_built 1
read_stage_constraints
set block [ord::get_db_block]

# Antenna diodes at the SRAMs, legalised among the placed cells
source flow/sram_diodes.tcl
set sram_diodes [sram_diodes_insert]
global_connect
detailed_placement
check_placement -verbose

# Reserve track shares by layer
# Crowding Metal2 slows detailed routing on IHP, so it keeps the largest share.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Find the pins' access points before routing
pin_access

# Route, and keep going past overflow so that the map shows it
set congestion $::env(FLOW_DIR)/reports/congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_iterations 20 -verbose \
    -congestion_report_file $congestion

# Sum the overflow from the congestion report
proc read_overflow {path} {
    set overflow 0
    if {[file exists $path]} {
        set report [open $path]
        foreach line [split [read $report] "\n"] {
            if {[regexp {overflow:(\d+)} $line -> amount]} {
                incr overflow $amount
            }
        }
        close $report
    }
    return $overflow
}
set overflow [read_overflow $congestion]
puts "groute: overflow $overflow"

# Save the congestion map
# The heat map is built from the router's grid only on request.
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {![gui::enabled]} {
    error "groute: the congestion map needs the GUI session"
}
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area $area -width 1000 $::env(FLOW_DIR)/reports/congestion.png
puts "groute: congestion map in $::env(FLOW_DIR)/reports/congestion.png"

# Repair on global-route parasitics
# The routed wires are longer than the placement estimate, and fanout buffers
# that repair chose at placement then drive up to 0.3 pF with 2 ns slews. The
# touched nets are routed again incrementally.
# The detailed router lengthens nets further. On run 8's database, the 104
# register outputs within 25% of their 0.3 pF limit at the ECO's input read
# a median of 1.09 and a 90th percentile of 1.38 times their global-route
# estimate, and the 72 pins within 25% of the 2.51 ns slew limit 1.21 and
# 2.01 times; repair at 10% margins had left them at 0.63 to 0.9 of the limit.
# The margins below leave a net estimated at the limit's edge under it after
# that detour; what is left over, the ECO splits.
# Repair may put a buffer between a diode and the pin that it protects, so
# each diode then moves onto its pin's net. (Taking the diodes off their nets
# for the repair, as the ECO does, stops the estimate here with EST-0104.)
set groute_cap_margin 35
set groute_slew_margin 30
estimate_parasitics -global_routing
report_stage_timing 12_groute_before
set diodes [diode_pins $block]
global_route -start_incremental
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
repair_timing -setup -setup_margin $::env(BUSHLARK_GROUTE_SETUP_MARGIN) \
    -repair_tns $::env(BUSHLARK_REPAIR_TNS) -max_passes $::env(BUSHLARK_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(BUSHLARK_HOLD_MARGIN)
restore_diodes $diodes
detailed_placement
check_placement -verbose
file delete -force $congestion
# Stop on a failed route, since the GUI session that the map needs stays open after an error
if {[catch {global_route -end_incremental -allow_congestion -congestion_report_file $congestion} message]} {
    puts "groute: incremental route failed: $message"
    exit 1
}
set overflow_after [read_overflow $congestion]
puts "groute: overflow $overflow_after after repair"

# Report timing on global-route parasitics
estimate_parasitics -global_routing
report_stage_timing 12_groute
report_stage_figures 12_groute [dict create overflow_first $overflow overflow $overflow_after sram_diodes $sram_diodes]

write_stage_output
