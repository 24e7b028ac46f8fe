# Bushlark scan shift mode

# Shift clocks
# The tester drives both clock pads from one 20 MHz source in phase, so the two
# clocks are timed together in this mode.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ifc_clk -period 50.0 [get_ports ifc_clk]
set_clock_uncertainty -setup 1.5 [get_clocks {core_clk ifc_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ifc_clk}]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test pins at 1
# test_mode at 1 routes the chains to the pads and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en at 1 makes every scan flop take its scan input
set_case_analysis 1 [get_ports scan_en]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Tester inputs
set tester_inputs [get_ports {pix_data[*] pix_valid res_ready}]
set_input_delay -clock ifc_clk -max 32.5 $tester_inputs
set_input_delay -clock ifc_clk -min 2.0 $tester_inputs

# Tester outputs
set tester_outputs [all_outputs]
set_output_delay -clock ifc_clk -max 20.0 $tester_outputs
set_output_delay -clock ifc_clk -min 0.0 $tester_outputs

# Paths between the two clocks' registers
# No scan chain mixes the domains (the interface domain's flops form a chain
# of their own), so every path from one clock's registers to the other's ends
# on a functional D pin, which scan_en at 1 deselects. Such paths keep the
# functional mode's bound, one core period, and have no hold relation. The
# tester's ports are timed against ifc_clk and reach the core's chains, so
# they stay out of this exception.
set core_registers [all_registers -clock core_clk]
set ifc_registers [all_registers -clock ifc_clk]
set_max_delay 7.407 -ignore_clock_latency -from $core_registers -to $ifc_registers
set_max_delay 7.407 -ignore_clock_latency -from $ifc_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ifc_registers
set_false_path -hold -from $ifc_registers -to $core_registers

# Asynchronous resets
# With the synchronizers bypassed the reset pins reach the flops directly.
# Bound the path from the pad to one functional core period.
set reset_inputs [get_ports {core_rst_n ifc_rst_n}]
set_max_delay 7.407 -ignore_clock_latency -from $reset_inputs
# An asynchronous pin has no hold relation to either clock
set_false_path -hold -from $reset_inputs

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
