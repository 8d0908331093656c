# DRIVERS AND LOADS
if {$port_drivers} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]

# BUDGET REFERENCE
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival reg_ring_clk]

# PARTITION BUDGETS
# The top's share of the clk period at the partition's pins, in ns. A speed grade sets its own
# before it reads this file; the releases leave the top 6.0 ns each way.
if {![info exists top_input_share]} {
  set top_input_share 6.0
}
if {![info exists top_output_share]} {
  set top_output_share 6.0
}

# ROW BROADCAST
# The top's share of the period covers its broadcast or control register and the wire from the
# cluster centre to these pins. The quadrant number is tied at the top and takes the same budget.
set row_inputs [get_ports {row_* hold quadrant*}]
set_input_delay {*}$core_reference -max $top_input_share $row_inputs
set_input_delay {*}$core_reference -min 0.0 $row_inputs

# CENTRE RESULTS
set_output_delay {*}$core_reference -max $top_output_share [get_ports center_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports center_*]

# RING LINK
set_input_delay {*}$ring_reference -max 20.0 [get_ports reg_ring_in_*]
set_input_delay {*}$ring_reference -min 0.0 [get_ports reg_ring_in_*]
set_output_delay {*}$ring_reference -max 20.0 [get_ports reg_ring_out_*]
set_output_delay {*}$ring_reference -min 0.0 [get_ports reg_ring_out_*]

# RESETS
# Both resets leave the top's synchronizers as registered signals and are used synchronously here.
set_input_delay {*}$core_reference -max $top_input_share [get_ports rst_n]
set_input_delay {*}$core_reference -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_reference -max 20.0 [get_ports reg_ring_rst_n]
set_input_delay {*}$ring_reference -min 0.0 [get_ports reg_ring_rst_n]

# SCAN CHAINS
# The top passes the chains through without a register, so the tester's half period and the wire
# across the top are both taken outside.
set scan_budget [expr {0.6 * $clk_period}]
set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out*]

# TEST CONTROLS
# Every sign-off mode holds test_mode and scan_en by case analysis, and only the flow times them.
# The tester changes them between patterns with the clocks stopped, so they take no share outside.
set_input_delay {*}$core_reference 0.0 [get_ports {scan_en test_mode}]
