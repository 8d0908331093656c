# CLOCKS
# In scan shift the tester runs both clocks on the same 40 ns edges, so they are timed as one
# domain there, and their trees must be balanced against each other. A speed grade sets its clk
# period for the other modes before it reads this file; the releases run at 12.5 ns.
if {![info exists func_clk_period]} {
  set func_clk_period 12.5
}
if {$timing_mode eq "scan_shift"} {
  set clk_period 40.0
  set ring_period 40.0
} else {
  set clk_period $func_clk_period
  set ring_period 50.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_ring_clk -period $ring_period [get_ports reg_ring_clk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST CONTROLS
# Functional use holds test_mode and scan_en low.
if {$timing_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Capture keeps test_mode high and lowers scan_en for the functional paths.
if {$timing_mode eq "scan_capture"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Shift holds test_mode and scan_en high, so every scan flop loads its scan input.
if {$timing_mode eq "scan_shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# CLOCK CROSSINGS
# The data input of a synchronizer's first stage comes from the other clock. It is bounded to one
# clk period and has no hold check, because the two clocks have no phase relation. The flow keeps
# the hold check, since scan shift runs both clocks on the same edges and its hold needs repair.
if {$timing_mode ne "scan_shift"} {
  set first_stages [get_pins {
    *u_request_sync.capture*/D
    *u_acknowledge_sync.capture*/D
    *u_core_reset_sync.capture*/D
  }]
  set_max_delay -ignore_clock_latency $clk_period -to $first_stages
  if {$timing_mode ne "flow"} {
    set_false_path -hold -to $first_stages
  }
}

# The request fields are held from the ring side until the acknowledge returns, and the response
# fields from the core side likewise. Each must settle within one clk period, so that it is stable
# before the synchronized request or acknowledge is seen.
if {$timing_mode ne "scan_shift"} {
  set request_fields [get_cells *request_payload*]
  set_max_delay -ignore_clock_latency $clk_period -from $request_fields -to [get_clocks clk]
  set response_fields [get_cells *response_payload*]
  set ring_clock [get_clocks reg_ring_clk]
  set_max_delay -ignore_clock_latency $clk_period -from $response_fields -to $ring_clock
  if {$timing_mode ne "flow"} {
    set_false_path -hold -from $request_fields -to [get_clocks clk]
    set_false_path -hold -from $response_fields -to $ring_clock
  }
}
