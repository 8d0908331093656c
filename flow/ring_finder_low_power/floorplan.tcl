# Release 3.0 takes release 1.3's step.
source [file join [file dirname [info script]] .. ring_finder floorplan.tcl]
