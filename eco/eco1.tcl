# ECO 1, picture interrupt after delivery

source flow/common.tcl
source flow/extract.tcl
source flow/legalise.tcl
source eco/clear_sites.tcl
read_stage_input
set ::clock_tree_built 1
read_stage_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
regsub {\.odb\.partial$} [file tail $::env(STAGE_OUTPUT)] {} stage
set base_dir [file dirname $::env(STAGE_INPUT)]

# Liberty's fanout limit, which binds every net
set max_fanout 8

# Lookups that fail loudly
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the base database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Find the net that drives a buffer tree
proc tree_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [master_of $driver]]} {
            return $net
        }
        set net [pin_net $driver A]
    }
}

# Pick the copy of a signal nearest a place that can take more loads
# Every net of the signal's non-inverting buffer tree is a candidate, and the
# new loads must keep it within the fanout limit.
proc tap {net x y need} {
    set nets [list [tree_root $net]]
    set best ""
    set best_distance 0
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set candidate [lindex $nets $i]
        foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [master_of $inst]]} {
                lappend nets [pin_net $inst X]
            }
        }
        if {[net_loads $candidate] + $need > $::max_fanout} continue
        set driver [net_driver $candidate]
        if {$driver eq ""} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no copy of [$net getName] can take $need more loads"
    }
    return $best
}

# Add a cell at a place in microns, for legalisation later
set added {}
proc add_cell {master name x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
        error "eco: $name is already in the database"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::added $name
    return $inst
}

