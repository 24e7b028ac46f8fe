# Antenna diodes at the SRAMs
#
# One sg13g2_antennanp goes beside each SRAM input pin whose net a logic cell
# drives, and one beside each gate input that an SRAM output drives. Nets
# from tie cells are left out: each tie cell sits beside its one load.
#
# A diode protects its gate while the lower metals are etched only if the
# router joins it to the gate's pin on Metal1 or Metal2. Metal2 runs
# vertically, so each diode's pin is put on the vertical line of the pin that
# it protects: in the first free row outside the SRAM's halo, under the SRAM
# pin, or in the row above or below the gate, on the gate pin's track. The
# diodes are FIRM, so that legalisation moves their neighbours instead.
# flow/diode_join.py reports the joins after routing.

# Rows as {y orient x_min x_max}, bottom first
proc sram_diode_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
    }
    return [lsort -integer -index 0 $rows]
}

# Metal2 tracks as a sorted list
proc sram_diode_tracks {block} {
    set layer [[[ord::get_db] getTech] findLayer Metal2]
    return [lsort -integer -unique [[$block findTrackGrid $layer] getGridX]]
}

# Track nearest to x among those in [low, high], or the nearest of all
proc sram_diode_track {tracks x low high} {
    set best {}
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        if {$best eq "" || abs($track - $x) < abs($best - $x)} {
            set best $track
        }
    }
    if {$best ne ""} {
        return $best
    }
    foreach track $tracks {
        if {$best eq "" || abs($track - $x) < abs($best - $x)} {
            set best $track
        }
    }
    return $best
}

# Via1 point on a gate's Metal1 pin where the track crosses it, or {}
# The cut and a small enclosure must fit inside one rectangle of the pin.
proc sram_diode_gate_access {iterm track} {
    set half_cut 95
    set margin 10
    set length 290
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set origin [$inst getBBox]
    set orient [$inst getOrient]
    set best {}
    foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal1"} continue
            set x1 [$box xMin]
            set x2 [$box xMax]
            set y1 [$box yMin]
            set y2 [$box yMax]
            if {$orient eq "MX" || $orient eq "R180"} {
                lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
            }
            if {$orient eq "MY" || $orient eq "R180"} {
                lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
            }
            set x1 [expr {$x1 + [$origin xMin]}]
            set x2 [expr {$x2 + [$origin xMin]}]
            set y1 [expr {$y1 + [$origin yMin]}]
            set y2 [expr {$y2 + [$origin yMin]}]
            if {$track - $half_cut - $margin < $x1 || $track + $half_cut + $margin > $x2} continue
            if {$y2 - $y1 < $length} continue
            if {$best eq "" || $y2 - $y1 > [lindex $best 2]} {
                set best [list $track [expr {($y1 + $y2) / 2}] [expr {$y2 - $y1}]]
            }
        }
    }
    return [lrange $best 0 1]
}

# Best track for a gate's pin: one that reaches its Metal1 with a via
proc sram_diode_gate_track {iterm tracks} {
    set box [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set best {}
    foreach track $tracks {
        if {$track < [$box xMin] || $track > [$box xMax]} continue
        if {[llength [sram_diode_gate_access $iterm $track]] == 0} continue
        if {$best eq "" || abs($track - $centre) < abs($best - $centre)} {
            set best $track
        }
    }
    if {$best eq ""} {
        set best [sram_diode_track $tracks $centre [$box xMin] [$box xMax]]
    }
    return $best
}

# Free span for a diode in the row at y, among the diodes placed so far
proc sram_diode_free {taken y x width} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        lassign $span start end
        if {$x < $end && $x + $width > $start} {
            return 0
        }
    }
    return 1
}

# Site-aligned diode origin at least offset left of x, in the first free
# row of the candidates; {} when none fits
proc sram_diode_spot {rows candidates x offset width taken} {
    foreach y $candidates {
        set row [lsearch -inline -integer -index 0 $rows $y]
        if {$row eq ""} continue
        lassign $row row_y orient x_min x_max
        set left [expr {$x_min + (($x - $offset - $x_min) / 480) * 480}]
        if {$left < $x_min || $left + $width > $x_max} continue
        if {![sram_diode_free $taken $y $left $width]} continue
        return [list $left $y $orient]
    }
    return {}
}

