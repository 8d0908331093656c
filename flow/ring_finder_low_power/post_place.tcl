# SPARE CELLS
# Release 1.2's clusters, placed before the clock trees as in the 100 MHz grade.
source [file join [file dirname [info script]] .. ring_scorer_100mhz post_place.tcl]
