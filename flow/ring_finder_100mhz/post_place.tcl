# The 100 MHz grade's top takes the partition's step.
source [file join [file dirname [info script]] .. ring_scorer_100mhz post_place.tcl]
