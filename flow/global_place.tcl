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

# Report timing on placement parasitics
estimate_parasitics -placement
report_stage_timing 7_gplace
report_stage_figures 7_gplace

write_stage_output
