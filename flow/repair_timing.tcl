# Setup repair on placement

source flow/common.tcl
read_stage_input
read_stage_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Repair setup with ideal clocks
estimate_parasitics -placement
report_stage_timing 10_repair_before
repair_timing -setup -setup_margin $::env(BUSHLARK_SETUP_MARGIN) \
    -repair_tns $::env(BUSHLARK_REPAIR_TNS) -max_passes $::env(BUSHLARK_REPAIR_PASSES) -verbose

# Remove long rebuffer chains
# Repair can string many rebuffer cells along a side path and then fail on
# it. The chains are removed by name only, since remove_buffers with an empty
# list strips every buffer in the design.
proc rebuffer_chains {block shortest} {
    set heads [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set depth 0
        set head $inst
        set driver $inst
        while {$driver ne "NULL" && [string match rebuffer* [$driver getName]]} {
            incr depth
            set head $driver
            set driver NULL
            foreach iterm [[[$head findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
        }
        dict lappend heads [$head getName] [list $depth [$inst getName]]
    }
    set names {}
    dict for {head members} $heads {
        if {[tcl::mathfunc::max {*}[lmap member $members {lindex $member 0}]] >= $shortest} {
            lappend names {*}[lmap member $members {lindex $member 1}]
        }
    }
    return $names
}
set chained [rebuffer_chains $block $::env(BUSHLARK_REBUFFER_CHAIN)]
puts "repair: [llength $chained] rebuffer cells in chains of $::env(BUSHLARK_REBUFFER_CHAIN) or more"
if {[llength $chained]} {
    set before [sta::worst_slack_cmd max]
    remove_buffers {*}$chained
    estimate_parasitics -placement
    puts "repair: setup WNS [sta::format_time $before 3] ns before and [sta::format_time [sta::worst_slack_cmd max] 3] ns after removing them"
}

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report timing on placement parasitics
estimate_parasitics -placement
report_stage_timing 10_repair
report_stage_figures 10_repair

write_stage_output
