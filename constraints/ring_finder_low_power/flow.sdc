# Synthesis and placement leave test_mode and scan_en free, so that shift paths get hold repair and
# both legs of the reset bypass are timed.
set timing_mode flow
set port_drivers 1
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]
source [file join $constraints interfaces.sdc]

# RING INPUT HOLD
# Flat timing across both levels counts the ring inputs from a mean reg_ring_clk arrival that takes
# in the partitions' ring nodes, which the top alone cannot see. In the 100 MHz grade it read them
# into u_node 24 ps short of hold at ff where the top alone had 0.1 ns, so the flow repairs them with
# 0.15 ns more here too.
set_input_delay {*}$ring_reference -min -0.15 [get_ports reg_ring_in_*]
