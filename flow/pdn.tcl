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
# pdngen makes these joins on the west and east sides only. The VDD and VSS
# segments stand 5.0 um apart: they are 10 um wide and run the length of the
# core side by side, and the kit's rule TM2.bR asks 5.0 um beside a TopMetal2
# line wider than 5.0 um over a run of more than 50 um. Both layers take the
# same spacing so that the segments meet at the corners.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {10.0 10.0} -spacings {5.0 5.0} \
    -core_offsets {4.5 4.5} -connect_to_pads

# Rails and straps over the cells
# Metal1 rails under the cells; straps on TopMetal1 (upright) and TopMetal2,
# a VDD and a VSS strap in every 75.6 um; and straps on Metal5, which runs
# across, one in every 75.6 um, VDD and VSS by turns, joined to TopMetal1
# where they cross it. The SRAMs' own grid replaces them over the SRAMs. A
# Metal5 strap and its spacing take 5 of the 180 Metal5 tracks in 75.6 um,
# where the channels' nets leave on Metal3 and Metal5.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width $::env(BUSHLARK_M5_STRAP_WIDTH) \
    -pitch 151.2 -offset 51.4 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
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

# Join the north and south supply pads to the ring
# pdngen joins the ring to the pad rails on the west and east sides only. Here
# VDD leaves the outer ring segment on TopMetal2 and ends on the pad's
# TopMetal2 pin. VSS leaves the inner segment on TopMetal1, under the VDD
# segment, through TopVia2 cuts, and ends on the pad's innermost TopMetal1
# rail, which lies between the core and the VDD rail.
set tech [ord::get_db_tech]
set core_box [$block getCoreArea]
set via [$tech findVia TopVia2EWNS]
set strap_width [ord::microns_to_dbu 20.0]
set clearance [ord::microns_to_dbu 3.0]
set cut_pitch [ord::microns_to_dbu 1.96]
set cut_inset [ord::microns_to_dbu 0.95]
set strap_depth [dict create VDD [ord::microns_to_dbu 36.0] VSS [ord::microns_to_dbu 18.0]]
set strap_layer [dict create VDD TopMetal2 VSS TopMetal1]
foreach side {north south} {
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set pad [[$block findInst u_pad_[string tolower $net_name]_$side] getBBox]

        # Find the ring's segment on this side
        set segment {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
                if {[$wire xMin] > [$core_box xMin] || [$wire xMax] < [$core_box xMax]} continue
                if {($side eq "north" && [$wire yMin] > [$core_box yMax]) || ($side eq "south" && [$wire yMax] < [$core_box yMin])} {
                    set segment [list [$wire yMin] [$wire yMax]]
                }
            }
        }
        if {![llength $segment]} {
            error "pdn: no $side ring segment of $net_name"
        }
        lassign $segment segment_low segment_high

        # Span from the far edge of the segment into the pad
        if {$side eq "north"} {
            set y1 $segment_low
            set y2 [expr {[$pad yMin] + [dict get $strap_depth $net_name]}]
        } else {
            set y1 [expr {[$pad yMax] - [dict get $strap_depth $net_name]}]
            set y2 $segment_high
        }

        # Keep a TopMetal1 strap clear of the grid's TopMetal1 stripes
        # Stripes of the other net would short, and those of its own carry
        # cuts of their own that the new cuts must not crowd.
        set x1 [expr {([$pad xMin] + [$pad xMax] - $strap_width) / 2}]
        if {$net_name eq "VSS"} {
            set blocked {}
            foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
                    if {[$wire yMax] < $y1 || [$wire yMin] > $y2} continue
                    lappend blocked [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
                }
            }
            set best {}
            set start [expr {[$pad xMin] + $clearance}]
            set end [expr {[$pad xMax] - $clearance}]
            lappend blocked [list $end [$pad xMax]]
            foreach span [lsort -integer -index 0 $blocked] {
                lassign $span low high
                if {$high < $start} continue
                set gap [expr {min($low, $end) - $start}]
                if {$best eq "" || $gap > [lindex $best 0]} {
                    set best [list $gap $start]
                }
                set start [expr {max($start, $high)}]
                if {$start >= $end} break
            }
            lassign $best gap start
            if {$gap < $strap_width / 2} {
                error "pdn: no room for a $net_name strap at u_pad_vss_$side"
            }
            set width [expr {min($strap_width, $gap)}]
            set x1 [expr {$start + ($gap - $width) / 2}]
        } else {
            set width $strap_width
        }
        set x1 [expr {$x1 / 10 * 10}]
        set x2 [expr {$x1 + $width}]

        # Draw the strap and, for VSS, the cuts to its ring segment
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire [$tech findLayer [dict get $strap_layer $net_name]] $x1 $y1 $x2 $y2 STRIPE
        set cuts 0
        if {$net_name eq "VSS"} {
            for {set x [expr {$x1 + $cut_inset}]} {$x <= $x2 - $cut_inset} {incr x $cut_pitch} {
                for {set y [expr {$segment_low + $cut_inset}]} {$y <= $segment_high - $cut_inset} {incr y $cut_pitch} {
                    odb::dbSBox_create $swire $via $x $y STRIPE
                    incr cuts
                }
            }
        }
        puts "pdn: $net_name strap to u_pad_[string tolower $net_name]_$side on [dict get $strap_layer $net_name], [ord::dbu_to_microns $width] um wide, $cuts cuts"
    }
}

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
