# Route the nets that cross the diode jumpers again

source flow/common.tcl
source flow/legalise.tcl
read_stage_input
set ::clock_tree_built 1
read_stage_constraints
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report_prefix $::env(FLOW_DIR)/reports/$::env(JOINS_ROUND)

# Remove the crossed nets' wires
set listing [open $::env(DIODE_WIRES_BLOCKERS)]
set names [split [string trim [read $listing]] "\n"]
close $listing
set removed 0
foreach name $names {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "joins: net $name of the jumper plan is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "joins: $removed nets to route again round the jumpers"

# Route them on their global routes
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc ${report_prefix}_drc.rpt -verbose 1

# Repair antennas on the new wires
set rounds 0
set antennas [check_antennas]
puts "joins: $antennas nets over the antenna ratio after routing"
while {$antennas > 0 && $rounds < 3} {
    incr rounds
    remove_fillers
    set masters [cell_masters $block]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    legalise_changed $block $masters
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -output_drc ${report_prefix}_drc.rpt -verbose 1
    set antennas [check_antennas]
    puts "joins: antenna round $rounds, $antennas nets over the ratio"
}
check_placement -verbose
set violations [detailed_route_num_drvs]
set routed [design_is_routed]
puts "joins: router violations $violations, antenna nets $antennas, routed $routed"
if {$violations > 0 || !$routed} {
    error "joins: routing round the jumpers left $violations violations, routed $routed"
}

# Report timing on estimated parasitics
estimate_parasitics -placement
report_stage_timing $::env(JOINS_ROUND)
report_stage_figures $::env(JOINS_ROUND) [dict create router_violations $violations antenna_nets $antennas \
    routed $routed rerouted_nets $removed antenna_rounds $rounds]
write_stage_output
