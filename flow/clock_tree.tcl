# Clock trees

source flow/common.tcl
read_stage_input
read_stage_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the flops. Each is hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend srams $inst
    [$inst findITerm A_CLK] disconnect
}
puts "cts: [llength $srams] SRAM clock pins set aside"

# Find the channel that holds a point of the column
# Returns the channel's heights, widened by a margin, and the column's east
# edge: a clock net from that point reaches a tap in the channel or east of
# the column without crossing an SRAM. Outside the column it returns nothing.
proc channel_band {srams x y} {
    set south {}
    set north {}
    set east 0
    foreach sram $srams {
        set box [$sram getBBox]
        set east [expr {max($east, [$box xMax])}]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        if {[$box yMax] <= $y && ($south eq "" || [$box yMax] > $south)} {
            set south [$box yMax]
        }
        if {[$box yMin] >= $y && ($north eq "" || [$box yMin] < $north)} {
            set north [$box yMin]
        }
    }
    if {$south eq "" || $north eq ""} {
        return {}
    }
    set margin [ord::microns_to_dbu 60.0]
    return [list [expr {$south - $margin}] [expr {$north + $margin}] $east]
}

source flow/clock_fanout.tcl

# Place each clock gate among its registers
# The placer puts a gate where its enable logic pulls it, which can stand
# beyond an SRAM or far from its registers, and the tree builder then roots
# the gate's subtree there. Each gate goes to its registers' centre.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lappend clock_gates $inst
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
}
puts "cts: [llength $clock_gates] clock gates placed at the centre of their registers"

# Build both trees
# Liberty's fanout limit of 8 binds the tree, so leaf clusters hold at most
# 8 sinks and the root is buffered at a fixed distance.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUF) \
    -apply_ndr none \
    -repair_clock_nets

# Remove the tree builder's dummy loads below a gate
# The builder hangs dummy loads (clkload*) on its leaves to balance them. A
# subtree that the steps below rebuild keeps none of those leaves, and a
# dummy load left on a new leaf counts against Liberty's fanout limit of 8,
# and a leaf of eight flops would drive nine loads.
proc remove_dummy_loads {dummies} {
    foreach dummy $dummies {
        foreach iterm [$dummy getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $dummy
    }
    incr ::dummy_loads_removed [llength $dummies]
}
set ::dummy_loads_removed 0

# Give each SRAM its own clock buffer
# The buffer stands in the channel next to the SRAM's clock pin and first
# takes the net of the SRAM's read clock gate; the next step moves it.
set buffer_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUF)]
set halo [ord::microns_to_dbu $::env(BUSHLARK_MACRO_HALO)]
foreach sram $srams {
    set wrapper [string range [$sram getName] 0 end-[string length .u_mem]]
    set gate [$block findInst $wrapper.u_rdata_gate.u_icg]
    if {$gate eq "NULL"} {
        error "cts: no read clock gate in $wrapper"
    }
    set short [lindex [split $wrapper .] end]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_$short]
    set net [odb::dbNet_create $block sram_clock_${short}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$gate findITerm CLK] getNet]
    [$buffer findITerm X] connect $net
    [$sram findITerm A_CLK] connect $net
    lassign [[$sram findITerm A_CLK] getAvgXY] found pin_x pin_y
    set box [$sram getBBox]
    set y [expr {[$sram getOrient] eq "MX" ? [$box yMax] + $halo : [$box yMin] - $halo - [$buffer_master getHeight]}]
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
}

