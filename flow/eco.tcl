# Timing ECO on the routed database
#
# Parasitics come from the routed wires, extracted in a session of its own
# (extraction drops the router's patches), at maximum RC for the slow corner
# and minimum RC for the fast one. Repair then works on those figures: the
# fill comes out, the global router tracks the changed nets, repair_design,
# setup and hold repair edit the netlist, and only new and resized cells are
# legalised. The wires of every net whose pins changed, or that reaches a new
# or resized cell, are removed and those nets routed again; antennas are
# repaired as in the antenna stage and the rows are filled again. The routed
# result is then extracted again, and nets that it puts near a capacitance
# or slew limit are split and routed once more.
#
# Before the repair, the core clock's early subtrees are delayed on the
# extracted arrivals (flow/clock_balance.tcl), so that the skew that the
# routed tree gives is within its limit, and each check round measures it
# again.

source flow/common.tcl
source flow/extract.tcl
source flow/legalise.tcl
source flow/sram_diodes.tcl
source flow/clock_balance.tcl
read_stage_input
set ::clock_tree_built 1
read_stage_constraints
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
regsub {\.odb\.partial$} [file tail $::env(STAGE_OUTPUT)] {} stage

# Extract a database in a child session and annotate this one
proc extract_in_child {input prefix} {
    exec env STAGE_INPUT=$input EXTRACT_PREFIX=$prefix \
        openroad -no_init -exit -threads $::env(NUM_CORES) \
        flow/extract_db.tcl >@ stdout 2>@ stderr
    read_corner_spefs [dict create slow ${prefix}_slow.spef fast ${prefix}_fast.spef]
}
extract_in_child $::env(STAGE_INPUT) $::env(FLOW_DIR)/${stage}_input
report_stage_timing ${stage}_before
report_stage_figures ${stage}_before

# Worst slack of a scene in ns
# The timer's own figures are in seconds; margins here are in ns.
proc scene_slack_ns {scene min_max} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]
}

# Core clock balance
# The target leaves room under the 0.6 ns skew limit for the reroutes that
# follow; a check round balances again when the spread exceeds the check
# limit. One sg13g2_buf_4 in front of a tree buffer adds 0.135 ns at the slow
# corner (run 18b's database), and a subtree takes a buffer only if its
# latest sink stays within the domain's latest with 0.15 ns added.
set clock_source [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set skew_target 0.45
set skew_check_limit 0.50
set balance_cell sg13g2_buf_4
set balance_step 0.15
set balance_passes 4

# Each net's pins
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Drivers near their capacitance or slew limit, as extracted
# Returns the nets whose driver or a load is within the margin of its
# Liberty limit at the slow corner, read from the timer's report of the worst
# pins. Pads, whose limits the board load exceeds by design, and clock nets
# are left out.
proc near_limit_nets {margin count} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_slew -max_count $count -corner slow -no_line_splits
    set text [sta::redirect_string_end]
    set nets [dict create]
    set read 0
    foreach line [split $text "\n"] {
        if {[llength $line] != 4 && [llength $line] != 5} continue
        lassign $line pin limit value slack
        if {![string is double -strict $limit] || ![string is double -strict $value]} continue
        incr read
        if {$value <= $limit * (1.0 - $margin)} continue
        set db_pin [sta::sta_to_db_pin [get_pins $pin]]
        if {$db_pin eq "NULL"} continue
        if {[string match sg13g2_IOPad* [[[$db_pin getInst] getMaster] getName]]} continue
        set net [$db_pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        puts "eco: [$net getName] near its limit at $pin, [format %.3f $value] of [format %.3f $limit]"
        dict set nets [$net getName] $net
    }
    if {$read == 0} {
        error "eco: no pin read from the capacitance and slew report"
    }
    return [dict values $nets]
}

# Split a net at the middle of its long run
# repair_design buffers a net along its Steiner tree, but nets east of the
# window SRAMs route round congestion at up to twice that length (run 7:
# u_core.load_data[7], 1,560 um routed across a 54 by 627 um box, 0.34 pF),
# so it finds them over the limit and leaves them. Loads within a third of
# the farthest load's distance stay on the driver; a buffer placed halfway
# to the others' centre drives them, so that each half carries about half
# the wire.
proc split_net {net name cell} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        return 0
    }
    lassign [[$driver getInst] getLocation] x0 y0
    set far_distance 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set far_distance [expr {max($far_distance, abs($x - $x0) + abs($y - $y0))}]
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $x0) + abs($y - $y0) < $far_distance / 3.0} continue
        lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
    }
    set x [ord::dbu_to_microns [expr {($x0 + $sum_x / [llength $far]) / 2}]]
    set y [ord::dbu_to_microns [expr {($y0 + $sum_y / [llength $far]) / 2}]]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $far \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    puts "eco: [$net getName] split, [llength $far] of [llength $loads] loads behind $name at ([format %.1f $x], [format %.1f $y]) um, [format %.0f [ord::dbu_to_microns $far_distance]] um to the farthest"
    return 1
}

