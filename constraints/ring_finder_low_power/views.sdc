set timing_mode func
# Timing views are written without port drivers, since a view would count the driver's delay into
# every arc.
set port_drivers 0
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]
source [file join $constraints interfaces.sdc]
