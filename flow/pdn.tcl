# Power grid

source flow/common.tcl
read_stage_input
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring fed from the pad ring
# The ring joins the pad ring's core rails, which the four supply pairs feed.
# pdngen makes these joins on the west and east sides only.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {10.0 10.0} -spacings {2.0 2.0} \
    -core_offsets {4.5 4.5} -connect_to_pads

# Rails and straps over the cells
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the SRAMs' Metal4 supply pins
# Every pin runs upright on Metal4 over at least 19 um, so a 15 um pitch
# crosses each one at least once.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Record the feed point of each core supply pad
# The ring reaches the pad ring's rails through straps on the top metals. The
# strap nearest each supply pad, at its pad end, is where that pad's current
# enters the grid.
set core_box [$block getCoreArea]
set reach [ord::microns_to_dbu $::env(BUSHLARK_CORE_MARGIN)]
set inset [ord::microns_to_dbu 1.0]
set report [open $::env(FLOW_DIR)/reports/supply_sources.rpt w]
foreach net_name {VDD VSS} {
    set ends {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ni {TopMetal1 TopMetal2}} continue
            set middle_x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            set middle_y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            if {[$wire xMin] < [$core_box xMin] - $reach} {
                lappend ends [list [expr {[$wire xMin] + $inset}] $middle_y [[$wire getTechLayer] getName]]
            } elseif {[$wire xMax] > [$core_box xMax] + $reach} {
                lappend ends [list [expr {[$wire xMax] - $inset}] $middle_y [[$wire getTechLayer] getName]]
            } elseif {[$wire yMin] < [$core_box yMin] - $reach} {
                lappend ends [list $middle_x [expr {[$wire yMin] + $inset}] [[$wire getTechLayer] getName]]
            } elseif {[$wire yMax] > [$core_box yMax] + $reach} {
                lappend ends [list $middle_x [expr {[$wire yMax] - $inset}] [[$wire getTechLayer] getName]]
            }
        }
    }
    if {![llength $ends]} {
        error "pdn: no strap joins $net_name to the pad ring"
    }
    foreach side {west north east south} {
        set name u_pad_[string tolower $net_name]_$side
        set pad [[$block findInst $name] getBBox]
        set pad_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
        set pad_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
        set best {}
        foreach end $ends {
            lassign $end x y layer
            set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y $layer]
            }
        }
        lassign $best distance x y layer
        puts $report "$net_name $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $name [ord::dbu_to_microns $distance]"
        puts "pdn: $net_name fed on $layer at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y], [ord::dbu_to_microns $distance] um from $name"
    }
}
close $report

write_stage_output
