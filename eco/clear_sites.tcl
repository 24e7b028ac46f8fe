# Free sites for new cells, clear of other nets' Metal2
#
# The base's signal wires run on Metal2 and above, over the filler sites
# that an ECO takes. A new cell whose Metal1 pins lie under another net's
# Metal2 leaves the detailed router no access to them but by moving that net,
# and each such net counts as rerouted. Each new cell therefore goes to the
# free site, within eight rows and 40 um of the place that the script gave it
# (two rows and 8 um for an antenna diode), whose signal pins have the fewest
# Metal2 shapes of other nets over them, and of those the nearest. Nets whose
# pins the ECO changes are left out of the count, since they are routed again
# anyway.

# Rows as {y x0 x1 orient site_width height}
proc clear_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set site [$row getSite]
        set step [$row getSpacing]
        set end [expr {$x + [$row getSiteCount] * $step}]
        lappend rows [list $y $x $end [$row getOrient] $step [$site getHeight]]
    }
    return [lsort -integer -index 0 $rows]
}

# Signal pin boxes of a master on Metal1, in the cell's own frame
proc clear_pin_boxes {master} {
    set boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "Metal1"} continue
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Metal2 shapes (segments and via landings) of every routed net not in
# $skip, inside any of the windows {x0 y0 x1 y1}
proc clear_metal2 {block skip windows} {
    set half 100
    set pad 200
    set shapes {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set layer ""
        set last ""
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set box ""
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
                set layer [[$decoder getLayer] getName]
                set last ""
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {$layer eq "Metal2" && $last ne ""} {
                    lassign $last x0 y0
                    lassign $point x1 y1
                    set box [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
                }
                set last $point
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA && $last ne ""} {
                set via [[$decoder getTechVia] getName]
                if {[string match Via1* $via] || [string match Via2* $via]} {
                    lassign $last x y
                    set box [list [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}]]
                }
                set layer [[$decoder getLayer] getName]
            }
            if {$box eq ""} continue
            lassign $box bx0 by0 bx1 by1
            foreach window $windows {
                lassign $window wx0 wy0 wx1 wy1
                if {$bx1 > $wx0 && $bx0 < $wx1 && $by1 > $wy0 && $by0 < $wy1} {
                    lappend shapes $box
                    break
                }
            }
        }
    }
    return $shapes
}

# Reach of the search in x and y, in database units
# An antenna diode must stay beside the gate that it protects, so its reach is
# shorter.
proc clear_reach {inst height} {
    if {[string match *antenna* [[$inst getMaster] getName]]} {
        return [list [ord::microns_to_dbu 8] [expr {2 * $height}]]
    }
    return [list [ord::microns_to_dbu 40] [expr {8 * $height}]]
}

# Place each cell of $cells (new, at the place the script gave it) on the
# best free site near that place, LOCKED there so that the legaliser leaves
# it; the caller sets it PLACED again afterwards. A cell with no free site
# within reach stays where it is, for the legaliser. Returns one line a cell:
# its name, the count of shapes over its pins (or none) and the distance.
proc place_clear {block cells skip} {
    set rows [clear_rows $block]
    set height [lindex $rows 0 5]
    set new [dict create]
    set windows {}
    foreach inst $cells {
        dict set new [$inst getName] 1
        lassign [clear_reach $inst $height] reach_x reach_y
        lassign [$inst getLocation] x y
        lappend windows [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] \
            [expr {$x + $reach_x + [[$inst getMaster] getWidth]}] [expr {$y + $reach_y + $height}]]
    }
    # Cells already placed, by row
    set base_y [lindex $rows 0 0]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]]} continue
        set box [$inst getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set first [expr {int(floor(double($y0 - $base_y) / $height))}]
        set last [expr {int(ceil(double($y1 - $base_y) / $height)) - 1}]
        for {set r $first} {$r <= $last} {incr r} {
            dict lappend taken [expr {$base_y + $r * $height}] [list [$box xMin] [$box xMax]]
        }
    }
    set shapes [clear_metal2 $block $skip $windows]
    puts "eco: [llength $shapes] Metal2 shapes of other nets near the new cells"
    set report {}
    foreach inst $cells {
        set master [$inst getMaster]
        set width [$master getWidth]
        set pins [clear_pin_boxes $master]
        lassign [clear_reach $inst $height] reach_x reach_y
        lassign [$inst getLocation] tx ty
        set wx0 [expr {$tx - $reach_x}]
        set wx1 [expr {$tx + $reach_x + $width}]
        set near {}
        foreach shape $shapes {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sx1 > $wx0 && $sx0 < $wx1 && $sy1 > $ty - $reach_y && $sy0 < $ty + $reach_y + $height} {
                lappend near $shape
            }
        }
        set best ""
        foreach row $rows {
            lassign $row ry rx0 rx1 orient step
            if {abs($ry - $ty) > $reach_y} continue
            set busy {}
            if {[dict exists $taken $ry]} {
                foreach span [dict get $taken $ry] {
                    lassign $span a b
                    if {$b > $wx0 && $a < $wx1} { lappend busy $span }
                }
            }
            set busy [lsort -integer -index 0 $busy]
            set start [expr {max($rx0, $rx0 + int(ceil(double($wx0 - $rx0) / $step)) * $step)}]
            for {set x $start} {$x + $width <= min($rx1, $wx1)} {incr x $step} {
                set clash 0
                foreach span $busy {
                    lassign $span a b
                    if {$a < $x + $width && $b > $x} { set clash $b; break }
                }
                if {$clash} {
                    # skip past the cell in the way, on the site grid
                    set x [expr {$rx0 + int(ceil(double($clash - $rx0) / $step)) * $step - $step}]
                    continue
                }
                set blocked 0
                foreach pin $pins {
                    lassign $pin px0 py0 px1 py1
                    if {$orient eq "MX"} {
                        set qy0 [expr {$ry + $height - $py1}]
                        set qy1 [expr {$ry + $height - $py0}]
                    } else {
                        set qy0 [expr {$ry + $py0}]
                        set qy1 [expr {$ry + $py1}]
                    }
                    set qx0 [expr {$x + $px0}]
                    set qx1 [expr {$x + $px1}]
                    foreach shape $near {
                        lassign $shape sx0 sy0 sx1 sy1
                        if {$sx1 > $qx0 && $sx0 < $qx1 && $sy1 > $qy0 && $sy0 < $qy1} { incr blocked }
                    }
                }
                set distance [expr {abs($x - $tx) + abs($ry - $ty)}]
                set cost [expr {$blocked * 1000000 + $distance}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $ry $orient $blocked $distance]
                }
            }
        }
        if {$best eq ""} {
            # The legaliser places it, as any other new cell
            lappend report [list [$inst getName] none 0]
            continue
        }
        lassign $best cost x y orient blocked distance
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        dict lappend taken $y [list $x [expr {$x + $width}]]
        lappend report [list [$inst getName] $blocked [ord::dbu_to_microns $distance]]
    }
    return $report
}
