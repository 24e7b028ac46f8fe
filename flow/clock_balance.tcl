# Clock balancing on extracted parasitics
#
# The clock stage balances the trees on placement estimates. Routing then
# takes some of the register tree's upper nets round the congestion east of
# the window SRAMs, and their sinks arrive later than the estimate gave; the
# rest of the domain arrives as estimated or a little earlier. These procs
# read the late arrivals at the slow corner from the annotated parasitics and
# delay the early subtrees until the domain's spread is within a target.
#
# A subtree is delayed by a buffer in front of its root, beside it. The
# subtrees taken are the largest ones whose earliest sink is before the
# target's floor (the latest sink less the target) and whose latest sink,
# one buffer later, still arrives no later than the domain's latest. A
# subtree that cannot take a buffer whole is searched for smaller ones. The
# arrivals are read again after each pass, so that each buffer's own delay
# counts, and passes repeat until no subtree needs one.

# Late arrival at each clock pin of the clock's registers and SRAMs
# Returns a dict from the database's instance/pin name to the arrival in ns,
# as the timer's property gives it.
proc clock_sink_arrivals {clock} {
    set arrivals [dict create]
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        set pin_name [expr {[[$inst getMaster] isBlock] ? "A_CLK" : "CLK"}]
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ne $pin_name} continue
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                error "balance: no arrival at [get_full_name $pin]"
            }
            dict set arrivals "[$inst getName]/$pin_name" $arrival
        }
    }
    if {![dict size $arrivals]} {
        error "balance: no clock pin of $clock found"
    }
    return $arrivals
}

# Cells that pass the clock on: buffers, inverters and clock gates
proc clock_passing {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_slgcp_* $master] || [string match sg13g2_dlygate* $master]}]
}

# The clock network's cells below a net, with the earliest and latest sink
# arrival below each
# Fills ::balance_span (cell name to {earliest latest}) and
# ::balance_children (cell name to the cells that it drives); returns the
# arrivals below the net.
proc clock_spans {net arrivals} {
    set below {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set key "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![clock_passing $inst]} {
            if {[dict exists $arrivals $key]} {
                lappend below [dict get $arrivals $key]
            }
            continue
        }
        set own {}
        set kids {}
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lappend own {*}[clock_spans [$output getNet] $arrivals]
            foreach load [[$output getNet] getITerms] {
                if {![$load isOutputSignal] && [clock_passing [$load getInst]]} {
                    lappend kids [$load getInst]
                }
            }
        }
        if {![llength $own]} continue
        dict set ::balance_span [$inst getName] [list [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
        dict set ::balance_children [$inst getName] $kids
        lappend below {*}$own
    }
    return $below
}

# Choose the subtrees that take a buffer in this pass
proc balance_picks {block inst floor latest step} {
    set name [$inst getName]
    if {![dict exists $::balance_span $name]} {
        return {}
    }
    lassign [dict get $::balance_span $name] early late
    if {$early >= $floor} {
        return {}
    }
    if {$late + $step <= $latest} {
        return [list $inst]
    }
    set picks {}
    foreach child [dict get $::balance_children $name] {
        lappend picks {*}[balance_picks $block $child $floor $latest $step]
    }
    return $picks
}

# Spread of the clock's late arrivals, in ns
proc clock_spread {clock} {
    set values [dict values [clock_sink_arrivals $clock]]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Delay the early subtrees of the clock below the source net
# step is the delay that one buffer is taken to add, in ns: a subtree takes
# a buffer only if its latest sink then stays within the domain's latest.
# Returns the number of buffers inserted.
proc balance_clock {block clock source_net target cell step passes prefix} {
    set inserted 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set arrivals [clock_sink_arrivals $clock]
        set values [dict values $arrivals]
        set latest [tcl::mathfunc::max {*}$values]
        set earliest [tcl::mathfunc::min {*}$values]
        set floor [expr {$latest - $target}]
        set ::balance_span [dict create]
        set ::balance_children [dict create]
        set covered [llength [clock_spans $source_net $arrivals]]
        if {$covered != [llength $values]} {
            error "balance: $covered of [llength $values] clock pins of $clock found below [$source_net getName]"
        }
        set picks {}
        foreach iterm [$source_net getITerms] {
            if {[$iterm isOutputSignal] || ![clock_passing [$iterm getInst]]} continue
            lappend picks {*}[balance_picks $block [$iterm getInst] $floor $latest $step]
        }
        puts [format "balance: %s pass %d, late arrivals %.3f to %.3f ns, spread %.3f ns, %d subtrees to delay" \
            $clock $pass $earliest $latest [expr {$latest - $earliest}] [llength $picks]]
        if {![llength $picks]} break
        foreach inst $picks {
            set pin [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/$pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${prefix}_ -net_name ${prefix}_net_
            set net [[$inst findITerm $pin] getNet]
            $net setSigType CLOCK
            puts "balance: [$inst getName] delayed behind [[$net getFirstDriverTerm] getName]"
            incr inserted
        }
    }
    set spread [clock_spread $clock]
    puts [format "balance: %s, %d buffers inserted, spread %.3f ns" $clock $inserted $spread]
    return $inserted
}
