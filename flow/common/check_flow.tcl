source $::env(FLOW_DIR)/common/stage.tcl
set stage $::env(CHECK_STAGE)
open_stage $results/$stage.odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
foreach line [split $sdc_messages \n] {
  if {[regexp {^\[(WARNING|ERROR) } $line]} {
    lappend failures "constraints: $line"
  }
}
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts -nonewline $setup_report
foreach line [split $setup_report \n] {
  if {[regexp {^Warning} $line]} {
    lappend failures "check_setup: $line"
  }
}

# MACROS
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: not fixed ([$macro getPlacementStatus])"
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name: orientation [$macro getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name: outside the die"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name: off the manufacturing grid"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [lsearch $macros $first]+1 end] {
    set b [$second getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      lappend failures "macro [$first getName]: overlaps [$second getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net grid is not connected: $message"
  }
}

set report [open $results/reports/${stage}_checks.txt w]
puts $report "[llength $macros] macros, [llength [$block getInsts]] instances"
foreach failure $failures {
  puts $report $failure
}
close $report
if {[llength $failures]} {
  puts [join $failures \n]
  error "flow checks: [llength $failures] failures in $stage"
}
puts "flow checks: $stage passes"
