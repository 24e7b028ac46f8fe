# SRAM column

source flow/common.tcl
read_stage_input
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set halo $::env(BUSHLARK_MACRO_HALO)
set gap $::env(BUSHLARK_PAIR_GAP)

# Snap a height up to the manufacturing grid
proc on_grid {y} {
    return [expr {ceil($y / 0.005 - 1e-6) * 0.005}]
}

# Find an SRAM by its wrapper's instance name
proc find_sram {wrapper} {
    set inst [[ord::get_db_block] findInst u_core.$wrapper.u_mem]
    if {$inst eq "NULL"} {
        error "macros: no SRAM in u_core.$wrapper"
    }
    return $inst
}

# Pairs from south to north, the lower SRAM first
# Each pair faces its pins into the channel between the two.
set pairs [list \
    [list u_coef u_vec $::env(BUSHLARK_NARROW_CHANNEL)] \
    [list u_cur1 u_cur0 $::env(BUSHLARK_WIDE_CHANNEL)] \
    [list u_win3 u_win2 $::env(BUSHLARK_WIDE_CHANNEL)] \
    [list u_win1 u_win0 $::env(BUSHLARK_WIDE_CHANNEL)]]

# Put each pin edge just inside a global-route cell
# The router counts a cell that an SRAM mostly covers as blocked, and a pin in
# such a cell can only be reached through overflow. Each edge with pins is
# therefore placed a small overlap past a cell boundary, into the cell that
# holds the pins, which then keeps most of its tracks.
set gcell $::env(BUSHLARK_GCELL)
set overlap $::env(BUSHLARK_PIN_OVERLAP)
proc edge_up {y offset gcell} {
    # Smallest y' >= y with y' = k * gcell + offset
    return [expr {ceil(($y - $offset) / $gcell - 1e-9) * $gcell + $offset}]
}

# Stack the pairs from the core's south edge, east of the west corridor
# The corridor opens each channel's west end, so that the nets between the
# channels and the loaders in the north-west corner, and the pixel pads on the
# west side, pass the column without crossing it.
set column_west [expr {$core_west + $::env(BUSHLARK_WEST_CORRIDOR)}]
set y $core_south
set report [open $::env(FLOW_DIR)/reports/macros.rpt w]
set channels {}
foreach pair $pairs {
    lassign $pair lower_name upper_name channel
    set lower [find_sram $lower_name]
    set upper [find_sram $upper_name]
    set lower_height [ord::dbu_to_microns [[$lower getMaster] getHeight]]
    set upper_height [ord::dbu_to_microns [[$upper getMaster] getHeight]]

    # Mirror the lower SRAM about x so that its pins face up
    set channel_south [on_grid [edge_up [expr {$y + $lower_height}] $overlap $gcell]]
    set lower_y [expr {$channel_south - $lower_height}]
    place_macro -macro_name [$lower getName] -location [list $column_west $lower_y] -orientation MX -exact

    # The upper SRAM keeps its pins down, at least a channel higher
    set upper_y [on_grid [edge_up [expr {$channel_south + $channel}] [expr {$gcell - $overlap}] $gcell]]
    place_macro -macro_name [$upper getName] -location [list $column_west $upper_y] -orientation R0 -exact
    set channel_north $upper_y
    set y [on_grid [expr {$upper_y + $upper_height + $gap}]]

    set narrow [expr {min([ord::dbu_to_microns [[$lower getMaster] getWidth]], [ord::dbu_to_microns [[$upper getMaster] getWidth]])}]
    set wide [expr {max([ord::dbu_to_microns [[$lower getMaster] getWidth]], [ord::dbu_to_microns [[$upper getMaster] getWidth]])}]
    lappend channels [list $lower_name $upper_name $channel_south $channel_north $narrow $wide]
    puts "macros: $upper_name R0 over $lower_name MX, channel [format %.2f [expr {$channel_north - $channel_south}]] um at y [format %.2f $channel_south]"
    puts $report "pair $upper_name $lower_name channel [format %.3f $channel_south] [format %.3f $channel_north]"
}
set column_top [expr {$y - $gap}]
puts "macros: column [format %.1f [expr {$column_top - $core_south}]] um tall, [format %.1f [expr {$core_north - $column_top}]] um left above it"
if {$column_top > $core_north} {
    error "macros: the column does not fit in the core"
}

# Fix the SRAMs and give each a halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set halo_dbu [ord::microns_to_dbu $halo]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    lassign [$inst getLocation] x0 y0
    puts $report "macro [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [$inst getOrient]"
}

# Remove the rows under the SRAMs and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep the channel mouths clear for routing
# A soft blockage lets buffers in but keeps the placer's logic out, so the
# channel's nets can leave on Metal3 and Metal5 at both ends.
set mouth 30.0
foreach channel $channels {
    lassign $channel lower_name upper_name south north narrow wide
    foreach {x1 x2} [list \
        [expr {$column_west + $narrow - $mouth}] [expr {$column_west + $wide + $halo + $mouth}] \
        [expr {$column_west - $mouth}] [expr {$column_west + $mouth}]] {
        set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $south] \
            [ord::microns_to_dbu $x2] [ord::microns_to_dbu $north]]
        $blockage setSoft
        puts $report "mouth $upper_name $lower_name [format %.3f $x1] $south [format %.3f $x2] $north"
    }
}

# Keep logic out of the channels
# Only the SRAMs' own cells belong in a channel: the read registers, fixed in
# the rows next to the pins before placement, and the read clock gates, clock
# buffers, tie cells and diodes, which later stages add. A logic cell in a
# channel that talks to a cell beyond either SRAM is routed round the
# column's east end, a detour that the placer does not see, so the whole
# channel is blocked while the logic is placed. The timing repair stage turns
# these blockages soft.
foreach channel $channels {
    lassign $channel lower_name upper_name south north narrow wide
    set y1 [expr {$south + $halo}]
    set y2 [expr {$north - $halo}]
    set x1 [expr {$column_west + $mouth}]
    set x2 [expr {$column_west + $narrow - $mouth}]
    odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    puts $report "channel $upper_name $lower_name [format %.3f $x1] [format %.3f $y1] [format %.3f $x2] [format %.3f $y2]"
}

# Keep cells out of the corridor beside the column
# The corridor carries the nets between the north-west corner and the
# channels' west mouths. A cell placed in it is reached by the clock and reset
# trees only round the column, and run 4's first tree clocked the intra
# unit's flops there 0.8 ns after the others.
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $core_west] [ord::microns_to_dbu $core_south] \
    [ord::microns_to_dbu $column_west] [ord::microns_to_dbu $column_top]]
puts $report "corridor [format %.3f $core_west] [format %.3f $core_south] [format %.3f $column_west] [format %.3f $column_top]"

close $report

write_stage_output