# A net never takes a cell's name, since the parasitics name a net's inner
# nodes NET:N and a reader takes CELL:N for a pin of the cell.
proc add_net {name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        error "eco: net $name is already in the database"
    }
    return [odb::dbNet_create $::block $name]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc location_um {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Clock new flops from the nearest leaf of their tree
# Both flops of a synchronizer share one leaf, so that no skew lies between
# them. A leaf with room within 100 um serves; where the nearest leaves are
# full at the fanout limit, a new leaf buffer of the same cell goes on the
# nearest leaf's parent net, beside the flops.
proc clock_from_leaf {flops pattern} {
    lassign [[lindex $flops 0] getLocation] x y
    set need [llength $flops]
    set nearest ""
    set nearest_distance 0
    set best ""
    set best_distance 0
    foreach net [$::block getNets] {
        if {![string match $pattern [$net getName]]} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
        if {[net_loads $net] + $need > $::max_fanout} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > [ord::microns_to_dbu 100]} {
        set leaf_buffer [net_driver $nearest]
        set parent [pin_net $leaf_buffer A]
        if {[net_loads $parent] + 1 > $::max_fanout} {
            error "eco: the parent of [$nearest getName] has no room for a new leaf"
        }
        set name eco1_clkbuf_leaf_[llength $::new_leaves]
        lassign [location_um [lindex $flops 0]] fx fy
        set buffer [add_cell [master_of $leaf_buffer] $name [expr {$fx + 10}] $fy]
        connect $buffer A $parent
        set best [add_net eco1_clknet_leaf_[llength $::new_leaves]]
        $best setSigType CLOCK
        connect $buffer X $best
        lappend ::new_leaves $name
        puts "eco: leaves near [[lindex $flops 0] getName] are full, new leaf $name ([master_of $leaf_buffer]) on [$parent getName]"
        set best_distance 0
    }
    foreach flop $flops {
        connect $flop CLK $best
    }
    puts "eco: [join [lmap flop $flops {$flop getName}] {, }] on [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um from its buffer"
}
set new_leaves {}

# Stitch a new flop into the chain just ahead of a base flop
# The new flop takes the base flop's scan input and scan enable, and the base
# flop then shifts from the new one.
set stitched {}
proc stitch_before {flop base} {
    lassign [$base getLocation] x y
    connect $flop SCD [pin_net $base SCD]
    connect $flop SCE [tap [pin_net $base SCE] $x $y 1]
    connect $base SCD [pin_net $flop Q]
    lappend ::stitched [list [$flop getName] [$base getName]]
}

# Record the base's cells and net pins
set masters [cell_masters $block]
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
set pins_before [net_pins $block]
remove_fillers
global_route -start_incremental

# Shared signals
set rec_last [find_inst {u_core.u_decision.u_record.rec_last_in_pic$_DFFE_PN0P_}]
set read_bin0 [find_inst {u_core.u_res_fifo.rd_bin\[0\]$_DFF_PN0_}]
set read_bin1 [find_inst {u_core.u_res_fifo.rd_bin\[1\]$_DFF_PN0_}]
set res_valid_flop [find_inst {u_core.u_result_port.res_valid$_DFFE_PN0P_}]
set byte_index0 [find_inst {u_core.u_result_port.byte_index\[0\]$_DFFE_PN0P_}]
set irq_level_flop [find_inst {u_core.u_packet_parser.irq_level$_DFF_PN0_}]
set cause_flop [find_inst {u_core.u_packet_parser.cause_picture$_DFF_PN0_}]
set res_ready_net [$block findNet res_ready_p2c]
if {$res_ready_net eq "NULL"} {
    error "eco: no net res_ready_p2c"
}

# Find the result FIFO's read strobe
# rd_bin[0] takes rd_bin[0] XOR the strobe, which the base netlist builds as
# the outer NOR of a NOR of rd_bin[0] and the strobe; the strobe is the other
# input of the inner gate, behind its buffers.
set bin0_net [pin_net $read_bin0 Q]
set next_gate [net_driver [pin_net $read_bin0 D]]
set read_strobe ""
foreach pin {A B} {
    set inner [net_driver [pin_net $next_gate $pin]]
    if {$inner eq "" || [master_of $inner] ne "sg13g2_nor2_1"} continue
    foreach {own other} {A B B A} {
        if {[pin_net $inner $own] eq $bin0_net} {
            set read_strobe [tree_root [pin_net $inner $other]]
        }
    }
}
if {$read_strobe eq ""} {
    error "eco: the read strobe of u_res_fifo was not found beside rd_bin\[0\]"
}
puts "eco: result FIFO read strobe is [$read_strobe getName]"

# Storage bit 80, beside each entry's bit 78
# Each entry holds under its own hold net, which drives the entry's bit 78
# through an o21ai and a nand2 as it will drive bit 80.
set sum_x 0
set sum_y 0
set storage_q {}
for {set k 0} {$k < 4} {incr k} {
    set bit78 [find_inst [format {u_core.u_res_fifo.storage\[%d\]\[78\]$_DFFE_PP_} $k]]
    lassign [location_um $bit78] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set hold_gate [net_driver [pin_net $bit78 D]]
    if {[master_of $hold_gate] ne "sg13g2_o21ai_1"} {
        error "eco: entry $k bit 78 has [master_of $hold_gate] at its D, not the o21ai hold gate"
    }
    set hold($k) [pin_net $hold_gate A2]
    set flop($k) [add_cell sg13g2_sdfrbpq_1 [format {u_core.u_res_fifo.storage\[%d\]\[80\]$_DFFE_PP_} $k] $x [expr {$y + 3.78}]]
    lappend storage_q [add_net [format {u_core.u_res_fifo.storage\[%d\]\[80\]} $k]]
    connect $flop($k) Q [lindex $storage_q end]
}
set storage_x [expr {$sum_x / 4.0}]
set storage_y [expr {$sum_y / 4.0}]

# Bring rec_last_in_pic to the storage, inverted for the hold gates
lassign [location_um $rec_last] x y
set last_buffer [add_cell sg13g2_buf_8 eco1_last_in_pic_buf [expr {$x + 8}] $y]
connect $last_buffer A [pin_net $rec_last Q]
set last_far [add_net eco1_last_in_pic_far]
connect $last_buffer X $last_far
set last_inverter [add_cell sg13g2_inv_2 eco1_last_in_pic_inv $storage_x $storage_y]
connect $last_inverter A $last_far
set last_n [add_net eco1_last_in_pic_n]
connect $last_inverter Y $last_n

# Write bit 80 under each entry's hold net
for {set k 0} {$k < 4} {incr k} {
    lassign [location_um $flop($k)] x y
    set tie [add_cell sg13g2_tiehi eco1_storage${k}_tie [expr {$x + 6}] $y]
    set tie_net [add_net eco1_storage${k}_reset]
    connect $tie L_HI $tie_net
    connect $flop($k) RESET_B $tie_net
    set hold_tap [tap $hold($k) [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] 2]
    set keep [add_cell sg13g2_nand2_1 eco1_storage${k}_keep [expr {$x - 4}] $y]
    connect $keep A $hold_tap
    connect $keep B [lindex $storage_q $k]
    set keep_net [add_net eco1_storage${k}_keep_out]
    connect $keep Y $keep_net
    set write [add_cell sg13g2_o21ai_1 eco1_storage${k}_next [expr {$x - 8}] $y]
    connect $write A1 $last_n
    connect $write A2 $hold_tap
    connect $write B1 $keep_net
    set next_net [add_net eco1_storage${k}_next_out]
    connect $write Y $next_net
    connect $flop($k) D $next_net
    clock_from_leaf [list $flop($k)] clknet_leaf_*_core_clk_p2c_regs
    set bit78 [find_inst [format {u_core.u_res_fifo.storage\[%d\]\[78\]$_DFFE_PP_} $k]]
    stitch_before $flop($k) $bit78
}

# Read bit 80 under the read pointer, then drive it to the result port
set x [ord::microns_to_dbu $storage_x]
set y [ord::microns_to_dbu $storage_y]
set read_mux [add_cell sg13g2_mux4_1 eco1_read_bit80 [expr {$storage_x + 12}] $storage_y]
foreach k {0 1 2 3} {
    connect $read_mux A$k [lindex $storage_q $k]
}
connect $read_mux S0 [tap [pin_net $read_bin0 Q] $x $y 1]
connect $read_mux S1 [tap [pin_net $read_bin1 Q] $x $y 1]
set read_near [add_net eco1_read_bit80_out]
connect $read_mux X $read_near

lassign [location_um $byte_index0] port_x port_y
set mid_x [expr {($storage_x + $port_x) / 2.0}]
set mid_y [expr {($storage_y + $port_y) / 2.0}]
set read_buffer [add_cell sg13g2_buf_8 eco1_read_bit80_buf [expr {$storage_x + 20}] $storage_y]
connect $read_buffer A $read_near
set read_mid [add_net eco1_read_bit80_mid]
connect $read_buffer X $read_mid
set read_repeater [add_cell sg13g2_buf_8 eco1_read_bit80_rep $mid_x $mid_y]
connect $read_repeater A $read_mid
set read_far [add_net eco1_read_bit80_far]
connect $read_repeater X $read_far

# Mark byte 9 of a picture's last record in the output register
# picture_end takes strobe AND bit 80 when the register loads, and holds while
# res_valid is 1 and res_ready 0.
set port_xd [ord::microns_to_dbu $port_x]
set port_yd [ord::microns_to_dbu $port_y]
set picture_end [add_cell sg13g2_sdfrbpq_1 {u_core.u_result_port.picture_end$_DFFE_PN0P_} $port_x [expr {$port_y - 7.56}]]
set picture_end_q [add_net u_core.u_result_port.picture_end]
connect $picture_end Q $picture_end_q
connect $picture_end RESET_B [tap [pin_net $byte_index0 RESET_B] $port_xd $port_yd 2]
set ready_near [tap $res_ready_net $port_xd $port_yd 1]

# Delay res_ready for the new port registers
# res_ready reaches them through two gates, straight from its pad with no
# input delay at the hold check, and run 14's first ECO pass missed hold by
# 0.43 ns at the slow corner and 0.28 ns at the fast one. Two delay cells add
# about 1.27 and 0.57 ns; the path has over 15 ns of setup to spare.
set ready_delayed $ready_near
foreach stage_index {0 1} {
    set delay_cell [add_cell sg13g2_dlygate4sd3_1 eco1_res_ready_delay$stage_index [expr {$port_x - 6 - 6 * $stage_index}] [expr {$port_y - 11.34}]]
    connect $delay_cell A $ready_delayed
    set ready_delayed [add_net eco1_res_ready_delayed$stage_index]
    connect $delay_cell X $ready_delayed
}
set ready_tap $ready_delayed
set valid_tap [tap [pin_net $res_valid_flop Q] $port_xd $port_yd 2]
set hold_out [add_cell sg13g2_nor2b_1 eco1_picture_end_hold [expr {$port_x - 6}] [expr {$port_y - 7.56}]]
connect $hold_out A $ready_tap
connect $hold_out B_N $valid_tap
set hold_out_net [add_net eco1_picture_end_hold_out]
connect $hold_out Y $hold_out_net
set end_select [add_cell sg13g2_a22oi_1 eco1_picture_end_select [expr {$port_x - 12}] [expr {$port_y - 7.56}]]
connect $end_select A1 [tap $read_strobe $port_xd $port_yd 1]
connect $end_select A2 $read_far
connect $end_select B1 $hold_out_net
connect $end_select B2 $picture_end_q
set end_select_net [add_net eco1_picture_end_select_out]
connect $end_select Y $end_select_net
set end_next [add_cell sg13g2_inv_1 eco1_picture_end_next [expr {$port_x - 16}] [expr {$port_y - 7.56}]]
connect $end_next A $end_select_net
set end_next_net [add_net eco1_picture_end_next_out]
connect $end_next Y $end_next_net
connect $picture_end D $end_next_net

# Toggle picture_sent when that byte moves
set picture_sent [add_cell sg13g2_sdfrbpq_1 {u_core.u_result_port.picture_sent$_DFFE_PN0P_} [expr {$port_x - 20}] [expr {$port_y - 7.56}]]
set picture_sent_q [add_net u_core.picture_sent]
connect $picture_sent Q $picture_sent_q
connect $picture_sent RESET_B [tap [pin_net $byte_index0 RESET_B] $port_xd $port_yd 1]
set moved [add_cell sg13g2_nand3_1 eco1_picture_moved [expr {$port_x - 24}] [expr {$port_y - 7.56}]]
connect $moved A $ready_tap
connect $moved B $valid_tap
connect $moved C $picture_end_q
set moved_net [add_net eco1_picture_moved_n]
connect $moved Y $moved_net
set toggle [add_cell sg13g2_xnor2_1 eco1_picture_sent_next [expr {$port_x - 28}] [expr {$port_y - 7.56}]]
connect $toggle A $picture_sent_q
connect $toggle B $moved_net
set toggle_net [add_net eco1_picture_sent_next_out]
connect $toggle Y $toggle_net
connect $picture_sent D $toggle_net
clock_from_leaf [list $picture_end $picture_sent] clknet_leaf_*_ifc_clk_p2c
stitch_before $picture_end $byte_index0
stitch_before $picture_sent $byte_index0

# Synchronize the toggle into the core domain beside irq_level
lassign [location_um $irq_level_flop] sync_x sync_y
set sync_xd [ord::microns_to_dbu $sync_x]
set sync_yd [ord::microns_to_dbu $sync_y]
set meta [add_cell sg13g2_sdfrbpq_1 {u_core.u_sent_sync.meta$_DFF_PN0_} $sync_x [expr {$sync_y + 3.78}]]
set meta_q [add_net u_core.u_sent_sync.meta]
connect $meta Q $meta_q
connect $meta D $picture_sent_q
set sync_q [add_cell sg13g2_sdfrbpq_1 {u_core.u_sent_sync.q$_DFF_PN0_} [expr {$sync_x + 18}] [expr {$sync_y + 3.78}]]
set sync_q_net [add_net u_core.picture_sent_sync]
connect $sync_q Q $sync_q_net
connect $sync_q D $meta_q
set core_reset_near [tap [pin_net $irq_level_flop RESET_B] $sync_xd $sync_yd 2]
connect $meta RESET_B $core_reset_near
connect $sync_q RESET_B $core_reset_near
clock_from_leaf [list $meta $sync_q] clknet_leaf_*_core_clk_p2c_regs
stitch_before $meta $irq_level_flop
stitch_before $sync_q $irq_level_flop

# Drive the synchronized toggle to the parser
lassign [location_um $cause_flop] cause_x cause_y
set sent_buffer [add_cell sg13g2_buf_8 eco1_picture_sent_buf [expr {$sync_x + 36}] [expr {$sync_y + 3.78}]]
connect $sent_buffer A $sync_q_net
set sent_mid [add_net eco1_picture_sent_mid]
connect $sent_buffer X $sent_mid
set sent_repeater [add_cell sg13g2_buf_8 eco1_picture_sent_rep [expr {($sync_x + $cause_x) / 2.0}] [expr {($sync_y + $cause_y) / 2.0}]]
connect $sent_repeater A $sent_mid
set sent_far [add_net eco1_picture_sent_far]
connect $sent_repeater X $sent_far

# Set the cause on the toggle's edge
# The base's o21ai set the cause from rec_built and rec_last_in_pic; a nand2
# of the same hold term and the inverted edge takes its place on the D net.
set cause_gate [net_driver [pin_net $cause_flop D]]
if {[master_of $cause_gate] ne "sg13g2_o21ai_1"} {
    error "eco: cause_picture has [master_of $cause_gate] at its D, not the o21ai of the set term"
}
set cause_hold [pin_net $cause_gate B1]
set cause_next [pin_net $cause_flop D]
set removed [list [$cause_gate getName]]
odb::dbInst_destroy $cause_gate

set seen [add_cell sg13g2_sdfrbpq_1 {u_core.u_packet_parser.picture_sent_seen$_DFF_PN0_} $cause_x [expr {$cause_y + 3.78}]]
set seen_q [add_net u_core.u_packet_parser.picture_sent_seen]
connect $seen Q $seen_q
connect $seen D $sent_far
connect $seen RESET_B [tap [pin_net $cause_flop RESET_B] [ord::microns_to_dbu $cause_x] [ord::microns_to_dbu $cause_y] 1]
set edge [add_cell sg13g2_xnor2_1 eco1_picture_set_n [expr {$cause_x + 8}] [expr {$cause_y + 3.78}]]
connect $edge A $sent_far
connect $edge B $seen_q
set edge_net [add_net eco1_picture_set_n_out]
connect $edge Y $edge_net
set cause_set [add_cell sg13g2_nand2_1 eco1_cause_picture_next [expr {$cause_x + 12}] $cause_y]
connect $cause_set A $cause_hold
connect $cause_set B $edge_net
connect $cause_set Y $cause_next
clock_from_leaf [list $seen] clknet_leaf_*_core_clk_p2c_regs
stitch_before $seen $cause_flop

puts "eco: [llength $added] cells added, [llength $removed] removed ([join $removed {, }])"

# Place the new cells in free sites beside their targets
# First on sites clear of other nets' Metal2 (eco/clear_sites.tcl), then the
# legaliser for any cell that found none, with the other new cells LOCKED.
proc changed_nets {block before} {
    set changed [dict create]
    dict for {name pins} [net_pins $block] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            dict set changed $name 1
        }
    }
    return $changed
}
proc report_sites {lines} {
    foreach line $lines {
        lassign $line name blocked distance
        if {$blocked eq "none"} {
            puts "eco: no clear site within reach of $name, left to the legaliser"
        } else {
            puts "eco: site for $name has $blocked Metal2 shapes of other nets over its pins, [format %.2f $distance] um from its first place"
        }
    }
}
set new_cells [lmap name $added {find_inst $name}]
report_sites [place_clear $block $new_cells [changed_nets $block $pins_before]]

