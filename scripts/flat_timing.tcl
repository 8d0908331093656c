set mode $::env(SIGNOFF_MODE)
set corner $::env(CHECK_CORNER)
set partitions {u_scorer0 u_scorer1 u_scorer2 u_scorer3}

proc finish {status detail} {
  puts "RESULT $status $::mode $::corner: $detail"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# NETLISTS
# The partition's netlist is linked as a module of the top, not as a macro, so its paths are timed
# cell by cell together with the top's.
set inputs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(CHECK_MACRO_LEFS) {*}$::env(CHECK_LIBERTY) \
  {*}$::env(CHECK_NETLISTS) $::env(CHECK_SDC)]
foreach file $inputs {
  if {![file exists $file]} {
    finish FAIL "missing $file"
  }
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(CHECK_MACRO_LEFS) {
  read_lef $lef
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
if {[catch {link_design ring_finder -hier} message]} {
  finish FAIL "not linked: $message"
}
set block [ord::get_db_block]

# CONNECTIONS
# An open partition pin leaves a net without a driver on one side of the boundary, which the timer
# would pass over as an untimed input.
# Linking gives each copy a module of its own, named after the partition and the instance.
set linked [lmap module_inst [$block getModInsts] {
  if {![string match ring_scorer* [[$module_inst getMaster] getName]]} continue
  $module_inst getName
}]
foreach partition $partitions {
  if {$partition ni $linked} {
    finish FAIL "$partition is not linked as a module of ring_scorer"
  }
}
# Antenna diodes have an input pin that nothing drives, and the spare ones are left open.
set open_pins {}
set open_diodes 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]} {
    incr open_diodes [llength [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" ? 1 : [continue]} }]]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set undriven {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set drivers [llength [lmap bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set bterm
  }]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers == 0} {
    lappend undriven [$net getName]
  }
}
if {[llength $open_pins]} {
  finish FAIL "[llength $open_pins] unconnected input pins, first [lindex $open_pins 0]"
}
if {$open_diodes > 0} {
  puts "NOTE $open_diodes antenna diode pins are open"
}
if {[llength $undriven]} {
  finish FAIL "[llength $undriven] nets without a driver, first [lindex $undriven 0]"
}

# PARASITICS AND CONSTRAINTS
# A routed stage has its clock trees. The constraints then propagate the clocks and take the port
# budgets from the mean arrival at the registers, so the parasitics are read first.
# Routed stages have one SPEF per corner, named with @CORNER@ in its path.
set top_spef [string map [list @CORNER@ $corner] $::env(CHECK_SPEF_TOP)]
set partition_spef [string map [list @CORNER@ $corner] $::env(CHECK_SPEF_PARTITION)]
if {($top_spef eq "") != ($partition_spef eq "")} {
  finish FAIL "parasitics for one level only ($top_spef$partition_spef)"
}
if {$top_spef ne ""} {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
  set ::clock_tree_built 1
  set parasitics "SPEF of both levels, propagated clocks"
} else {
  set ::clock_tree_built 0
  set parasitics "no parasitics"
  puts "NOTE no parasitics, placed netlists"
}
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set periods [lmap clock [all_clocks] { format "%s %.1f ns" [get_name $clock] [get_property $clock period] }]
puts "flat-timing: $mode $corner: [join $periods {, }] from $::env(CHECK_SDC)"

# SLACK
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup > 1e29 || $hold > 1e29} {
  finish FAIL "no timed path"
}
puts "flat-timing: $mode $corner: setup WNS [format %.3f $setup] ns, hold WNS [format %.3f $hold] ns"

# WORST PATHS
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -format full_clock_expanded

# PATHS ACROSS THE BOUNDARY
# Outside scan shift the scan outputs carry only the last flop of each chain, so the scan pins are
# left out there and the crossings shown are the functional ones.
set boundary {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {$mode ne "scan_shift" && [string match {scan_*} [get_property $pin lib_pin_name]]} continue
    lappend boundary $pin
  }
}
report_checks -path_delay max -through $boundary -format end -group_path_count 3
report_checks -path_delay min -through $boundary -format end -group_path_count 3
report_checks -path_delay max -through $boundary -format full_clock_expanded
report_checks -path_delay min -through $boundary -format full_clock_expanded

