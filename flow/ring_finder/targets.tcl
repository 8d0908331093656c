# ROUTING LAYERS
set target_top_layer met5
set target_bottom_layer met1

# PINS
# The last pattern that matches a port gives its edge.
set target_pin_sides {
  * south
  hit* west
  ring_* east
}

# KEEP-OUT
# A square of this share of the core width at its north-east corner, free of cells, macros and
# rows, under a placement blockage, and under routing blockages on the layers below met4.
set target_keepout_share 0.2
set target_keepout_layers {met1 met2 met3}

# MACROS
# Orientations from the south. Each pair of banks faces its dout1 edges into one read channel, and
# the ring-buffer banks face theirs into the drain channel, which the ring-stream pins are level with.
set target_bank_orientations {R0 MX R0 MX}
set target_ring_bank_orientations {R0 MX}
set target_macro_edge_gap 14.0            ;# or flush, or the strip under a placement blockage

# PARTITIONS
# Quadrant (the instance name's number), place in the cluster and orientation.
set target_partition_places {
  0 {north west MX}
  1 {north east R180}
  2 {south west R0}
  3 {south east MY}
}
set target_channel_max 40.0

# SCAN
set target_scan_cells {^sky130_fd_sc_hd__s(e)?df}
set target_scan_chains 4
set target_chain_length 1500