# Rebuild each read clock gate's subtree in its channel
# The tree builder gives a gate's registers, which stand in a row 780 um long,
# four levels of buffers, and the gate then needs a tap earlier than any in
# its channel. Two levels serve: a root buffer beside the gate, and a leaf
# buffer at the centre of each run of eight registers along the row.
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
set leaf_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUF)]
foreach sram $srams {
    set wrapper [string range [$sram getName] 0 end-[string length .u_mem]]
    set short [lindex [split $wrapper .] end]
    set gate [$block findInst $wrapper.u_rdata_gate.u_icg]
    set gate_net [[$gate findITerm GCLK] getNet]

    # Collect the registers, the builder's buffers and its dummy loads below
    # the gate
    set sinks {}
    set buffers {}
    set dummies {}
    set nets [list $gate_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[string match clkbuf* [$load getName]]} {
                lappend buffers $load
                lappend nets [[$load findITerm X] getNet]
            } elseif {[string match clkload* [$load getName]]} {
                lappend dummies $load
            } else {
                lassign [$load getLocation] x y
                lappend sinks [list $x $y $iterm]
            }
        }
    }

    # Remove the builder's buffers and dummy loads
    remove_dummy_loads $dummies
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        foreach sink $sinks {
            set iterm [lindex $sink 2]
            if {[$iterm getNet] eq $output} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }

    # Add the root buffer beside the gate
    lassign [$gate getLocation] gate_x gate_y
    set root [odb::dbInst_create $block $root_master read_clock_root_$short]
    set root_net [odb::dbNet_create $block read_clock_root_${short}_net]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $gate_net
    [$root findITerm X] connect $root_net
    $root setLocation $gate_x $gate_y
    $root setPlacementStatus PLACED

    # Add a leaf buffer for each run of eight registers
    set sinks [lsort -integer -index 0 $sinks]
    set leaves 0
    for {set first 0} {$first < [llength $sinks]} {incr first 8} {
        set run [lrange $sinks $first [expr {$first + 7}]]
        set leaf [odb::dbInst_create $block $leaf_master read_clock_leaf_${short}_$leaves]
        set leaf_net [odb::dbNet_create $block read_clock_leaf_${short}_${leaves}_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $root_net
        [$leaf findITerm X] connect $leaf_net
        set sum_x 0
        set sum_y 0
        foreach sink $run {
            lassign $sink x y iterm
            $iterm disconnect
            $iterm connect $leaf_net
            incr sum_x $x
            incr sum_y $y
        }
        $leaf setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
        $leaf setPlacementStatus PLACED
        incr leaves
    }
    puts "cts: [$gate getName] drives [llength $sinks] registers through a root and $leaves leaf buffers, [llength $buffers] builder buffers removed"
}

# Drive each register-group gate's flops through one buffer
# The builder gives every gate copy a root and two leaf buffers of the
# largest size for its 8 flops, 2,385 buffers in all in run 17's first tree,
# which crowded the alignment rows beside the window channels. One buffer
# at the flops' centre keeps their slew and adds one level below the gate.
set gate_leaf_master [[ord::get_db] findMaster $::env(CTS_GATE_LEAF_BUF)]
set gate_leaves 0
set gate_buffers_removed 0
foreach gate $clock_gates {
    if {[string match *u_rdata_gate* [$gate getName]]} continue
    set gate_net [[$gate findITerm GCLK] getNet]

    # Collect the flops, the builder's buffers and its dummy loads below the
    # gate
    set sinks {}
    set buffers {}
    set dummies {}
    set nets [list $gate_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[string match clkbuf* [$load getName]]} {
                lappend buffers $load
                lappend nets [[$load findITerm X] getNet]
            } elseif {[string match clkload* [$load getName]]} {
                lappend dummies $load
            } else {
                lappend sinks $iterm
            }
        }
    }

    # Remove the builder's buffers and dummy loads
    remove_dummy_loads $dummies
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        foreach iterm $sinks {
            if {[$iterm getNet] eq $output} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    incr gate_buffers_removed [llength $buffers]

    # Add the leaf buffer at the flops' centre
    set leaf [odb::dbInst_create $block $gate_leaf_master gate_clock_leaf_$gate_leaves]
    set leaf_net [odb::dbNet_create $block gate_clock_leaf_${gate_leaves}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gate_net
    [$leaf findITerm X] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        $iterm disconnect
        $iterm connect $leaf_net
        incr sum_x $x
        incr sum_y $y
    }
    $leaf setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $leaf setPlacementStatus PLACED
    incr gate_leaves
}
puts "cts: $gate_leaves register-group gates drive their flops through one buffer each, $gate_buffers_removed builder buffers removed"
puts "cts: $::dummy_loads_removed dummy loads of the builder removed below the gates"

# Move the read clock gates and the SRAMs onto the register tree
# The tree builder gives the read clock gates a short tree of their own, which
# puts the read registers and the SRAMs well ahead of the other flops.
# Each gate and each SRAM buffer moves to the register-tree net, near it and
# with a free load, whose arrival puts its sinks at the flops' mean arrival,
# the SRAMs ahead by the set lead. The gates' own tree is then removed.
proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc register_taps {block} {
    set taps {}
    foreach net [$block getNets] {
        if {![string match *core_clk_p2c_regs [$net getName]]} continue
        set loads 0
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "" || $loads >= 8} continue
        lassign [$driver getLocation] x y
        lappend taps [list $net $x $y [pin_arrival [$driver getName]/X]]
    }
    return $taps
}

