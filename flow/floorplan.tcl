# Die and core

source flow/common.tcl
read_stage_input
read_stage_constraints
set block [ord::get_db_block]

# Remove the buffers that ABC left and split tie fanout
# The scan-out buffers are kept, since the scan stage connects the chains' ends to them.
set_dont_touch [get_cells u_scan_out_*]
remove_buffers
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Sum the standard cells and the SRAMs
set cell_area 0.0
set sram_area 0.0
set cell_count 0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr sram_count
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Derive the core-limited die
set utilization $::env(BUSHLARK_UTILIZATION)
set ring_depth [expr {$::env(BUSHLARK_PAD_LENGTH) + $::env(BUSHLARK_BONDPAD) + $::env(BUSHLARK_SEALRING)}]
set margin $::env(BUSHLARK_CORE_MARGIN)
set core_limited_core [expr {sqrt(($cell_area + $sram_area) / $utilization)}]
set core_limited_die [expr {$core_limited_core + 2 * ($ring_depth + $margin)}]

# Derive the pad-limited die from the busiest side
set busiest_side 14
set pad_limited_ring [expr {$busiest_side * $::env(BUSHLARK_PAD_PITCH) + 2 * $::env(BUSHLARK_PAD_LENGTH)}]
set pad_limited_die [expr {$pad_limited_ring + 2 * ($::env(BUSHLARK_BONDPAD) + $::env(BUSHLARK_SEALRING))}]

# Take the die fixed at RTL freeze
# The derivation stays as a report, and the stage stops when the netlist
# would need a larger die than the fixed one.
set derived_die [expr {int(ceil(max($core_limited_die, $pad_limited_die)))}]
set die $::env(BUSHLARK_DIE)
if {$derived_die > $die} {
    error "floorplan: the netlist needs a die of $derived_die um, larger than the fixed $die um"
}
set core_low [expr {$ring_depth + $margin}]
set core_high [expr {$die - $core_low}]
set core_side [expr {$core_high - $core_low}]
set limited_by [expr {$core_limited_die >= $pad_limited_die ? "core" : "pads"}]
set start_utilization [expr {($cell_area + $sram_area) / ($core_side * $core_side)}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die $die] \
    -core_area [list $core_low $core_low $core_high $core_high]

# Report the derivation
set lines [list \
    "cells $cell_count" \
    "cell_area_um2 [format %.1f $cell_area]" \
    "srams $sram_count" \
    "sram_area_um2 [format %.1f $sram_area]" \
    "utilization_target $utilization" \
    "core_limited_core_um [format %.1f $core_limited_core]" \
    "core_limited_die_um [format %.1f $core_limited_die]" \
    "pad_limited_die_um [format %.1f $pad_limited_die]" \
    "limited_by $limited_by" \
    "derived_die_um $derived_die" \
    "die_um $die" \
    "core_um [list $core_low $core_low $core_high $core_high]" \
    "start_utilization [format %.4f $start_utilization]"]
set report [open $::env(FLOW_DIR)/reports/die.rpt w]
foreach line $lines {
    puts "floorplan: $line"
    puts $report $line
}
close $report

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_stage_output
