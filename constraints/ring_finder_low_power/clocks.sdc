# CLOCKS OF RELEASE 3.0
# Release 1.3's clocks, periods and derates. Each SRAM port's clock passes through its own clock gate,
# whose setup and hold checks the timer infers from the gate cell, so the gated clocks need no
# definition of their own.
source [file join [file dirname [info script]] .. ring_finder clocks.sdc]
