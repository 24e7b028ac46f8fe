# Detailed placement

source flow/common.tcl
read_stage_input
read_stage_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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
