# DRIVERS AND LOADS
if {$port_drivers} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]

# BUDGET REFERENCE
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival reg_ring_clk]

# HIT STREAMS
set hit_inputs [get_ports {hit*_valid hit*_data*}]
set_input_delay {*}$core_reference -max 5.0 $hit_inputs
set_input_delay {*}$core_reference -min 0.0 $hit_inputs
set_output_delay {*}$core_reference -max 5.0 [get_ports hit*_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports hit*_ready]

# RING STREAM
set_input_delay {*}$core_reference -max 6.0 [get_ports ring_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports ring_ready]
set ring_outputs [get_ports {ring_valid ring_data*}]
set_output_delay {*}$core_reference -max 6.0 $ring_outputs
set_output_delay {*}$core_reference -min 0.0 $ring_outputs

# REGISTER RING
set_input_delay {*}$ring_reference -max 20.0 [get_ports reg_ring_in_*]
set_input_delay {*}$ring_reference -min 0.0 [get_ports reg_ring_in_*]
set_output_delay {*}$ring_reference -max 20.0 [get_ports reg_ring_out_*]
set_output_delay {*}$ring_reference -min 0.0 [get_ports reg_ring_out_*]

# SCAN CHAINS
# The tester takes half of the clk period on each side of the chains.
set scan_budget [expr {$clk_period / 2}]
set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out*]

# RESETS
# Both resets are asserted asynchronously and released through synchronizers, so each pin is
# bounded to one clk period in place of a clocked budget, with no hold check.
set reset_ports [get_ports {rst_n reg_ring_rst_n}]
set_max_delay -ignore_clock_latency $clk_period -from $reset_ports
set_false_path -hold -from $reset_ports

# TEST CONTROLS
# Every sign-off mode holds test_mode and scan_en by case analysis, and only the flow times them.
# The tester changes them between patterns with the clocks stopped, so they take no share outside.
set_input_delay {*}$core_reference 0.0 [get_ports {scan_en test_mode}]
