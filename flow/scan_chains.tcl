# Scan chain stitching

source flow/common.tcl
read_stage_input
read_stage_constraints
set block [ord::get_db_block]
set chain_count 8
set core_chains 7
set strip [ord::microns_to_dbu 30.0]

# Return an output's net, creating one for an unused pin
proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "scan_[[$iterm getInst] getId]_q"
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Move an input pin to another net
proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Order flops in strips across their band, reversing every other strip
proc serpentine {flops strip} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $strip}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Sort the scan flops by clock
set domain [dict create]
foreach clock {core_clk ifc_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            dict set domain [$inst getName] $clock
        }
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
        if {![dict exists $domain [$inst getName]]} {
            error "scan: [$inst getName] is clocked by neither core_clk nor ifc_clk"
        }
    }
}
puts "scan: [llength $scan_flops] scan flops"

# Find each synchronizer's later stages
# A first stage must be followed in its chain by the stage that it feeds, so
# that its output reaches nothing else and no chain ends on it.
set follower [dict create]
set later {}
foreach inst $scan_flops {
    if {![regexp {\.(meta|stage1)\$} [$inst getName]]} continue
    set next {}
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
            lappend next [$load getInst]
            lappend later [[$load getInst] getName]
        }
    }
    if {![llength $next]} {
        error "scan: synchronizer stage [$inst getName] feeds no flop"
    }
    dict set follower [$inst getName] $next
}
puts "scan: [dict size $follower] synchronizer first stages"

# Split the flops by domain and location
# The interface domain is chain 0; the core's flops are dealt into seven bands
# of equal count from west to east.
set ifc_flops {}
set core_flops {}
foreach inst $scan_flops {
    if {[$inst getName] in $later} continue
    lassign [$inst getLocation] x y
    if {[dict get $domain [$inst getName]] eq "ifc_clk"} {
        lappend ifc_flops $inst
    } else {
        lappend core_flops [list $x $inst]
    }
}
set chains [list [serpentine $ifc_flops $strip]]
set core_flops [lsort -integer -index 0 $core_flops]
set total [llength $core_flops]
for {set band 0} {$band < $core_chains} {incr band} {
    set first [expr {$band * $total / $core_chains}]
    set last [expr {($band + 1) * $total / $core_chains - 1}]
    set members {}
    foreach entry [lrange $core_flops $first $last] {
        lappend members [lindex $entry 1]
    }
    lappend chains [serpentine $members $strip]
}

# Put each synchronizer's later stages right after its first
set stitched {}
foreach chain $chains {
    set order {}
    foreach inst $chain {
        lappend order $inst
        if {[dict exists $follower [$inst getName]]} {
            lappend order {*}[dict get $follower [$inst getName]]
        }
    }
    lappend stitched $order
}

# Connect the enables, the inputs and the chain ends
# Each chain's input passes an AND gate with test_mode. The scan data pin's
# setup and hold checks do not depend on scan_en in the cell's Liberty, so
# without the gate the functional mode would time pix_data[7:0] into the
# chain heads, a path that only exists in test.
set enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set test_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set list_file [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set report [open $::env(FLOW_DIR)/reports/scan_chains.rpt w]
set ties {}
set placed 0
for {set index 0} {$index < $chain_count} {incr index} {
    set order [lindex $stitched $index]
    set pad_net [[[$block findInst u_pad_pix_data_$index] findITerm p2c] getNet]
    set scan_in [$pad_net getName]
    set gate [odb::dbInst_create $block $gate_master u_scan_in_gate_$index]
    set previous [odb::dbNet_create $block scan_in_$index]
    [$gate findITerm A] connect $pad_net
    [$gate findITerm B] connect $test_net
    [$gate findITerm X] connect $previous
    $gate setLocation {*}[[lindex $order 0] getLocation]
    $gate setPlacementStatus PLACED
    set position 0
    foreach inst $order {
        reconnect [$inst findITerm SCE] $enable
        reconnect [$inst findITerm SCD] $previous
        set previous [output_net $block [$inst findITerm Q]]
        set clock [dict get $domain [$inst getName]]
        puts $list_file "$index $position [string map {\\ {}} [$inst getName]] $clock"
        incr position
        incr placed
    }
    set tail [lindex $order end]
    if {[regexp {\.(meta|stage1)\$} [$tail getName]]} {
        error "scan: chain $index ends on synchronizer stage [$tail getName]"
    }
    set buffer [$block findInst u_scan_out_$index]
    set end_pin [$buffer findITerm A]
    set tie [$end_pin getNet]
    if {$tie ne "NULL"} {
        lappend ties $tie
    }
    # Release the buffer, which was kept only until its chain was stitched
    $buffer setDoNotTouch 0
    reconnect $end_pin $previous
    set clocks [lsort -unique [lmap inst $order {dict get $domain [$inst getName]}]]
    set line "chain $index length [llength $order] clock [join $clocks ,] in $scan_in out u_scan_out_$index last [string map {\\ {}} [$tail getName]]"
    puts "scan: $line"
    puts $report $line
}
close $list_file

# Remove the tie cells that held the chain ends low
set removed 0
foreach tie [lsort -unique $ties] {
    set drivers {}
    set loads 0
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $tie
    }
}

# Check that every scan flop is on a chain
set lengths [lmap order $stitched {llength $order}]
set line "chains $chain_count flops $placed lengths [join $lengths { }] tie_cells_removed $removed"
puts "scan: $line"
puts $report $line
close $report
if {$placed != [llength $scan_flops]} {
    error "scan: $placed of [llength $scan_flops] scan flops stitched"
}

write_stage_output
