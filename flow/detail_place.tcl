# Detailed placement

source flow/common.tcl
read_stage_input
read_stage_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Open the channels to buffers and the clock tree
# From here on the flow adds tie cells, buffers, clock cells and diodes, and
# one that serves a channel's nets belongs inside it. The placer keeps to soft
# blockages, the legaliser does not.
set core [$block getCoreArea]
set opened 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [[$blockage getBBox] xMin] <= [$core xMin]} continue
    $blockage setSoft
    incr opened
}
puts "place: $opened channel blockages made soft"

# Split each register-group clock gate into one copy per cluster of flops
# A gate that drives a whole group gets a subtree of its own below it, and
# the tree builder hangs the gate on the register tree as if it were a flop,
# so its group arrives later than the free flops by the gate and the
# subtree's levels (up to 0.42 ns beyond the latest free flop in a trial
# tree of release 2.0's netlist). A copy that drives one leaf's worth of
# flops stands where a leaf buffer would, so all gated flops arrive within a
# narrow band, one gate delay after the free flops' leaves, which the clock
# tree stage then delays to match. The
# clusters come from cutting each group across its longer side, in parts
# of whole clusters, and a cluster wider than the span is cut again at
# its largest gap. The SRAM read gates keep their own subtrees, which the
# clock tree stage builds.
proc split_cluster {flops size span} {
    set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
    set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $flops] <= $size && max($width, $height) <= $span} {
        return [list $flops]
    }
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{index a b} {
        expr {[lindex [$a getLocation] $index] - [lindex [$b getLocation] $index]}
    }} $index] $flops]
    set count [llength $sorted]

    # Cut a small cluster that is too wide at its largest gap
    if {$count <= $size} {
        set half 1
        set gap -1
        for {set next 1} {$next < $count} {incr next} {
            set step [expr {[lindex [[lindex $sorted $next] getLocation] $index]
                - [lindex [[lindex $sorted [expr {$next - 1}]] getLocation] $index]}]
            if {$step > $gap} {
                set gap $step
                set half $next
            }
        }
    } else {
        set parts [expr {($count + $size - 1) / $size}]
        set half [expr {($count * ($parts / 2) + $parts / 2) / $parts}]
    }
    return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_cluster [lrange $sorted $half end] $size $span]]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set copies 0
set split 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master || [string match *u_rdata_gate* [$gate getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend flops [$iterm getInst]
        }
    }
    set clusters [split_cluster $flops $::env(BUSHLARK_GATE_CLUSTER) [ord::microns_to_dbu $::env(BUSHLARK_GATE_CLUSTER_SPAN)]]
    if {[llength $clusters] < 2} continue
    incr split
    set number 0
    foreach cluster $clusters {
        if {$number == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy$number]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$output getName]_copy$number]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach flop $cluster {
                set pin [$flop findITerm CLK]
                $pin disconnect
                $pin connect $net
            }
            incr copies
        }
        set xs [lmap flop $cluster {lindex [$flop getLocation] 0}]
        set ys [lmap flop $cluster {lindex [$flop getLocation] 1}]
        $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $copy setPlacementStatus PLACED
        incr number
    }
}
puts "place: $split clock gates split into $copies more copies of at most $::env(BUSHLARK_GATE_CLUSTER) flops within $::env(BUSHLARK_GATE_CLUSTER_SPAN) um each"

# Buffer long and heavily loaded nets
estimate_parasitics -placement
repair_design

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing on placement parasitics
estimate_parasitics -placement
report_stage_timing 9_dplace
report_stage_figures 9_dplace

write_stage_output
