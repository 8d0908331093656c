# INTERFACES OF THE 100 MHZ GRADE
# The port budgets are the neighbours' own delays, which do not shrink with the period, so they stay
# in ns as in release 1.3: 5.0 ns on the hit streams, 6.0 ns on the ring stream and 20 ns on the
# register ring. The scan budget and the reset bound follow the clk period that clocks.sdc set.
source [file join [file dirname [info script]] .. ring_finder interfaces.sdc]