proc split_near_limit {margin prefix} {
    set split 0
    foreach net [near_limit_nets $margin 1000] {
        incr split [split_net $net ${prefix}_$split $::env(BUSHLARK_ECO_SPLIT_BUFFER)]
    }
    puts "eco: $split nets split at the middle of their run"
    return $split
}

# Legalise the changed cells and route the changed nets
# The router gives back a changed net's tracks only while its old wire
# exists, and then removes that wire itself. A wire removed earlier stays in
# the router's capacity as blockage and can leave a net round an SRAM end
# without a path (GRT-0183). So the global router routes first, and then the
# wires of nets whose pins changed, or that reach a new or resized cell, are
# removed for the detailed router. Antennas on the new wires are repaired as
# in the antenna stage.
proc route_changes {block masters pins_before stage} {
    set changed [legalise_changed $block $masters]
    check_placement -verbose
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(FLOW_DIR)/reports/${stage}_congestion.rpt

    set touched_cells [dict create]
    foreach name $changed {
        dict set touched_cells $name 1
    }
    set pins_after [net_pins $block]
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
    puts "eco: [llength $changed] new or resized cells, $rerouted nets to route again"

    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -output_drc $::env(FLOW_DIR)/reports/${stage}_drc.rpt -verbose 1

    set rounds 0
    set antennas [check_antennas]
    puts "eco: $antennas nets over the antenna ratio after routing"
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
        puts "eco: antenna round $rounds, $antennas nets over the ratio"
    }
    check_placement -verbose
    return [list [llength $changed] $rerouted $antennas]
}

