set timing_mode mbist
set port_drivers 1
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]
source [file join $constraints interfaces.sdc]
