# Detailed placement

source flow/common.tcl
read_stage_input
read_stage_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Open the channels to buffers and the clock tree
# From here on the flow adds tie cells, buffers, clock cells and diodes, and
# one that serves a channel's nets belongs inside it. The placer keeps to soft
# blockages, the legaliser does not.
set core [$block getCoreArea]
set opened 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [[$blockage getBBox] xMin] <= [$core xMin]} continue
    $blockage setSoft
    incr opened
}
puts "place: $opened channel blockages made soft"

# Buffer long and heavily loaded nets
estimate_parasitics -placement
repair_design

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing on placement parasitics
estimate_parasitics -placement
report_stage_timing 9_dplace
report_stage_figures 9_dplace

write_stage_output