# Place a FIRM diode at the spot and keep its span
proc sram_diode_add {block master net spot taken_name count_name} {
    upvar $taken_name taken $count_name count
    lassign $spot x y orient
    set inst [odb::dbInst_create $block $master "sram_diode_$count"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $net
    dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
    incr count
}

# Nets driven by a tie cell
proc sram_diode_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc sram_diodes_insert {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set master [$db findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "sram_diodes: sg13g2_antennanp not found"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set halo [ord::microns_to_dbu $::env(BUSHLARK_MACRO_HALO)]
    set rows [sram_diode_rows $block]
    set tracks [sram_diode_tracks $block]
    set row_ys [lmap row $rows {lindex $row 0}]

    # Keep the fixed cells' spans free
    set taken [dict create]
    foreach cell [$block getInsts] {
        if {![[$cell getMaster] isCore] || ![$cell isFixed]} continue
        set cell_box [$cell getBBox]
        foreach row_y $row_ys {
            if {$row_y >= [$cell_box yMin] && $row_y < [$cell_box yMax]} {
                dict lappend taken $row_y [list [$cell_box xMin] [$cell_box xMax]]
            }
        }
    }

    set count 0
    set inputs 0
    set sinks 0
    set srams 0
    set misses 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr srams
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getSigType] ne "SIGNAL"} continue
            if {[sram_diode_tied $net]} continue
            if {[$iterm isInputSignal]} {
                # Under the SRAM pin, in the first free row outside the halo
                # The diode's pin spans 0.38 to 1.05 um of its width.
                set pin [$iterm getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                if {$y - [$box yMin] < [$box yMax] - $y} {
                    set candidates [lreverse [lmap row_y $row_ys {expr {$row_y + $height <= [$box yMin] - $halo ? $row_y : [continue]}}]]
                } else {
                    set candidates [lmap row_y $row_ys {expr {$row_y >= [$box yMax] + $halo ? $row_y : [continue]}}]
                }
                set spot [sram_diode_spot $rows [lrange $candidates 0 5] $x 475 $width $taken]
                if {$spot eq ""} {
                    incr misses
                    continue
                }
                sram_diode_add $block $master $net $spot taken count
                incr inputs
            } elseif {[$iterm isOutputSignal]} {
                # Above or below each gate that the SRAM output drives, with
                # the diode's pin on the gate pin's track
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal]} continue
                    set load [$sink getInst]
                    if {[[$load getMaster] isBlock]} continue
                    if {[[$load getMaster] getName] eq "sg13g2_antennanp"} continue
                    set load_y [[$load getBBox] yMin]
                    set candidates [lmap step {1 -1 2 -2 3 -3} {expr {$load_y + $step * $height}}]
                    set track [sram_diode_gate_track $sink $tracks]
                    set spot [sram_diode_spot $rows $candidates $track 480 $width $taken]
                    if {$spot eq ""} {
                        incr misses
                        continue
                    }
                    sram_diode_add $block $master $net $spot taken count
                    incr sinks
                }
            }
        }
    }
    if {$srams != 8} {
        error "sram_diodes: found $srams SRAMs, expected 8"
    }
    if {$misses} {
        error "sram_diodes: no free row spot for $misses diodes"
    }
    puts "sram_diodes: $count diodes, $inputs at SRAM inputs, $sinks at gates driven by SRAM outputs"
    return $count
}

# Take the antenna diodes off their nets during repair
# Repair counts a diode as a load against the fanout limit of 8, where
# sign-off counts it only as capacitance. On run 7 every one of the eight
# nets over that limit was over it by its diodes, and the ECO split them with
# buf_1 fanout buffers, which cost the worst path 0.5 ns once routed.
# Each diode stands beside the pin that it protects, its nearest load, and
# goes back onto that pin's net, which repair may have moved behind a buffer.
proc nearest_load {diode net} {
    lassign [[$diode getInst] getLocation] x y
    set best {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $diode} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        set box [$iterm getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $iterm]
        }
    }
    return [lindex $best 1]
}

# Each diode with its net and the pin that it protects
proc diode_pins {block} {
    set diodes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        set iterm [$inst findITerm A]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend diodes [list $iterm $net [nearest_load $iterm $net]]
    }
    return $diodes
}

proc set_diodes_aside {block} {
    set diodes [diode_pins $block]
    foreach diode $diodes {
        [lindex $diode 0] disconnect
    }
    puts "diodes: [llength $diodes] antenna diodes set aside for the repair"
    return $diodes
}

# Put each diode on the net of the pin that it protects
proc restore_diodes {diodes} {
    set moved 0
    foreach diode $diodes {
        lassign $diode iterm net protected
        if {$protected ne "" && [$protected getNet] ne "NULL"} {
            if {[$protected getNet] ne $net} {
                incr moved
            }
            set net [$protected getNet]
        }
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            $iterm disconnect
        }
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $net
        }
    }
    puts "diodes: antenna diodes on the nets of their pins, $moved moved to the net that repair put their pin on"
}
