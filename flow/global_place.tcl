# Global placement

source flow/common.tcl
read_stage_input
read_stage_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place each SRAM's read registers in the rows next to its pins
# Every A_DOUT feeds a flop with no logic between, and the read leaves little
# of the period for wire, so the flops are fixed at their pins in x order
# before the rest is placed.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(BUSHLARK_MACRO_HALO)]
set mouth [ord::microns_to_dbu 30.0]
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    set pins_up [expr {[$sram getOrient] eq "MX"}]

    # Collect the flops on A_DOUT by pin position
    set flops {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[$inst getId] == [$sram getId] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
            lappend flops [list $pin_x $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]

    # Take the channel rows nearest the pins
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax] - $mouth} continue
        if {$pins_up && [$row_box yMin] >= [$box yMax] + $halo} {
            lappend rows [list [$row_box yMin] $row]
        } elseif {!$pins_up && [$row_box yMax] <= [$box yMin] - $halo} {
            lappend rows [list [expr {-[$row_box yMax]}] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]

    # Deal the flops over just enough rows, each as close to its pin as the row allows
    set span [expr {[$box xMax] - [$box xMin]}]
    set total 0
    foreach entry $flops {
        incr total [[[lindex $entry 1] getMaster] getWidth]
    }
    set used [expr {$total / $span + 2}]
    if {$used > [llength $rows]} {
        error "place: no room for the read registers of [$sram getName]"
    }
    set site [[[lindex $rows 0 1] getSite] getWidth]
    set next_x [lrepeat $used [$box xMin]]
    set index 0
    foreach entry $flops {
        lassign $entry pin_x inst
        set row_index [expr {$index % $used}]
        set row [lindex $rows $row_index 1]
        set width [[$inst getMaster] getWidth]
        set x [expr {max([lindex $next_x $row_index], $pin_x - $width / 2)}]
        set x [expr {min($x, [$box xMax] - $width)}]
        set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
        if {$x < [lindex $next_x $row_index] || $x + $width > [$box xMax]} {
            error "place: the read registers of [$sram getName] overrun their channel"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lset next_x $row_index [expr {$x + $width}]
        incr index
    }
    set row_index [expr {$used - 1}]
    puts "place: [llength $flops] read registers of [$sram getName] fixed in [expr {$row_index + 1}] rows"
}

# Place the interface domain's result-side registers near the ifc_clk pad
# The pixel port's registers and the pixel FIFO's write side stand in the
# north-west corner, near the pixel pads. The interface domain's other
# registers (the result port, the result FIFO's read side, the interrupt and
# reset synchronizers) would follow the result pads to the south-east, about
# 1.8 mm from the others, and the interface tree could not balance the two
# groups within its skew limit. They are fixed in the north-east corner
# instead, about as far from the ifc_clk pad as the pixel registers. Their
# paths to the result pads have most of the 37 ns period to spare. A fence
# made the placer diverge (GPL-0304), so the flops are placed here.
set core [$block getCoreArea]
set corner_rows {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] >= [$core xMax] - [ord::microns_to_dbu $::env(BUSHLARK_RESULT_REGION_WIDTH)]
        && [$row_box yMin] >= [$core yMax] - [ord::microns_to_dbu $::env(BUSHLARK_RESULT_REGION_HEIGHT)]} {
        lappend corner_rows [list [expr {-[$row_box yMin]}] $row]
    }
}
set corner_rows [lsort -integer -index 0 $corner_rows]
set region_west [expr {[$core xMax] - [ord::microns_to_dbu $::env(BUSHLARK_RESULT_REGION_WIDTH)]}]
set row_index 0
set next_x [$core xMax]
set members 0
foreach cell [all_registers -clock ifc_clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match u_core.u_pixel_port.* [$inst getName]] || [string match u_core.u_pix_fifo.* [$inst getName]]} continue
    set width [[$inst getMaster] getWidth]
    if {$next_x - $width < $region_west} {
        incr row_index
        set next_x [$core xMax]
    }
    if {$row_index >= [llength $corner_rows]} {
        error "place: no room for the result-side registers in the north-east corner"
    }
    set row [lindex $corner_rows $row_index 1]
    set site [[$row getSite] getWidth]
    set x [expr {[[$row getBBox] xMin] + (($next_x - $width - [[$row getBBox] xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set next_x [expr {$x - 2 * $site}]
    incr members
}
if {$members == 0} {
    error "place: no result-side registers of ifc_clk found"
}
puts "place: $members interface registers fixed in [expr {$row_index + 1}] rows of the north-east corner"

# Spread the cells around the fixed column
set options [list -density $::env(PLACE_DENSITY) -skip_io]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
global_placement {*}$options

# Move the window alignment to the window channels' mouths
# The alignment takes the four window SRAMs' read registers, and the search
# control's window address and write data registers drive all four SRAMs.
# Placed freely, they stand above the column next to the search rows, and
# each of their nets to a channel runs round the column's east end. A fence region made the
# placer diverge (GPL-0305), so its registers are moved, in their placed
# order, into rows east of the window channels and fixed while the placement
# is made again around them.
if {$::env(BUSHLARK_ALIGN_REGION_WIDTH) > 0} {
    set window_south {}
    set window_north {}
    foreach inst [$block getInsts] {
        if {[string match u_core.u_win*.u_mem [$inst getName]]} {
            set box [$inst getBBox]
            set window_south [expr {$window_south eq "" ? [$box yMin] : min($window_south, [$box yMin])}]
            set window_north [expr {$window_north eq "" ? [$box yMax] : max($window_north, [$box yMax])}]
        }
    }
    set column_east 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
        }
    }
    set region_west [expr {$column_east + $halo + $mouth}]
    set region_east [expr {$region_west + [ord::microns_to_dbu $::env(BUSHLARK_ALIGN_REGION_WIDTH)]}]

    # Scale the placed positions into the region
    set members {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        foreach pattern $::env(BUSHLARK_MOUTH_CELLS) {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                lappend members [list $x $y $inst]
                break
            }
        }
    }
    set low_x [tcl::mathfunc::min {*}[lmap member $members {lindex $member 0}]]
    set high_x [tcl::mathfunc::max {*}[lmap member $members {lindex $member 0}]]
    set low_y [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    set high_y [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
    set region_rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] <= $region_west && [$row_box xMax] >= $region_east
            && [$row_box yMin] >= $window_south && [$row_box yMax] <= $window_north} {
            lappend region_rows [list [$row_box yMin] $row]
        }
    }
    set region_rows [lsort -integer -index 0 $region_rows]
    set row_count [llength $region_rows]
    set by_row [dict create]
    foreach member $members {
        lassign $member x y inst
        set index [expr {int(double($y - $low_y) / max(1, $high_y - $low_y) * ($row_count - 1) + 0.5)}]
        set target_x [expr {$region_west + int(double($x - $low_x) / max(1, $high_x - $low_x) * ($region_east - $region_west))}]
        dict lappend by_row $index [list $target_x $inst]
    }

    # Pack each row from the west, spilling into the next row
    set carry {}
    set fixed 0
    for {set index 0} {$index < $row_count} {incr index} {
        set row [lindex $region_rows $index 1]
        set site [[$row getSite] getWidth]
        set row_x [[$row getBBox] xMin]
        set queue [lsort -integer -index 0 [concat $carry [expr {[dict exists $by_row $index] ? [dict get $by_row $index] : {}}]]]
        set carry {}
        set next_x $region_west
        foreach entry $queue {
            lassign $entry target_x inst
            set width [[$inst getMaster] getWidth]
            set x [expr {max($next_x, $target_x)}]
            set x [expr {$row_x + (($x - $row_x + $site - 1) / $site) * $site}]
            if {$x + $width > $region_east} {
                lappend carry [list $region_west $inst]
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            set next_x [expr {$x + $width}]
            incr fixed
        }
    }
    if {[llength $carry]} {
        error "place: no room for [llength $carry] window cells east of the window channels"
    }
    puts "place: $fixed window cells fixed in $row_count rows east of the window channels"
    global_placement {*}$options

    # Release them to legalisation, since repair resizes them later
    foreach member $members {
        [lindex $member 2] setPlacementStatus PLACED
    }
}

# Move the logic left in a channel to its east mouth
# Global placement spreads cells over the blockages' edges, and legalisation
# would push a cell left inside a channel to the nearest free row, which can
# lie beyond an SRAM. Such cells go east of the column at the same height.
set column_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
    }
}
set mouth_x [expr {$column_east + $halo + $mouth}]
set moved 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMin] <= [$core xMin]} continue
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]} continue
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
        $inst setLocation $mouth_x $y
        incr moved
    }
}
puts "place: $moved cells moved from the channels to their east mouths"

