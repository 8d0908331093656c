# The 100 MHz grade's top: release 1.3's settings, die, macro places and cluster. Its partition views
# come from the grade's partition (PARTITION_VIEWS, set by the level's make settings).
source [file join [file dirname [info script]] .. ring_finder settings.tcl]

# ROUTING
# At 10.0 ns the route stage's hold repair left a clkbuf_1 driving a 450 um wire across the cluster,
# which the ECO stage could only split near its far end, where the new buffer's gate then failed the
# antenna rule. Slew and capacitance are therefore repaired again behind the hold repair.
set route_repair_after_hold 1

# SCAN
# The reset synchronizers' first stages must not end a chain either, since a chain's last flop also
# drives its scan output. In the grade's placement the ring reset's first stage came last on chain 15.
set synchronizer_first_stage [list {*capture*} {*release_stage*\[0*}]

# ECO
# Sign-off's extraction read a scan input feedthrough 13 ps short at ss where the flow's own read it
# 0.05 ns clear, so the ECO stage repairs setup on the routed layout to 0.2 ns.
set eco_setup_margin 0.2
