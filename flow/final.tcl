# Final database, DEF and netlist

source flow/common.tcl
read_stage_input
set ::clock_tree_built 1
read_stage_constraints
set block [ord::get_db_block]

# Connect the supply pins of every added cell
global_connect

# Write the views before extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/final.v
puts "final: wrote the database, $::env(FLOW_DIR)/final.def and $::env(FLOW_DIR)/final.v"

# Extract parasitics and annotate each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/final.spef
}

# Report timing on extracted parasitics
report_stage_timing 14_final
report_stage_figures 14_final