# Return the channels' tie cells to their pins
# Each constant input of an SRAM or a read register has a tie cell of its
# own, which the placer keeps out of the blocked channel. Left there, 1,600
# tie nets would leave through the channels' mouths. Each goes beside its
# pin, inside the channel, where detailed placement legalises it once the
# channel opens.
set returned 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isOutputSignal]} {
                    lappend loads $load
                }
            }
        }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set owner [$load getInst]
    if {[[$owner getMaster] isBlock]} {
        lassign [$load getAvgXY] found pin_x pin_y
        if {[$owner getOrient] eq "MX"} {
            set y [expr {[[$owner getBBox] yMax] + $halo}]
        } else {
            set y [expr {[[$owner getBBox] yMin] - $halo - [[$inst getMaster] getHeight]}]
        }
        $inst setLocation $pin_x $y
    } elseif {[$owner getPlacementStatus] eq "FIRM" && [lindex [$owner getLocation] 0] < $column_east} {
        $inst setLocation {*}[$owner getLocation]
    } else {
        continue
    }
    incr returned
}
puts "place: $returned tie cells of SRAMs and read registers returned to their pins"

# Report timing on placement parasitics
estimate_parasitics -placement
report_stage_timing 7_gplace
report_stage_figures 7_gplace

write_stage_output
