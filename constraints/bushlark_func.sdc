# Bushlark functional mode

# Core clock
create_clock -name core_clk -period 7.407 [get_ports core_clk]
set_clock_uncertainty -setup 0.2222 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Interface clock
create_clock -name ifc_clk -period 37.037 [get_ports ifc_clk]
set_clock_uncertainty -setup 1.1111 [get_clocks ifc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ifc_clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test pins at 0
# The flow sets BUSHLARK_FLOW_SDC to leave both pins free, so that the scan
# paths, which case analysis would cut, still get hold repair.
if {![info exists ::env(BUSHLARK_FLOW_SDC)]} {
    # test_mode is 0 in normal operation, which selects the record bytes and the reset synchronizers
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is 0 in normal operation, so every scan flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
}

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Pixel port
set pixel_inputs [get_ports {pix_data[*] pix_valid}]
set_input_delay -clock ifc_clk -max 24.1 $pixel_inputs
set_input_delay -clock ifc_clk -min 2.0 $pixel_inputs
set_output_delay -clock ifc_clk -max 24.1 [get_ports pix_ready]
set_output_delay -clock ifc_clk -min 0.0 [get_ports pix_ready]

# Result port and interrupt
set_input_delay -clock ifc_clk -max 16.7 [get_ports res_ready]
set_input_delay -clock ifc_clk -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_data[*] res_valid irq}]
set_output_delay -clock ifc_clk -max 14.8 $result_outputs
set_output_delay -clock ifc_clk -min 0.0 $result_outputs

# Clock crossings
# The clocks are asynchronous and every crossing bit passes a sync_cell or is
# FIFO data read under a synchronized pointer. Bound each path to one core period
# so that the Gray pointers stay within one capture edge of each other.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ifc_clk]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks ifc_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks, so hold is not checked across them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ifc_clk]
set_false_path -hold -from [get_clocks ifc_clk] -to [get_clocks core_clk]

# Scan ports in the flow
# With scan_en and test_mode free, the paths from the scan input pads through
# the chain-input gates to the first flop of each core chain, and from the last
# flop to the scan output pads, are timed as crossings of one core period. They
# only shift, and the shift mode leaves 17.5 ns after the tester's 32.5 ns
# input delay and 30 ns before its 20 ns output delay. Each bound adds the
# functional port delay, which the path counts. In the functional mode
# test_mode at 0 closes the chain-input gates and the scan-out multiplexers.
if {[info exists ::env(BUSHLARK_FLOW_SDC)]} {
    set_max_delay 41.6 -from [get_ports {pix_data[*]}] -to [get_pins */SCD]
    set_max_delay 44.8 -through [get_pins {u_scan_out_*/X}] -to [get_ports {res_data[*]}]
}

# Asynchronous resets
# Both reset pins assert asynchronously and reach a reset_sync in each domain.
# Bound the path from the pad to one core period, like a crossing.
set reset_inputs [get_ports {core_rst_n ifc_rst_n}]
set_max_delay 7.407 -ignore_clock_latency -from $reset_inputs
# An asynchronous pin has no hold relation to either clock
set_false_path -hold -from $reset_inputs

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
