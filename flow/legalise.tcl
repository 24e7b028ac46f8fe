# Legalisation on a routed database
#
# Only cells that are new or have a new master may move: every other placed
# cell is LOCKED around detailed_placement and PLACED again after it, so that
# no routed cell leaves its wires.

# Each cell's master name
proc cell_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalise the cells that are new or resized since $before; return their names
proc legalise_changed {block before} {
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $name
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "legalise: [llength $changed] new or resized cells moved, [llength $locked] cells held"
    return $changed
}