# Antenna diodes that an earlier pass asked for
# A pass whose routing leaves a gate over the antenna ratio lists the gate's
# pin and stops (see the end of routing), and the next pass starts again from
# the base's database with a diode beside each pin listed. A second routing
# round on the routed database would route those nets again and move the
# wires of their unchanged neighbours.
set diode_pins {}
if {[info exists ::env(ECO_ANTENNA_PINS)] && [file exists $::env(ECO_ANTENNA_PINS)]} {
    set pins_in [open $::env(ECO_ANTENNA_PINS)]
    foreach line [split [string trim [read $pins_in]] "\n"] {
        if {$line ne ""} {
            lappend diode_pins $line
        }
    }
    close $pins_in
}
set diode_index 0
set diodes {}
foreach entry $diode_pins {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: no net $net_name for an antenna diode"
    }
    set gate [find_inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    lassign [location_um $gate] x y
    set diode [add_cell sg13g2_antennanp eco1_antenna_$diode_index [expr {$x + 2}] $y]
    connect $diode A $net
    lappend diodes $diode
    puts "eco: antenna diode eco1_antenna_$diode_index on $net_name beside $pin_name"
    incr diode_index
}
if {$diode_index > 0} {
    report_sites [place_clear $block $diodes [changed_nets $block $pins_before]]
    set new_cells [concat $new_cells $diodes]
}

