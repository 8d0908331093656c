# The 100 MHz grade's top: release 1.3's settings, die, macro places and cluster. Its partition views
# come from the grade's partition (PARTITION_VIEWS, set by the level's make settings).
source [file join [file dirname [info script]] .. ring_finder settings.tcl]

# ROUTING
# At 10.0 ns the route stage's hold repair left a clkbuf_1 driving a 450 um wire across the cluster,
# which the ECO stage could only split near its far end, where the new buffer's gate then failed the
# antenna rule. Slew and capacitance are therefore repaired again behind the hold repair.
set route_repair_after_hold 1
