# Global route for the congestion map

source flow/common.tcl
read_stage_input
read_stage_constraints

# Reserve track shares by layer
# Crowding Metal2 slows detailed routing on IHP, so it keeps the largest share.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route and keep going past overflow so the map shows it
global_route -allow_congestion -congestion_iterations 20 -verbose \
    -congestion_report_file $::env(FLOW_DIR)/reports/congestion.rpt

# Report timing on global-route parasitics
estimate_parasitics -global_routing
report_stage_timing 9_groute

# Save the congestion map
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[gui::enabled]} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area $area -width 1600 $::env(FLOW_DIR)/reports/congestion.png
    puts "groute: congestion map in $::env(FLOW_DIR)/reports/congestion.png"
} else {
    error "groute: the congestion map needs the GUI session"
}

write_stage_output
