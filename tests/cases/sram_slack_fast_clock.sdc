# The functional constraints with clk at 5 ns, too fast for the SRAM read paths.
source constraints/ring_finder/func.sdc
create_clock -name clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
