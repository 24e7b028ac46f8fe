# Final database, DEF and netlist

source flow/common.tcl
source flow/extract.tcl

# Join the SRAM diodes that the ECO's routing left high, where Metal2 is clear
# The ECO routes its changed nets again, and the detailed router moves their
# neighbours too. The Metal2 wires added here change no routed wire.
set joined $::env(FLOW_DIR)/14_final_joined.odb
exec env STAGE_INPUT=$::env(STAGE_INPUT) STAGE_OUTPUT=$joined DIODE_WIRES_MODE=join \
    DIODE_WIRES_REPORT=$::env(FLOW_DIR)/reports/14_final_joins.rpt \
    openroad -no_init -exit -python flow/diode_wires.py >@ stdout 2>@ stderr
set ::env(STAGE_INPUT) $joined
read_stage_input
file delete $joined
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

# Extract parasitics, maximum RC for the slow corner and minimum RC for the
# fast one, and annotate each corner with its own
read_corner_spefs [extract_corners $::env(FLOW_DIR)/final]

# Report timing on extracted parasitics
report_stage_timing 14_final
report_stage_figures 14_final
