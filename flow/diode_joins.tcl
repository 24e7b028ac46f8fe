# SRAM diode joins

source flow/common.tcl
set stage 13_joins
set reports $::env(FLOW_DIR)/reports

# Run flow/diode_wires.py in a child session
proc diode_wires {mode input output name} {
    exec env STAGE_INPUT=$input STAGE_OUTPUT=$output DIODE_WIRES_MODE=$mode \
        DIODE_WIRES_BLOCKERS=$::reports/${name}_blockers.txt DIODE_WIRES_REPORT=$::reports/$name.rpt \
        openroad -no_init -exit -python flow/diode_wires.py >@ stdout 2>@ stderr
    set listing [open $::reports/$name.rpt]
    set figures [dict create]
    foreach line [split [read $listing] "\n"] {
        if {[regexp {^(\w+) (\d+)$} $line -> key value]} {
            dict set figures $key $value
        }
    }
    close $listing
    return $figures
}

# Draw Metal2 jumpers across the nets in their way, and route those again
# The router reaches some SRAM pins from Metal3 or Metal4, where another
# net's Metal2 stands between the diode and the pin, so the diode joins the
# pin only through that metal. Each such diode gets a Metal2 jumper to its
# pin on the first path that crosses only signal nets, and those nets are
# routed again round it in a session of their own. The detailed router also
# moves neighbours, jumpered nets among them (on run 10's antenna database
# 35 of 82 joined high again after one round, 17 after two), so the round
# repeats while it lowers the count, six times at most.
set current $::env(STAGE_INPUT)
set high_before {}
set temporary {}
set reroutes 0
for {set round 1} {$round <= 6} {incr round} {
    set name ${stage}_clear$round
    set cleared $::env(FLOW_DIR)/$name.odb
    set figures [diode_wires clear $current $cleared $name]
    lappend temporary $cleared
    set high [dict get $figures high_before]
    puts "joins: round $round, $high diodes join above Metal2"
    if {$high_before ne "" && $high >= $high_before} {
        puts "joins: round $round gains nothing, the previous database stands"
        break
    }
    set high_before $high
    if {[dict get $figures nets_to_route] == 0} {
        set current $cleared
        break
    }
    set rerouted $::env(FLOW_DIR)/${stage}_route$round.odb
    exec env STAGE_INPUT=$cleared STAGE_OUTPUT=$rerouted JOINS_ROUND=${stage}_route$round \
        DIODE_WIRES_BLOCKERS=$reports/${name}_blockers.txt \
        openroad -no_init -exit -threads $::env(NUM_CORES) flow/diode_reroute.tcl >@ stdout 2>@ stderr
    lappend temporary $rerouted
    set current $rerouted
    incr reroutes
}

# Join what the routing left high where Metal2 is clear
set figures [diode_wires join $current $::env(STAGE_OUTPUT) ${stage}_join]
foreach path $temporary {
    file delete $path
}
set report [open $reports/$stage.rpt w]
foreach key {high_before wires_added high_after} {
    puts $report "$key [dict get $figures $key]"
    puts "figures: $stage $key [dict get $figures $key]"
}
puts $report "reroutes $reroutes"
puts "figures: $stage reroutes $reroutes"
close $report
puts "joins: wrote $::env(STAGE_OUTPUT)"