set moved_cells [legalise_changed $block $masters]
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name $added {
    set inst [find_inst $name]
    lassign [location_um $inst] x y
    puts "eco: placed $name ([master_of $inst]) at ([format %.2f $x], [format %.2f $y]) um"
}

# Route the changed nets
# The router gives back a changed net's tracks only while its old wire
# exists, so the global router routes first and the changed nets' wires are
# removed for the detailed router afterwards.
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(FLOW_DIR)/reports/${stage}_congestion.rpt
set pins_after [net_pins $block]
set rerouted {}
dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
dict for {name pins} $pins_before {
    if {![dict exists $pins_after $name]} {
        lappend rerouted $name
    }
}
puts "eco: [llength $rerouted] nets to route again"
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(FLOW_DIR)/reports/${stage}_drc.rpt -verbose 1

# Antennas on the new wires
# While a further pass may run, a gate over the ratio ends this one: its pin
# joins the list for the next pass, which starts from the base again. The
# last pass repairs in place instead.
set rounds 0
set antenna_report $::env(FLOW_DIR)/reports/${stage}_antenna.rpt
set antennas [check_antennas -verbose -report_file $antenna_report]
puts "eco: $antennas nets over the antenna ratio after routing"
if {$antennas > 0 && [info exists ::env(ECO_ANTENNA_NEXT)]} {
    set report_in [open $antenna_report]
    set net_name ""
    set pin_name ""
    set next_pins $diode_pins
    set found 0
    foreach line [split [read $report_in] "\n"] {
        if {[regexp {^\s*Net:\s*(\S+)} $line -> net_name]} {
            set pin_name ""
        } elseif {[regexp {^\s*Pin:\s*(\S+)} $line -> pin_name]} {
        } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
            set entry [list $net_name $pin_name]
            if {[lsearch -exact $next_pins $entry] < 0 || [lsearch -exact $diode_pins $entry] >= 0} {
                lappend next_pins $entry
                incr found
            }
            set pin_name ""
        }
    }
    close $report_in
    if {$found == 0} {
        error "eco: $antennas nets over the antenna ratio, but no violated pin in $antenna_report"
    }
    set pins_out [open $::env(ECO_ANTENNA_NEXT) w]
    puts $pins_out [join $next_pins "\n"]
    close $pins_out
    puts "eco: $found gate pins over the antenna ratio; the next pass starts again with a diode beside each"
    exit 3
}
while {$antennas > 0 && $rounds < 3} {
    incr rounds
    remove_fillers
    set round_masters [cell_masters $block]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    legalise_changed $block $round_masters
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -output_drc $::env(FLOW_DIR)/reports/${stage}_drc.rpt -verbose 1
    set antennas [check_antennas]
    puts "eco: antenna round $rounds, $antennas nets over the ratio"
}
check_placement -verbose
set violations [detailed_route_num_drvs]
set routed [design_is_routed]
puts "eco: router violations $violations, antenna nets $antennas, routed $routed"
if {$violations > 0 || !$routed} {
    error "eco: routing left $violations violations, routed $routed"
}

