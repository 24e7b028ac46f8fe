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

# Route signals on Metal1 to Metal5
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(FLOW_DIR)/reports/13_droute_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "droute: $violations violations after the last pass"
write_db $::env(FLOW_DIR)/13_droute_first.odb

# Repair antennas with diodes and route the touched nets again
# Repair at global route reroutes its nets through the congestion iterations,
# which cannot clear the overflow over the SRAMs and the pad ring and did not
# end within twenty minutes, so it runs here on the routed wires instead.
set diodes 0
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -output_drc $::env(FLOW_DIR)/reports/13_droute_drc.rpt -verbose 1
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            incr diodes
        }
    }
}
set violations [detailed_route_num_drvs]

# Check antennas and connectivity
set antennas [check_antennas -report_file $::env(FLOW_DIR)/reports/13_droute_antennas.rpt]
set routed [design_is_routed]
puts "droute: antenna nets $antennas, routed $routed"

# Report timing on estimated parasitics
estimate_parasitics -placement
report_stage_timing 13_droute
report_stage_figures 13_droute [dict create router_violations $violations antenna_nets $antennas diodes $diodes routed $routed]

write_stage_output
