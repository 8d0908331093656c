# CLOCKS OF THE 100 MHZ GRADE
# Release 1.0's clocks, with clk at 10.0 ns in func and scan capture. Scan shift stays at 40 ns and
# reg_ring_clk at 50 ns.
set func_clk_period 10.0
source [file join [file dirname [info script]] .. ring_scorer clocks.sdc]

# The settings hold for this read alone, so a release's constraints read later take their own.
unset func_clk_period