write_db $::env(FLOW_DIR)/${stage}_routed.odb

# Write the scan chains with the new flops in place
set chains_in [open $base_dir/reports/scan_chains.txt]
set entries [split [string trim [read $chains_in]] "\n"]
close $chains_in
set clock_of [dict create]
set ahead [dict create]
foreach pair $stitched {
    lassign $pair new base
    set leaf [pin_net [find_inst $new] CLK]
    set source [[pin_net [net_driver $leaf] A] getName]

    # List names as the base's chain file does, without escapes
    set new [string map {\\ {}} $new]
    dict lappend ahead [string map {\\ {}} $base] $new
    if {[string match *ifc_clk* [$leaf getName]] || [string match *ifc_clk* $source]} {
        dict set clock_of $new ifc_clk
    } else {
        dict set clock_of $new core_clk
    }
}
set chains_out [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set last_chain -1
set found 0
foreach entry $entries {
    lassign $entry chain position name clock
    if {$chain != $last_chain} {
        set index 0
        set last_chain $chain
    }
    if {[dict exists $ahead $name]} {
        incr found
        foreach new [dict get $ahead $name] {
            puts $chains_out "$chain $index $new [dict get $clock_of $new]"
            incr index
        }
    }
    puts $chains_out "$chain $index $name $clock"
    incr index
}
close $chains_out
if {$found != [dict size $ahead]} {
    error "eco: only $found of [dict size $ahead] chain anchors are in the base's chain file"
}
puts "eco: wrote $::env(FLOW_DIR)/reports/scan_chains.txt with [llength $stitched] flops stitched in"

# Report the change and the timing on extracted parasitics
set report [open $::env(FLOW_DIR)/reports/${stage}_cells.rpt w]
foreach name $added {
    set inst [find_inst $name]
    lassign [location_um $inst] x y
    puts $report "added $name [master_of $inst] [format %.2f $x] [format %.2f $y]"
}
foreach name $removed {
    puts $report "removed $name"
}
foreach name $rerouted {
    puts $report "rerouted $name"
}
close $report
write_db $::env(FLOW_DIR)/${stage}_check.odb
exec env STAGE_INPUT=$::env(FLOW_DIR)/${stage}_check.odb EXTRACT_PREFIX=$::env(FLOW_DIR)/${stage}_check \
    openroad -no_init -exit -threads $::env(NUM_CORES) flow/extract_db.tcl >@ stdout 2>@ stderr
file delete $::env(FLOW_DIR)/${stage}_check.odb
read_corner_spefs [dict create slow $::env(FLOW_DIR)/${stage}_check_slow.spef fast $::env(FLOW_DIR)/${stage}_check_fast.spef]
report_stage_timing $stage

# Report the two crossing delays of the interrupt's latency, d and d'
set crossing_report [open $::env(FLOW_DIR)/reports/${stage}_crossings.rpt w]
foreach corner {slow fast} {
    foreach {from to} {
        {u_core.u_result_port.picture_sent$_DFFE_PN0P_} {u_core.u_sent_sync.meta$_DFF_PN0_/D}
        {u_core.u_packet_parser.irq_level$_DFF_PN0_} {u_core.u_irq_sync.meta$_DFF_PN0_/D}
    } {
        set paths [find_timing_paths -corner $corner -path_delay max -from [get_cells $from] -to [get_pins $to]]
        if {[llength $paths] != 1} {
            error "eco: [llength $paths] timed paths from $from to $to"
        }
        set path_end [lindex $paths 0]
        set latency [$path_end source_clk_latency]
        set delay [expr {[$path_end data_arrival_time] - $latency}]
        set line "crossing: $corner [string map {\\ {}} $from] to $to [sta::format_time $delay 3] ns after its clock pin, launch clock latency [sta::format_time $latency 3] ns, slack [sta::format_time [$path_end slack] 3] ns"
        puts $line
        puts $crossing_report $line
    }
}
close $crossing_report
report_checks -corner slow -path_delay max -through [get_pins {u_core.u_sent_sync.meta$_DFF_PN0_/D}] \
    -format full_clock_expanded >> $::env(FLOW_DIR)/reports/${stage}_crossings.rpt
report_stage_figures $stage [dict create cells_added [llength $added] cells_removed [llength $removed] \
    nets_rerouted [llength $rerouted] router_violations $violations antenna_nets $antennas antenna_rounds $rounds \
    antenna_diodes_before_routing $diode_index]
write_stage_output
