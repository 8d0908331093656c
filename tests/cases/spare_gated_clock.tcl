# The first spare flop's CLK is moved onto the leaf net of a register behind the first clock gate.
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CASE_DESIGN)
set block [ord::get_db_block]

proc fail {message} {
  puts stderr "spare_gated_clock: $message"
  exit 1
}

# SPARE FLOP
set spares [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match spare_*_flop* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $spares]} {
  fail "no spare flop in $::env(CASE_DESIGN)"
}
set spare [$block findInst [lindex $spares 0]]

# GATED LEAF
# The gate's output is followed through buffers and inverters to the first net with a register on it.
set gates [lsort -dictionary [lmap inst [$block getInsts] {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {[llength $cell] && [get_property $cell is_clock_gate] ? [$inst getName] : [continue]}
}]]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[$block findInst [get_full_name $cell]] getName] 1
}
set leaf NULL
foreach gate $gates {
  set pending [list [[[$block findInst $gate] findITerm GCLK] getNet]]
  while {[llength $pending] && $leaf eq "NULL"} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {![llength $cell]} continue
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $registers [$inst getName]]} {
        set leaf $net
        break
      }
    }
  }
  if {$leaf ne "NULL"} break
}
if {$leaf eq "NULL"} {
  fail "no register behind a clock gate in $::env(CASE_DESIGN)"
}

# MOVE
set clock_pin [$spare findITerm CLK]
set released [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect $leaf
puts "spare_gated_clock: [$spare getName]/CLK moved from [expr {$released eq "NULL" ? "no net" : [$released getName]}]\
  to [$leaf getName], behind [string map {\\ {}} $gate]"
write_db $::env(CASE_OUTPUT)
