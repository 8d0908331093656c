# CLOCKS OF RELEASE 3.0
# Release 1.0's clocks, with clk at 12.5 ns in func and scan capture.
source [file join [file dirname [info script]] .. ring_scorer clocks.sdc]
