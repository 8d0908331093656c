# PORT CLOCK GATES
# Every SRAM clock pin must be driven by a clock gate of its own. The gate is fixed at the free site
# nearest the pin and kept, with the net it drives, from resizing and buffering, so the pin's clock
# leaves the gate within a few um.
set gate_count 0
set farthest_gate 0.0
foreach sram $srams {
  foreach pin_name $sram_clock_pin_names {
    set iterm [$sram findITerm $pin_name]
    set what [$sram getName]/$pin_name
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "floorplan: $what is not connected"
    }
    set drivers [lmap driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      $driver getInst
    }]
    set loads [lmap load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load
    }]
    set gate [lindex $drivers 0]
    if {[llength $drivers] != 1 || [llength $loads] != 1 \
        || ![string match $gate_cells [[$gate getMaster] getName]]} {
      error "floorplan: $what is not driven by a clock gate of its own"
    }
    set distance [fix_beside $gate $iterm $gate_reach]
    $gate setDoNotTouch 1
    $net setDoNotTouch 1
    set farthest_gate [expr {max($farthest_gate, $distance)}]
    incr gate_count
  }
}
puts [format "floorplan: %d SRAM clock gates fixed, each within %.1f um of its pin" $gate_count $farthest_gate]
