# GATE CLOCK INPUTS
# Release 1.3 took each SRAM clock pin off its net while the tree was built and gave it a copy of the
# nearest register leaf driver afterwards. Here the gate's clock input takes that place, so the gate
# keeps driving the pin. Release 1.3's step after the trees then finds the input's clock by its net.
# A don't-touch cell can't be rewired, so each gate is released for the step and kept again after it.
set sram_clock_pins {}
set held_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach pin $sram_clock_pin_names {
    set net [[$inst findITerm $pin] getNet]
    set gate [[$net getFirstOutput] getInst]
    if {![string match $gate_cells [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/$pin is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    set clock_net [$gate_clock getNet]
    if {$clock_net eq "NULL"} {
      error "cts: [$gate getName]/CLK is not connected"
    }
    lappend sram_clock_pins [list $gate_clock [$clock_net getName]]
    lappend held_gates $gate
    $gate setDoNotTouch 0
    $gate_clock disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock gate inputs held back from the tree"
