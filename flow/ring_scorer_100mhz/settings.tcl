# The 100 MHz grade's partition: release 1.0's settings, with release 1.0's outline held, so that the
# pins, the abstract and the four placements at the top stay as they are while the floorplan
# utilization stays within 50% +- 3 points.
source [file join [file dirname [info script]] .. ring_scorer settings.tcl]
set die_size {423.2 837.76}
