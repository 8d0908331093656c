# FLOORPLAN
set target_utilization 0.50
set utilization_tolerance 0.03
set target_top_layer met4
set target_bottom_layer met1

# PINS
# Each entry names ports by pattern and the edges they may sit on.
set target_pin_sides {* {east}}

# SCAN
set target_scan_cells {^sky130_fd_sc_hd__s(e)?df}
set target_scan_chains 3
set target_chain_length 1500
