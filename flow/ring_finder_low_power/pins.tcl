# PINS
# Release 1.3's pins, from the 100 MHz grade's table of release 1.3's final DEF.
source [file join [file dirname [info script]] .. ring_finder_100mhz pins.tcl]