# Taps beyond an SRAM from the clocked cell are passed over, since their
# wire would run round the column's east end.
proc best_tap {taps x y target reach band} {
    set best {}
    foreach tap $taps {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $reach} continue
        if {[llength $band] && $tap_x < [lindex $band 2]
            && ($tap_y < [lindex $band 0] || $tap_y > [lindex $band 1])} continue
        set score [expr {abs($arrival - $target) + [ord::dbu_to_microns $distance] / 2000.0}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $net $arrival]
        }
    }
    if {$best eq ""} {
        error "cts: no register-tree net within reach of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    return [lrange $best 1 2]
}

proc move_clock_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Delay an SRAM whose buffer's best tap is early
# The taps within reach of the SRAM at the column's south end, next to the
# clock pad, all arrive early: run 7 hung u_vec's buffer on a tap 0.144 ns
# ahead of its target, and its clock pin arrived 0.45 ns before the other
# SRAMs' after extraction, which set the core's skew at the slow corner
# (0.600 ns). Buffers go in front of the SRAM buffer, beside it, one at a
# time until the SRAM's clock pin arrives within the tolerance of its
# target. Each SRAM's arrival is read from a new estimate, since moving a
# clock pin leaves its net's estimate out of date (the pins read up to
# 0.13 ns early without it).
proc delay_sram_clock {block buffer pin target} {
    set tolerance $::env(CTS_SRAM_DELAY_TOLERANCE)
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
    set count 0
    while {$arrival < $target - $tolerance && $count < $::env(CTS_SRAM_DELAY_MAX)} {
        lassign [$buffer getLocation] x y
        set name [$buffer getName]_delay_$count
        insert_buffer -buffer_cell $::env(CTS_SRAM_DELAY_BUF) -load_pins [get_pins [$buffer getName]/A] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net
        [[$buffer findITerm A] getNet] setSigType CLOCK
        estimate_parasitics -placement
        set arrival [pin_arrival $pin]
        incr count
    }
    if {$arrival < $target - $tolerance} {
        error "cts: $pin at [format %.3f $arrival] ns after $count delay buffers, target [format %.3f $target]"
    }
    puts "cts: $pin at [format %.3f $arrival] ns for [format %.3f $target] behind $count delay buffers"
}

proc rebalance_sram_clocks {block srams lead reach} {
    set arrivals [dict create]
    foreach cell [all_registers -clock core_clk -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
            }
        }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts "cts: flops' mean arrival [format %.3f $mean] ns before the move"
    set reach [ord::microns_to_dbu $reach]
    foreach sram $srams {
        set wrapper [string range [$sram getName] 0 end-[string length .u_mem]]
        set gate [$block findInst $wrapper.u_rdata_gate.u_icg]
        set buffer [$block findInst sram_clock_[lindex [split $wrapper .] end]]

        # Gate: its subtree's delay sets the arrival that its pin needs
        set gate_arrival [pin_arrival [$gate getName]/CLK]
        set sinks {}
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[string match clkbuf* [$load getName]] || [string match read_clock_* [$load getName]]} {
                    lappend nets [[$load findITerm X] getNet]
                } elseif {[dict exists $arrivals [$load getName]]} {
                    lappend sinks [dict get $arrivals [$load getName]]
                }
            }
        }
        set subtree [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks] - $gate_arrival}]
        set target [expr {$mean - $subtree}]
        lassign [$gate getLocation] x y
        lassign [best_tap [register_taps $block] $x $y $target $reach [channel_band $srams $x $y]] tap arrival
        move_clock_pin [$gate findITerm CLK] $tap
        puts "cts: [$gate getName] to [$tap getName], arrival [format %.3f $arrival] ns for [format %.3f $target]"

        # SRAM buffer: the set lead ahead of the mean
        set pin_arrival_now [pin_arrival [$sram getName]/A_CLK]
        set own [expr {$pin_arrival_now - [pin_arrival [$buffer getName]/A]}]
        set target [expr {$mean - $lead - $own}]
        lassign [$buffer getLocation] x y
        lassign [best_tap [register_taps $block] $x $y $target $reach [channel_band $srams $x $y]] tap arrival
        move_clock_pin [$buffer findITerm A] $tap
        puts "cts: [$buffer getName] to [$tap getName], arrival [format %.3f $arrival] ns for [format %.3f $target]"
        delay_sram_clock $block $buffer [$sram getName]/A_CLK [expr {$mean - $lead}]
    }

    # Remove the buffers left without loads
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf* [$inst getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set again 1
        }
    }
    puts "cts: $removed buffers of the gates' tree removed"
}

