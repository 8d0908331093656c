# Release 3.0 takes release 1.0's step.
source [file join [file dirname [info script]] .. ring_scorer targets.tcl]
