# Synthesis and placement leave test_mode and scan_en free, so that shift paths get hold repair.
set timing_mode flow
set port_drivers 1
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]
source [file join $constraints interfaces.sdc]