# Collect the flops below a clock gate, through the tree's buffers
proc gated_flops {gate} {
    set flops {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops [$load getName]
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $flops
}

proc clock_pin_arrivals {flops} {
    set arrivals {}
    foreach flop $flops {
        lappend arrivals [pin_arrival $flop/CLK]
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Arrivals of the core flops that no gate clocks
proc free_flop_arrivals {gates} {
    set gated [dict create]
    foreach gate $gates {
        foreach flop [gated_flops $gate] {
            dict set gated $flop 1
        }
    }
    set arrivals {}
    foreach cell [all_registers -clock core_clk -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [dict exists $gated [$inst getName]]} continue
        lappend arrivals [pin_arrival [$inst getName]/CLK]
    }
    return $arrivals
}

# Report each gated group's arrivals beside the free flops'
# The copies of one gate are reported together.
proc report_gated_groups {gates} {
    set groups [dict create]
    foreach gate $gates {
        regsub {_copy[0-9]+$} [$gate getName] {} name
        dict lappend groups $name {*}[clock_pin_arrivals [gated_flops $gate]]
    }
    dict for {name arrivals} $groups {
        puts [format "cts: gated group %s, %d flops, slow arrival %.3f to %.3f ns, mean %.3f" $name \
            [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
    }
    set free [free_flop_arrivals $gates]
    puts [format "cts: free core flops, %d, slow arrival %.3f to %.3f ns, mean %.3f" [llength $free] \
        [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] [mean $free]]
}

# Delay the free flops' leaves to the gated flops' arrival
# Each copy of a register-group gate drives a leaf's worth of flops and sits
# in a leaf cluster of the register tree, so its flops arrive later than the
# free flops by the gate's delay: 0.2 to 0.55 ns in a trial tree of release
# 2.0's netlist, with the gated flops within 0.1 ns of each other. Each
# register-tree net that drives free core flops gets a buffer in front of
# those flops for as long as their mean is short of the gated flops' mean by
# more than the tolerance, in passes with a new estimate each. Nets above
# the leaves count too, since the builder hangs a few flops on them, as do
# leaves that also drive a gate or a buffer, whose other loads keep their
# timing.
proc delay_free_leaves {block gates passes} {
    set gated [dict create]
    set gated_arrivals {}
    foreach gate $gates {
        if {[string match *u_rdata_gate* [$gate getName]]} continue
        foreach flop [gated_flops $gate] {
            dict set gated $flop 1
            lappend gated_arrivals [pin_arrival $flop/CLK]
        }
    }
    set target [mean $gated_arrivals]
    puts "cts: gated flops' mean arrival [format %.3f $target] ns"
    set count 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set inserted 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver {}
            set flops {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]
                    && ![dict exists $gated [[$iterm getInst] getName]]
                    && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_slgcp_1]} {
                    lappend flops [[$iterm getInst] getName]
                }
            }
            if {$driver eq "" || ![llength $flops]} continue
            if {![string match clkbuf* [$driver getName]] && ![string match free_delay_* [$driver getName]]
                && ![string match far_clock_leaf_* [$driver getName]]} continue
            if {![string match *core_clk* [$net getName]] && ![string match free_delay_* [$net getName]]} continue
            set arrival [mean [clock_pin_arrivals $flops]]
            if {$target - $arrival <= $::env(CTS_FREE_DELAY_TOLERANCE)} continue
            lassign [$driver getLocation] x y
            set pins {}
            foreach flop $flops {
                lappend pins [get_pins $flop/CLK]
            }

            # Find the new net through a flop, since insert_buffer appends a number to both names
            insert_buffer -buffer_cell $::env(CTS_FREE_DELAY_BUF) -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name free_delay_ -net_name free_delay_net_
            [[[$block findInst [lindex $flops 0]] findITerm CLK] getNet] setSigType CLOCK
            incr count
            incr inserted
        }
        puts "cts: pass $pass, $inserted free leaves delayed"
        if {$inserted == 0} break
        estimate_parasitics -placement
    }
    puts "cts: $count delay buffers in front of free flops"
}

