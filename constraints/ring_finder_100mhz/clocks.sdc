# CLOCKS OF THE 100 MHZ GRADE
# Release 1.3's clocks, with clk at 10.0 ns in func, scan capture and BIST. Scan shift stays at
# 40 ns and reg_ring_clk at 50 ns.
set func_clk_period 10.0

# SRAM DERATES
# The kit's ratio of slow to typical cell delay at matched slew and load reaches 2.23 (mux2_1),
# above the 2.1 that the releases take, so the grade derates the SRAMs' typical views late by 2.25
# at the slow corner. The other derates are the releases'.
set sram_slow_ratio 2.25

source [file join [file dirname [info script]] .. ring_finder clocks.sdc]

# The settings hold for this read alone, so a release's constraints read later take their own.
unset func_clk_period sram_slow_ratio
