set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set partitions {u_scorer0 u_scorer1 u_scorer2 u_scorer3}

# The SRAM late derate (2.1, or 2.25 in the 100 MHz grade) is the kit's own ratio of slow to typical
# cells, which the timer calls large. No other message is expected while the hand-off SDC is read.
set expected_warnings {STA-0469}

proc finish {status detail} {
  puts "RESULT $status sdc $::level $::mode $::corner: $detail"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Messages of a step, with the expected ones taken out
proc unexpected {messages} {
  set found {}
  foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\] (.*)$} $line -> kind id text] && $id ni $::expected_warnings} {
      lappend found "$id [string map {' {}} $text]"
    } elseif {[regexp {^(Error|Warning): (.*)$} $line -> kind text]} {
      lappend found $text
    }
  }
  return $found
}

# FINAL NETLIST
# At the top the partition's netlist is linked in, so the SDC is held to every register of both levels.
set inputs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(CHECK_MACRO_LEFS) {*}$::env(CHECK_LIBERTY) \
  {*}$::env(CHECK_NETLISTS) {*}$::env(CHECK_SPEF) $sdc]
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
if {[catch {link_design $level -hier} message]} {
  finish FAIL "not linked: $message"
}

# PARASITICS
# CHECK_SPEF holds the level's own file, then the partition's for each instance at the top.
lassign $::env(CHECK_SPEF) level_spef partition_spef
with_output_to_variable messages {
  read_spef $level_spef
  if {$partition_spef ne ""} {
    foreach partition $partitions {
      read_spef -path $partition $partition_spef
    }
  }
}
set found [unexpected $messages]
if {[llength $found]} {
  finish FAIL "parasitics do not match the netlist, [llength $found] messages, first: [lindex $found 0]"
}

# CONSTRAINTS
# Port budgets must be plain numbers, since chip integration has no reference register.
set source [open $sdc]
set number 0
while {[gets $source line] >= 0} {
  incr number
  if {[string first -reference_pin $line] >= 0} {
    finish FAIL "line $number names a reference pin"
  }
}
close $source

with_output_to_variable messages {
  read_sdc $sdc
}
puts -nonewline $messages
set found [unexpected $messages]
if {[llength $found]} {
  finish FAIL "[llength $found] constraints not matched or not read, first: [lindex $found 0]"
}

# COVERAGE
# check_setup lists every endpoint without a clocked check, and every input without an input delay.
# Such a pin passes only if a path bounded by set_max_delay ends or starts at it, as the resets do
# where test mode takes them past their synchronizers.
proc timed {name side} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    return 0
  }
  foreach path [find_timing_paths -$side $object -path_delay max] {
    if {[get_property $path slack] < 1e29} {
      return 1
    }
  }
  return 0
}

with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    -no_output_delay -no_input_delay
}
puts -nonewline $report
set bounded {}
set heading ""
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> heading]} {
    if {![regexp {^(unconstrained endpoints?|input ports? missing set_input_delay)$} $heading]} {
      finish FAIL "check_setup: [string range $line 9 end]"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $heading ne ""} {
    set side [expr {[string match input* $heading] ? "from" : "to"}]
    if {![timed $name $side]} {
      finish FAIL "check_setup: $name is on the list of $heading, and no timed path reaches it"
    }
    lappend bounded $name
  } elseif {[regexp {^(Warning|Error)} $line]} {
    finish FAIL "check_setup: $line"
  }
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup > 1e29 || $hold > 1e29} {
  finish FAIL "no timed path"
}
puts [format "handoff sdc: %s %s %s: setup %.3f ns, hold %.3f ns" $level $mode $corner $setup $hold]
set bounded_text [expr {[llength $bounded] ? " ([llength $bounded] by path delays alone)" : ""}]
finish PASS "all objects matched, all endpoints and registers timed$bounded_text"
