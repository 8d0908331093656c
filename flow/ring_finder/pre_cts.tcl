# SRAM CLOCK PINS
# The tree builder takes an SRAM clock pin for a macro sink and may clock it well ahead of the
# registers around it, at the cost of hold into the SRAM. The pins leave their nets while the tree is
# built and join the register tree afterwards.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach pin $sram_clock_pin_names {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/$pin is not connected"
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held back from the tree"
