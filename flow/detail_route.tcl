# Fill cells and detailed route

source flow/common.tcl
read_stage_input
set ::clock_tree_built 1
read_stage_constraints
set block [ord::get_db_block]

# Fill the rows before routing
# Plain fill cells only: decap cells break the Metal1 spacing rule on IHP,
# and fill placed ahead of the router comes out clean.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Route signals on the flow's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(FLOW_DIR)/reports/13_droute_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "droute: $violations violations after the last pass"

# Check connectivity
set routed [design_is_routed]
puts "droute: routed $routed"

# Report timing on estimated parasitics
estimate_parasitics -placement
report_stage_timing 13_droute
report_stage_figures 13_droute [dict create router_violations $violations routed $routed]

write_stage_output