# Give each flop that hangs far out on a net above the leaves a buffer beside it
# The builder hangs a few flops on nets above the leaves, and some stand far
# from the net's driver (up to 1,128 um on the interface tree), where the
# wire alone takes the clock pin's slew at the typical corner over the
# 150 ps limit. Each flop farther than the reach from its driver gets a
# buffer of its own beside it, a leaf of its own; the core's ones are then
# delayed with the other free flops below.
proc buffer_far_flops {block reach} {
    set reach [ord::microns_to_dbu $reach]
    set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
    set far {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]
            || [string match clkbuf_leaf_* [$driver getName]]} continue
        lassign [$driver getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set flop [$iterm getInst]
            if {[[$flop getMaster] isBlock] || [$flop getMaster] eq $gate_master} continue
            lassign [$flop getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                lappend far [list $net $flop]
            }
        }
    }
    set count 0
    foreach item $far {
        lassign $item net flop
        lassign [$flop getLocation] x y
        insert_buffer -buffer_cell $::env(CTS_GATE_LEAF_BUF) -load_pins [get_pins [$flop getName]/CLK] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name far_clock_leaf_ -net_name [$net getName]_far_
        [[$flop findITerm CLK] getNet] setSigType CLOCK
        puts "cts: [$flop getName] on [$net getName] buffered beside it"
        incr count
    }
    puts "cts: $count flops on nets above the leaves farther than [ord::dbu_to_microns $reach] um from the driver buffered"
}

set_propagated_clock [all_clocks]
buffer_far_flops $block 150.0
estimate_parasitics -placement
report_gated_groups $clock_gates
delay_free_leaves $block $clock_gates $::env(CTS_FREE_DELAY_PASSES)
report_gated_groups $clock_gates
rebalance_sram_clocks $block $srams $::env(CTS_SRAM_LEAD) $::env(CTS_TAP_REACH)

# Legalize the tree
detailed_placement
check_placement -verbose

# Time with the built tree
set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement
report_stage_timing 11_cts_tree

# Report insertion and skew by domain
# Arrivals are read at every clock pin of the domain's flops and SRAMs, from
# the clock pad. The late arrival is the slow corner's, the early the fast's.
proc report_clock_figures {block} {
    set figures [dict create]
    foreach clock {core_clk ifc_clk} {
        set late {}
        set early {}
        set sram_late {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            set pin_name [expr {[[$inst getMaster] isBlock] ? "A_CLK" : "CLK"}]
            foreach candidate [get_pins -of_objects $cell] {
                if {[get_property $candidate lib_pin_name] eq $pin_name} {
                    set pin $candidate
                }
            }
            set arrival [get_property $pin arrival_max_rise]
            lappend late $arrival
            lappend early [get_property $pin arrival_min_rise]
            if {[[$inst getMaster] isBlock]} {
                lappend sram_late $arrival
            }
        }
        set max [tcl::mathfunc::max {*}$late]
        set min [tcl::mathfunc::min {*}$late]
        dict set figures ${clock}_sinks [llength $late]
        dict set figures ${clock}_insertion_max_ns [format %.3f $max]
        dict set figures ${clock}_insertion_min_ns [format %.3f $min]
        dict set figures ${clock}_skew_slow_ns [format %.3f [expr {$max - $min}]]
        dict set figures ${clock}_skew_fast_ns [format %.3f [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
        if {[llength $sram_late]} {
            dict set figures ${clock}_sram_insertion_min_ns [format %.3f [tcl::mathfunc::min {*}$sram_late]]
            dict set figures ${clock}_sram_insertion_max_ns [format %.3f [tcl::mathfunc::max {*}$sram_late]]
        }
    }
    set buffers 0
    foreach inst [$block getInsts] {
        if {[string match clkbuf* [$inst getName]] || [string match sram_clock_* [$inst getName]]
            || [string match read_clock_* [$inst getName]] || [string match free_delay_* [$inst getName]]
            || [string match gate_clock_leaf_* [$inst getName]] || [string match far_clock_leaf_* [$inst getName]]} {
            incr buffers
        }
    }
    dict set figures clock_buffers $buffers
    return $figures
}

report_gated_groups $clock_gates
set clock_figures [report_clock_figures $block]
dict for {key value} $clock_figures {
    puts "cts: $key $value"
}

# Repair setup, then hold with a margin
repair_timing -setup -setup_margin $::env(BUSHLARK_SETUP_MARGIN) \
    -repair_tns $::env(BUSHLARK_REPAIR_TNS) -max_passes $::env(BUSHLARK_REPAIR_PASSES) -verbose
repair_timing -hold -hold_margin $::env(BUSHLARK_HOLD_MARGIN) -verbose

# Legalize the repairs
detailed_placement
check_placement -verbose

# Report timing with the tree
estimate_parasitics -placement
report_stage_timing 11_cts
report_stage_figures 11_cts [report_clock_figures $block]
check_clock_fanout $block 8

write_stage_output
