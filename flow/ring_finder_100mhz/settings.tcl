# The 100 MHz grade's top: release 1.3's settings, die, macro places and cluster. Its partition views
# come from the grade's partition (PARTITION_VIEWS, set by the level's make settings).
source [file join [file dirname [info script]] .. ring_finder settings.tcl]
