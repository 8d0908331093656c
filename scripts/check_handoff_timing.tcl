set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set figures $::env(CHECK_FIGURES)
set work $::env(CHECK_WORK)
set partitions {u_scorer0 u_scorer1 u_scorer2 u_scorer3}

# The view's slack may differ from flat timing by this much in any port group. Its tables are
# interpolated between the corner's slew and load points, which put every group within 0.007 ns of
# flat timing on the final layouts, while timing the view without its derates moved the output
# groups by 0.27 to 0.46 ns.
set tolerance 0.02

# Port groups, the first pattern list that matches a port gives its group. Clocks, and the test
# controls held by case analysis, have no paths of their own.
set port_groups {
  hit_in       {hit*_valid hit*_data*}
  hit_ready    {hit*_ready}
  ring_ready   {ring_ready}
  ring_out     {ring_valid ring_data*}
  reg_ring_in  {reg_ring_in_*}
  reg_ring_out {reg_ring_out_*}
  scan_in      {scan_in*}
  scan_out     {scan_out*}
  resets       {rst_n reg_ring_rst_n}
}
set pathless_ports {clk reg_ring_clk scan_en test_mode}

# The resets are bounded by set_max_delay -ignore_clock_latency. The view counts that bound from
# its clock pin while its arcs hold the clock tree, so its reset slack is larger by about the clock
# arrival, and the group is timed but not compared.
set uncompared_groups {resets}

# The SRAM late derate (2.1, or 2.25 in the 100 MHz grade) is the kit's own ratio of slow to typical
# cells, which the timer calls large. No other message is expected while the constraints are read.
set expected_warnings {STA-0469}

proc finish {status detail} {
  puts "RESULT $status $::side $::corner: $detail"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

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

proc require {files} {
  foreach file $files {
    if {![file exists $file]} {
      finish FAIL "missing $file"
    }
  }
}

# CONSTRAINTS
# The corner's hand-off SDC gives every port budget as a plain number, so both sides read the same
# file and a reference pin fails. The view reads only the commands on ports and clocks. It keeps the
# derates, because its clock-to-output arcs are written without them, while its setup and hold arcs
# already hold them and are not derated again.
set known_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
  set_load set_driving_cell set_input_transition set_case_analysis set_max_delay set_min_delay
  set_false_path set_multicycle_path set_max_transition set_max_capacitance set_max_fanout
  set_timing_derate set_disable_timing
}

