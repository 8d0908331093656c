# BIST runs while the controller's bist_active register is set, which a register-ring write does.
# A register can't be held by case analysis, so this mode times the functional constraints with
# both legs of every BIST mux live, as func does.
set timing_mode mbist
set port_drivers 1
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]
source [file join $constraints interfaces.sdc]
