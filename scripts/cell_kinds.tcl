proc fail {message} {
  puts "cell-kinds: FAIL $message"
  exit 1
}

# INPUTS
foreach file [list $::env(CHECK_DESIGN) $::env(CHECK_NETLIST) {*}$::env(CHECK_LIBERTY)] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

# SYNTHESIZED NAMES
# An escaped netlist name is held in the database without its backslash and with its brackets
# escaped, so the names are turned into that form before they are compared.
set synthesized [dict create]
set source [open $::env(CHECK_NETLIST)]
while {[gets $source line] >= 0} {
  if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]} continue
  regsub {^\\} $name {} name
  dict set synthesized [string map {[ \\[ ] \\]} $name] $master
}
close $source
if {![dict size $synthesized]} {
  fail "no cell instance read from $::env(CHECK_NETLIST)"
}

# ADDRESS DRIVERS
# The floorplan fixes every stage from an SRAM address pin back to its register and marks each one
# do-not-touch, which is how the stages are told from the repair's buffers on the same nets.
set address_drivers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^addr[0-9]*\[} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set drivers [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]} }]
      if {[llength $drivers] != 1} break
      set driver [lindex $drivers 0]
      set cell [get_lib_cells -quiet */[[$driver getMaster] getName]]
      if {![$driver isDoNotTouch] || ![llength $cell]} break
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} break
      dict set address_drivers [$driver getName] 1
      set net "NULL"
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
        }
      }
    }
  }
}

# REGISTERS
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[$block findInst [get_full_name $cell]] getName] 1
}

# KINDS
set kinds {logic flops clock_gates address_drivers clock_tree repair repair_logic lockup_latches ties
  antenna_diodes taps decap fill macros}
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
set found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set type [$master getType]
  set from_synthesis [dict exists $synthesized $name]
  incr found $from_synthesis
  set cell [get_lib_cells -quiet */[$master getName]]
  set inputs 0
  set outputs 0
  set clock_input 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
      incr clock_input [expr {[$mterm getSigType] eq "CLOCK"}]
    } else {
      incr outputs
    }
  }

  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind antenna_diodes
  } elseif {$inputs + $outputs == 0} {
    set kind decap
  } elseif {$inputs == 0} {
    set kind ties
  } elseif {![llength $cell]} {
    fail "no Liberty cell for [$master getName] ($name)"
  } elseif {[dict exists $address_drivers $name]} {
    set kind address_drivers
  } elseif {[dict exists $registers $name]} {
    set kind [expr {$from_synthesis ? "flops" : "lockup_latches"}]
  } elseif {$clock_input && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    set kind clock_gates
  } elseif {$from_synthesis} {
    set kind logic
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    # A buffer of the flow that drives a clock net belongs to a clock tree.
    set kind repair
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
        set kind clock_tree
      }
    }
  } else {
    # Timing repair maps some logic afresh, in place of synthesized gates that it removes.
    set kind repair_logic
  }
  dict incr counts $kind
}

# REPORT
# The placed count leaves out taps, decap and fill cells and the macros, as the sign-off
# command's placed_cells figure does.
set placed 0
foreach kind $kinds {
  puts [format "cell-kinds: %-16s %7d" $kind [dict get $counts $kind]]
  if {$kind ni {taps decap fill macros}} {
    incr placed [dict get $counts $kind]
  }
}
puts [format "cell-kinds: %-16s %7d" placed $placed]
puts [format "cell-kinds: %d of the %d synthesized cells of %s are in %s" $found [dict size $synthesized] \
  $::env(CHECK_NETLIST) $::env(CHECK_DESIGN)]
# Repair removes a few percent of the synthesized cells. Far fewer found means another run's netlist.
if {$found < 0.9 * [dict size $synthesized]} {
  fail "the netlist is not the database's synthesis"
}