proc sdc_commands {sdc} {
  set source [open $sdc]
  set lines [split [read $source] \n]
  close $source
  set commands {}
  set buffer ""
  foreach line $lines {
    if {$buffer eq "" && [regexp {^\s*(#|$)} $line]} continue
    append buffer $line \n
    if {[info complete $buffer]} {
      set command [string trim $buffer]
      regexp {^(\S+)} $command -> name
      if {$name ni $::known_commands} {
        finish FAIL "$sdc: command not read: [string range $command 0 79]"
      }
      if {[string first -reference_pin $command] >= 0} {
        finish FAIL "$sdc: port delay with a reference pin: [string range $command 0 79]"
      }
      lappend commands $command
      set buffer ""
    }
  }
  if {$buffer ne ""} {
    finish FAIL "$sdc ends inside a command"
  }
  return $commands
}

proc read_constraints {file} {
  with_output_to_variable messages {
    read_sdc $file
  }
  puts -nonewline $messages
  set found [unexpected $messages]
  if {[llength $found]} {
    finish FAIL "[llength $found] constraints not matched or not read, first: [lindex $found 0]"
  }
}

# SLACK PER PORT GROUP
proc group_of {name} {
  foreach {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# Worst slack of the paths that start at the inputs or end at the outputs, "none" without a path
proc worst_slack {ports direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst none
  foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < 1e29 && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  expr {$slack eq "none" ? "   none" : [format %7.3f $slack]}
}

# Worst setup and hold slack of each group, as {group {setup hold}}. Every group needs a setup
# path. The resets have no hold check.
proc group_slacks {} {
  set members [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $::pathless_ports} continue
    set group [group_of $name]
    if {$group eq ""} {
      finish FAIL "port $name is in no port group"
    }
    dict lappend members $group $port
  }
  set slacks [dict create]
  foreach {group patterns} $::port_groups {
    if {![dict exists $members $group]} {
      finish FAIL "no port in group $group"
    }
    set ports [dict get $members $group]
    set direction [get_property [lindex $ports 0] direction]
    set setup [worst_slack $ports $direction max]
    set hold [worst_slack $ports $direction min]
    if {$setup eq "none"} {
      finish FAIL "$group: no timed setup path at its ports"
    }
    dict set slacks $group [list $setup $hold]
    puts [format "handoff timing: %s %s %-12s %2d %-6s setup %s ns, hold %s ns" \
      $::side $::corner $group [llength $ports] $direction [slack_text $setup] [slack_text $hold]]
  }
  return $slacks
}

# FLAT TIMING
# Both levels' final netlists linked as one design, with the partition's parasitics on each copy.
if {$side eq "flat"} {
  set netlists $::env(CHECK_NETLISTS)
  lassign $::env(CHECK_SPEF) top_spef partition_spef
  require [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(CHECK_MACRO_LEFS) {*}$::env(CHECK_LIBERTY) \
    {*}$netlists $top_spef $partition_spef $sdc]
  foreach library $::env(CHECK_LIBERTY) {
    read_liberty $library
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(CHECK_MACRO_LEFS) {
    read_lef $lef
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {[catch {link_design ring_finder -hier} message]} {
    finish FAIL "not linked: $message"
  }
  with_output_to_variable messages {
    read_spef $top_spef
    foreach partition $partitions {
      read_spef -path $partition $partition_spef
    }
  }
  set found [unexpected $messages]
  if {[llength $found]} {
    finish FAIL "parasitics do not match the netlist, first: [lindex $found 0]"
  }

  # Commands known and port delays plain
  sdc_commands $sdc
  read_constraints $sdc

  set slacks [group_slacks]
  set sink [open $figures w]
  dict for {group values} $slacks {
    puts $sink "group $group $values"
  }
  close $sink
  finish PASS "[dict size $slacks] port groups timed flat"
}

# VIEW
# The top's LEF and Liberty view beside the kit's, instantiated once in a wrapper with the same ports.
set view_lef $::env(CHECK_LEF)
set view_liberty $::env(CHECK_VIEW_LIBERTY)
require [list $::env(TECH_LEF) $::env(SC_LEF) $::env(CHECK_LIBERTY) $view_lef $view_liberty $sdc $figures]
with_output_to_variable messages {
  read_liberty $::env(CHECK_LIBERTY)
  read_liberty $view_liberty
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $view_lef
}
set found [unexpected $messages]
if {[llength $found]} {
  finish FAIL "views not read: [lindex $found 0]"
}
set master [[ord::get_db] findMaster ring_finder]
if {$master eq "NULL"} {
  finish FAIL "$view_lef has no macro ring_finder"
}

# Ports and buses of the wrapper, from the LEF pins
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set index ""
  regexp {^(.+)\[([0-9]+)\]$} $name -> name index
  set direction [string tolower [$mterm getIoType]]
  if {$direction ni {input output}} {
    finish FAIL "pin [$mterm getName] has direction $direction"
  }
  dict set buses $name direction $direction
  if {$index ne ""} {
    set indices [expr {[dict exists $buses $name indices] ? [dict get $buses $name indices] : {}}]
    dict set buses $name indices [linsert $indices end $index]
  }
}
set declarations {}
set connections {}
dict for {name bus} $buses {
  set range ""
  if {[dict exists $bus indices]} {
    set indices [lsort -integer [dict get $bus indices]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend declarations "  [dict get $bus direction] $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper $work/wrapper_$corner.v
set sink [open $wrapper w]
puts $sink "module ring_finder_wrapper ([join [dict keys $buses] {, }]);"
puts $sink [join $declarations \n]
puts $sink "  ring_finder u_core (\n[join $connections ,\n]\n  );"
puts $sink "endmodule"
close $sink
read_verilog $wrapper
if {[catch {link_design ring_finder_wrapper} message]} {
  finish FAIL "wrapper not linked: $message"
}

# Every LEF pin needs a Liberty pin of the view.
if {[llength [get_lib_cells */ring_finder]] != 1} {
  finish FAIL "[llength [get_lib_cells */ring_finder]] Liberty cells named ring_finder"
}
foreach pin [get_pins u_core/*] {
  if {[get_property $pin lib_pin_name] eq ""} {
    finish FAIL "LEF pin [get_full_name $pin] has no Liberty pin"
  }
}

# Flat timing's figures, each group's setup and hold slack
set flat [dict create]
set source [open $figures]
foreach line [split [string trim [read $source]] \n] {
  set number {-?[0-9.]+(?:e-?[0-9]+)?}
  if {[regexp "^group (\\S+) ($number) ($number|none)$" $line -> group setup hold]} {
    dict set flat $group [list $setup $hold]
  } else {
    finish FAIL "$figures: line not read: $line"
  }
}
close $source

# The commands on ports and clocks alone
set view_commands {}
foreach command [sdc_commands $sdc] {
  if {[regexp {^current_design\s} $command] || [regexp {get_(cells|pins|nets|lib_cells)} $command]} continue
  lappend view_commands $command
}
set view_sdc $work/view_$corner.sdc
set sink [open $view_sdc w]
puts $sink [join $view_commands \n]
close $sink
read_constraints $view_sdc
set slacks [group_slacks]

# COMPARISON
set largest 0.0
set largest_at ""
set misses {}
dict for {group values} $slacks {
  if {![dict exists $flat $group]} {
    finish FAIL "$figures has no group $group"
  }
  if {$group in $uncompared_groups} continue
  foreach check {setup hold} view_slack $values flat_slack [dict get $flat $group] {
    if {$view_slack eq "none" || $flat_slack eq "none"} {
      if {$view_slack ne $flat_slack} {
        lappend misses "$group $check: view [string trim [slack_text $view_slack]], flat [string trim [slack_text $flat_slack]]"
      }
      continue
    }
    set difference [expr {$view_slack - $flat_slack}]
    puts [format "handoff timing: compare %s %-12s %-5s view %7.3f flat %7.3f difference %+.3f ns" \
      $corner $group $check $view_slack $flat_slack $difference]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_at "$group $check"
    }
    if {abs($difference) > $tolerance} {
      lappend misses [format "%s %s %+.3f ns" $group $check $difference]
    }
  }
}
if {[llength $misses]} {
  finish FAIL [format "view and flat timing differ by more than %.3f ns: %s" $tolerance [join $misses {, }]]
}
finish PASS [format "view within %.3f ns of flat timing in %d port groups, largest %+.3f ns (%s), %s not compared" \
  $tolerance [expr {[dict size $slacks] - [llength $uncompared_groups]}] $largest $largest_at [join $uncompared_groups {, }]]
