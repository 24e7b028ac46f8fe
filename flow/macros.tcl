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

# Stack the pairs from the core's south edge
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
    place_macro -macro_name [$lower getName] -location [list $core_west $y] -orientation MX -exact
    set channel_south [expr {$y + $lower_height}]
    set upper_y [on_grid [expr {$channel_south + $channel}]]
    place_macro -macro_name [$upper getName] -location [list $core_west $upper_y] -orientation R0 -exact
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
# channel's nets can leave eastwards on Metal3 and Metal5.
set mouth 30.0
foreach channel $channels {
    lassign $channel lower_name upper_name south north narrow wide
    set x1 [ord::microns_to_dbu [expr {$core_west + $narrow - $mouth}]]
    set x2 [ord::microns_to_dbu [expr {$core_west + $wide + $halo + $mouth}]]
    set blockage [odb::dbBlockage_create $block $x1 [ord::microns_to_dbu $south] $x2 [ord::microns_to_dbu $north]]
    $blockage setSoft
    puts $report "mouth $upper_name $lower_name [ord::dbu_to_microns $x1] $south [ord::dbu_to_microns $x2] $north"
}

close $report

write_stage_output
