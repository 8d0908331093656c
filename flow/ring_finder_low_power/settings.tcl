# Release 3.0's top: release 1.3's settings, die, macro places and cluster. Its partition views come
# from release 3.0's partition (PARTITION_VIEWS, set by the level's make settings).
source [file join [file dirname [info script]] .. ring_finder settings.tcl]

# PORT CLOCK GATES
# Each SRAM clock pin is driven by its own gate, which the floorplan fixes within this reach of it.
set gate_reach 30.0
set gate_cells {sky130_fd_sc_hd__sdlclkp_*}

# SCAN
# The reset synchronizers' first stages must not end a chain, since a chain's last flop also drives
# its scan output.
set synchronizer_first_stage [list {*capture*} {*release_stage*\[0*}]

# ECO
# Sign-off's extraction can read top port paths up to 0.16 ns below the flow's, so the ECO stage
# repairs setup on the routed layout to 0.2 ns.
set eco_setup_margin 0.2