# First round: repair on the extracted parasitics
# Nets within 25% of a limit are split: the last reroute of run 8 took a
# net from 0.255 to 0.315 pF (limit 0.3 pF), though none of its pins changed.
set split_margin 0.25
remove_fillers
set masters [cell_masters $block]
set pins_before [net_pins $block]
set diodes [set_diodes_aside $block]
global_route -start_incremental
set balanced [balance_clock $block core_clk $clock_source $skew_target $balance_cell $balance_step $balance_passes clock_balance]
repair_design -slew_margin 10 -cap_margin 10
split_near_limit $split_margin eco_split
repair_timing -setup -setup_margin $::env(BUSHLARK_ECO_SETUP_MARGIN) \
    -repair_tns $::env(BUSHLARK_REPAIR_TNS) -max_passes $::env(BUSHLARK_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(BUSHLARK_HOLD_MARGIN)
restore_diodes $diodes
lassign [route_changes $block $masters $pins_before $stage] changed rerouted antennas

# Check rounds: extract the routed result, split what it puts near a limit,
# and repair setup and hold once more
# Routing round the congestion east of the window SRAMs can lengthen a net
# that the first round did not touch, or a new one. On run 7's database the
# first round alone left u_win2 and u_win3's A_DIN[31] at a 0.65 ns slew
# (limit 0.6 ns), read at 0.49 ns before it, behind a new hold buffer.
# Each round splits every net within 10% of its limit.
# Routing the first round's changes also moves slack: hold by about 0.05 ns
# at the fast corner (runs 10, 11 and 12 came out at +0.004, +0.008 and
# -0.001 ns in sign-off against a repair margin of 0.05 ns), and setup on
# rerouted nets east of the window SRAMs, which the first round repaired on
# those nets' earlier wires. A round balances the core clock when its spread
# exceeds the check limit, repairs hold when it is below the check floor and
# setup when it is below zero, on this extraction, so it changes only the
# few endpoints left; it is repeated, up to the set number of rounds, while
# the new extraction still finds one of the four. Hold is repaired to the
# full margin, but only a slack under the floor starts a round, since a
# repair to the margin comes out a few ps either side of it once routed.
# Setup in a check round is repaired to a margin of 0.15 ns: in run 18b a
# round's repair to 0.05 ns came out at -0.137 ns once its changes were
# routed through the congestion east of the window SRAMs.
set check_margin 0.10
set check_rounds 4
set check_setup_margin 0.15
set check_hold_floor 0.02
set split 0
set hold_check {}
set setup_check {}
set skew_check {}
for {set round 1} {$round <= $check_rounds} {incr round} {
    write_db $::env(FLOW_DIR)/${stage}_check.odb
    extract_in_child $::env(FLOW_DIR)/${stage}_check.odb $::env(FLOW_DIR)/${stage}_check
    file delete $::env(FLOW_DIR)/${stage}_check.odb
    set near [near_limit_nets $check_margin 1000]
    set hold_check [expr {min([scene_slack_ns fast min], [scene_slack_ns slow min])}]
    set setup_check [scene_slack_ns slow max]
    set skew_check [clock_spread core_clk]
    puts "eco: check round $round, extracted: hold [format %.4f $hold_check] ns, setup [format %.4f $setup_check] ns (slow), core_clk spread [format %.4f $skew_check] ns (slow), [llength $near] nets near a limit"
    if {![llength $near] && $hold_check >= $check_hold_floor && $setup_check >= 0.0
        && $skew_check <= $skew_check_limit} break
    if {$round == $check_rounds} {
        puts "eco: check round $round still finds work, left to the final stage's report"
        break
    }
    remove_fillers
    set masters [cell_masters $block]
    set pins_before [net_pins $block]
    set diodes [set_diodes_aside $block]
    global_route -start_incremental
    if {$skew_check > $skew_check_limit} {
        incr balanced [balance_clock $block core_clk $clock_source $skew_target $balance_cell $balance_step $balance_passes clock_balance_check]
    }
    foreach net $near {
        incr split [split_net $net eco_check_$split $::env(BUSHLARK_ECO_SPLIT_BUFFER)]
    }
    if {$setup_check < 0.0} {
        repair_timing -setup -setup_margin $check_setup_margin \
            -repair_tns $::env(BUSHLARK_REPAIR_TNS) -max_passes $::env(BUSHLARK_REPAIR_PASSES)
    }
    if {$hold_check < $check_hold_floor} {
        repair_timing -hold -hold_margin $::env(BUSHLARK_HOLD_MARGIN)
    }
    restore_diodes $diodes
    lassign [route_changes $block $masters $pins_before $stage] changed2 rerouted2 antennas
    incr changed $changed2
    incr rerouted $rerouted2
}
puts "eco: $split nets split after the check"
set violations [detailed_route_num_drvs]
set routed [design_is_routed]
puts "eco: router violations $violations, antenna nets $antennas, routed $routed"

# Slack after the ECO is read at the final stage, from a new extraction, so
# this report gives counts only
set figures [dict create changed_cells $changed rerouted_nets $rerouted \
    checked_splits $split checked_hold_ns [format %.4f $hold_check] checked_setup_ns [format %.4f $setup_check] \
    checked_core_clk_spread_ns [format %.4f $skew_check] clock_balance_buffers $balanced \
    check_rounds $round router_violations $violations \
    antenna_nets $antennas routed $routed]
set report [open $::env(FLOW_DIR)/reports/$stage.rpt w]
dict for {key value} $figures {
    puts $report "$key $value"
    puts "figures: $stage $key $value"
}
close $report
write_stage_output
