# SRAM diode joins

source flow/common.tcl
source flow/legalise.tcl
set stage 13_joins
set input $::env(STAGE_INPUT)
set cleared $::env(FLOW_DIR)/${stage}_cleared.odb
set rerouted $::env(FLOW_DIR)/${stage}_rerouted.odb
set blockers_file $::env(FLOW_DIR)/reports/${stage}_blockers.txt

# Run flow/diode_wires.py in a child session
proc diode_wires {mode input output} {
    exec env STAGE_INPUT=$input STAGE_OUTPUT=$output DIODE_WIRES_MODE=$mode \
        DIODE_WIRES_BLOCKERS=$::blockers_file \
        openroad -no_init -exit -python flow/diode_wires.py >@ stdout 2>@ stderr
}

# Draw Metal2 jumpers across the nets in their way
# The router reaches some SRAM pins from Metal3 or Metal4, where another
# net's Metal2 stands between the diode and the pin, so the diode joins the
# pin only through that metal. Each such diode gets a Metal2 jumper to its
# pin on the first path that crosses only signal nets, and those nets lose
# their wires here, so that the detailed router takes them round it.
diode_wires clear $input $cleared
set ::env(STAGE_INPUT) $cleared
read_stage_input
set ::clock_tree_built 1
read_stage_constraints
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Remove the crossed nets' wires
set listing [open $blockers_file]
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
    -output_drc $::env(FLOW_DIR)/reports/${stage}_drc.rpt -verbose 1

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
        -output_drc $::env(FLOW_DIR)/reports/${stage}_drc.rpt -verbose 1
    set antennas [check_antennas]
    puts "joins: antenna round $rounds, $antennas nets over the ratio"
}
check_placement -verbose
set violations [detailed_route_num_drvs]
set routed [design_is_routed]
puts "joins: router violations $violations, antenna nets $antennas, routed $routed"

# Report timing on estimated parasitics
estimate_parasitics -placement
report_stage_timing $stage
report_stage_figures $stage [dict create router_violations $violations antenna_nets $antennas \
    routed $routed rerouted_nets $removed antenna_rounds $rounds]
write_db $rerouted

# Join what the routing left high where Metal2 is clear
# The router may have moved a jumpered net or joined a rerouted one high.
diode_wires join $rerouted $::env(STAGE_OUTPUT)
file delete $cleared $rerouted
puts "joins: wrote $::env(STAGE_OUTPUT)"
