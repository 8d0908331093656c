# Release 3.0's partition: release 1.0's settings and outline, so that the pins, the abstract and the
# four placements at the top stay as they are.
source [file join [file dirname [info script]] .. ring_scorer settings.tcl]
set die_size {423.2 837.76}
