# Antenna repair

source flow/common.tcl
source flow/legalise.tcl
read_stage_input
set ::clock_tree_built 1
read_stage_constraints
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair with diodes and route the touched nets again
# Repair at global route reroutes its nets through the congestion iterations
# and ran for over twenty minutes, so it works on the routed wires here. The
# rows are full of fill cells, which make way for the diodes first. Only the
# diodes are legalised, so that no routed cell leaves its wires.
set rounds 0
set antennas [check_antennas]
puts "antenna: $antennas nets over the ratio after routing"
while {$antennas > 0 && $rounds < 3} {
    incr rounds
    remove_fillers
    set masters [cell_masters $block]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    legalise_changed $block $masters
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -output_drc $::env(FLOW_DIR)/reports/13_antenna_drc.rpt -verbose 1
    set antennas [check_antennas]
    puts "antenna: round $rounds, $antennas nets over the ratio"
}
check_placement -verbose
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(FLOW_DIR)/reports/13_antenna.rpt]
set routed [design_is_routed]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
    }
}
puts "antenna: $diodes diodes, $antennas nets left, router violations $violations, routed $routed"

# Report timing on estimated parasitics
estimate_parasitics -placement
report_stage_timing 13_antenna
report_stage_figures 13_antenna [dict create router_violations $violations antenna_nets $antennas diodes $diodes routed $routed rounds $rounds]

write_stage_output
