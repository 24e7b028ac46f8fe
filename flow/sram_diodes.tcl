# Antenna diodes at the SRAMs
#
# The SRAMs' LEF pins carry no antenna values, so the router's antenna check
# and repair_antennas see neither the gates behind the SRAM inputs nor the
# metal that an SRAM output drives into a gate. One sg13g2_antennanp goes
# beside each SRAM input pin whose net a logic cell drives, and one beside
# each gate input that an SRAM output drives. Nets from tie cells are left
# out: each tie cell sits beside its one load. The diodes are legalised by
# the caller's detailed_placement.

proc sram_diode_place {block master name net x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    return $inst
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
    # Distance from the SRAM's edge to the diode's first location: 2 um
    set gap [ord::microns_to_dbu 2.0]
    set count 0
    set inputs 0
    set sinks 0
    set srams 0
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
                # Beside the SRAM pin, just outside the edge that it lies on
                set pin [$iterm getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set distances [dict create \
                    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
                    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
                set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
                switch $edge {
                    south { set y [expr {[$box yMin] - $gap - [$master getHeight]}] }
                    north { set y [expr {[$box yMax] + $gap}] }
                    west  { set x [expr {[$box xMin] - $gap - [$master getWidth]}] }
                    east  { set x [expr {[$box xMax] + $gap}] }
                }
                sram_diode_place $block $master "sram_diode_$count" $net $x $y
                incr count
                incr inputs
            } elseif {[$iterm isOutputSignal]} {
                # Beside each gate that the SRAM output drives
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal]} continue
                    set load [$sink getInst]
                    if {[[$load getMaster] isBlock]} continue
                    if {[[$load getMaster] getName] eq "sg13g2_antennanp"} continue
                    set location [$load getLocation]
                    sram_diode_place $block $master "sram_diode_$count" $net \
                        [lindex $location 0] [lindex $location 1]
                    incr count
                    incr sinks
                }
            }
        }
    }
    if {$srams != 8} {
        error "sram_diodes: found $srams SRAMs, expected 8"
    }
    puts "sram_diodes: $count diodes, $inputs at SRAM inputs, $sinks at gates driven by SRAM outputs"
    return $count
}