proc worst_crossing {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -through $::boundary] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return none
  }
  return "[format %.3f [get_property $worst slack]] ns from [get_full_name [get_property $worst startpoint]]\
    to [get_full_name [get_property $worst endpoint]]"
}
set crossing_setup [worst_crossing max]
set crossing_hold [worst_crossing min]
puts "flat-timing: $mode $corner: worst crossing setup $crossing_setup"
puts "flat-timing: $mode $corner: worst crossing hold $crossing_hold"

# CLOCK TREES
# Insertion delay at the rising-edge registers of each clock, late arrivals with the corner's derates,
# for the top's own registers and the partitions' apart. The top's tree is balanced against the
# latency that the partition's views give, so only this flat run shows how the two meet.
set unclocked {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create top {} partitions {}]
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set side [expr {[lsearch -exact $partitions [lindex [split [get_full_name $pin] /] 0]] >= 0 ? "partitions" : "top"}]
    dict lappend arrivals $side $arrival
  }
  set all [concat [dict get $arrivals top] [dict get $arrivals partitions]]
  if {![llength $all]} {
    finish FAIL "clock $name reaches no register"
  }
  foreach side {top partitions} {
    set times [dict get $arrivals $side]
    if {![llength $times]} continue
    puts [format "flat-timing: %s %s: clock %s at %d %s registers, insertion %.3f to %.3f ns, mean %.3f ns" \
      $mode $corner $name [llength $times] $side [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  puts [format "flat-timing: %s %s: clock %s spread %.3f ns over %d registers" $mode $corner $name \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [llength $all]]
}
if {[llength $unclocked]} {
  finish FAIL "[llength $unclocked] register clock pins without a clock arrival, first [lindex $unclocked 0]"
}

# RING OUTPUT CLEAR
# Where a flop of its own clears the ring output register, the path from it through the clear pins
# to reg_ring_out_* is timed with the timer's clear arcs, which it leaves out by default. Test
# modes take the reset round that flop.
set clear_summary ""
set release [get_cells -quiet ring_out_release*]
if {[llength $release] && $mode in {func mbist}} {
  set ::sta_preset_clear_arcs_enabled 1
  set clear_pins [get_pins -quiet -of_objects [get_cells reg_ring_out_*] -filter "direction == input && lib_pin_name == RESET_B"]
  set clear_slack [dict create]
  foreach delay {max min} {
    set ports {}
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -from $release -through $clear_pins \
      -to [get_ports reg_ring_out_*] -group_path_count 100 -endpoint_path_count 1] {
      lappend ports [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set ports [lsort -unique $ports]
    puts "flat-timing: $mode $corner: ring output clear, [llength $ports] outputs timed, worst $delay slack $worst ns"
    if {[llength $ports] != 33} {
      finish FAIL "ring output clear reaches [llength $ports] of 33 ring outputs ($delay)"
    }
    dict set clear_slack $delay $worst
  }
  set ::sta_preset_clear_arcs_enabled 0
  if {$corner eq "ss" && [dict get $clear_slack max] < 0} {
    finish FAIL "ring output clear setup [format %.3f [dict get $clear_slack max]] ns"
  }
  if {[dict get $clear_slack min] < 0} {
    finish FAIL "ring output clear hold [format %.3f [dict get $clear_slack min]] ns"
  }
  set clear_summary [format ", ring output clear setup %.3f ns, hold %.3f ns" [dict get $clear_slack max] [dict get $clear_slack min]]
} elseif {[llength $release]} {
  puts "NOTE $mode: the ring output register is cleared from the reset pin in test mode"
} else {
  puts "NOTE no flop of its own clears the ring output register in this netlist"
}

# Setup is judged at the slow corner only, hold at both.
set summary "setup [format %.3f $setup] ns, hold [format %.3f $hold] ns$clear_summary"
if {$corner eq "ss" && $setup < 0} {
  finish FAIL "setup WNS [format %.3f $setup] ns"
}
if {$hold < 0} {
  finish FAIL "hold WNS [format %.3f $hold] ns"
}
finish PASS $summary
