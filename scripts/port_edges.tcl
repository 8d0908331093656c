if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: port_edges.tcl SIMULATION_LOG PORTS \[RESET_EDGES\]"
  exit 2
}
lassign $argv log expected_ports reset_edges
if {$reset_edges ne "" && ![string is digit -strict $reset_edges]} {
  puts stderr "port_edges.tcl: RESET_EDGES is $reset_edges, not a count"
  exit 2
}

proc finish {result text} {
  puts "RESULT $result $text"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# SIMULATION LOG
if {![file exists $log]} {
  finish FAIL "no simulation log $log"
}
set source [open $log]
set lines [split [string trimright [read $source]] "\n"]
close $source

set exit_code ""
set bench ""
set first_error ""
set ports {}
# With RESET_EDGES given, every port's line must also carry its reset edges and cut runs.
set counts {cycles (\d+) selected (\d+) runs (\d+) edges (\d+) open ([01]) unknown (\d+)}
if {$reset_edges ne ""} {
  append counts { resets (\d+) cut (\d+)}
}
foreach line $lines {
  if {[regexp "^PORT_EDGES (.*) $counts\$" $line -> path cycles selected runs edges open unknown resets cut]} {
    # ring_finder_tb.dut.u_bank0.u_macro.u_port1_edges, with the netlist's escaped names
    set path [string map {"\\" "" " " ""} $path]
    if {![regexp {\.dut\.(.+)\.u_port(\d)_edges$} $path -> macro port]} {
      finish FAIL "monitor outside the design: $path"
    }
    dict set ports "$macro $port" [list $cycles $selected $runs $edges $open $unknown $resets $cut]
  } elseif {[string match PORT_EDGES* $line]} {
    finish FAIL "line not understood: $line"
  } elseif {[regexp {^BENCH (PASS|FAIL)} $line -> result]} {
    set bench $result
  } elseif {[regexp {^exit (\d+)$} $line -> code]} {
    set exit_code $code
  } elseif {$first_error eq "" && [regexp -nocase {error|fatal} $line]} {
    set first_error [string trim $line]
  }
}

if {$exit_code eq ""} {
  finish FAIL "simulation log without an exit status"
}
if {$exit_code == 124} {
  finish FAIL "simulation time-out"
}
if {$bench ne "PASS"} {
  set reason [expr {$bench eq "" ? "no bench result" : "BENCH $bench"}]
  if {$first_error ne ""} {
    append reason ", first error: $first_error"
  }
  finish FAIL "the workload did not pass ($reason, exit $exit_code)"
}
if {$exit_code != 0} {
  finish FAIL "simulation exit $exit_code"
}
if {[dict size $ports] != $expected_ports} {
  finish FAIL "[dict size $ports] SRAM ports counted, $expected_ports expected"
}

# PORTS
# A port's clock runs at each cycle it is selected and once more after each run of selected cycles.
# Only the last run may lack its trailing edge, when the simulation ends inside it.
#
# With RESET_EDGES, the clock also runs at every edge with the wrapper's reset low, and each port
# must see RESET_EDGES of them. The monitor counts such an edge once, as a reset edge, whatever the
# chip select. The reset clears both select registers, so a run that it cuts gets no trailing edge
# of its own. The run's next edge is a reset edge, so each cut run takes one edge off the runs.
set failures {}
if {$reset_edges eq ""} {
  set format "%-22s %5s %8s %9s %6s %8s %9s  %s"
  puts [format $format macro port cycles selected runs edges expected result]
} else {
  set format "%-22s %5s %8s %9s %6s %7s %4s %8s %9s  %s"
  puts [format $format macro port cycles selected runs resets cut edges expected result]
}
foreach key [lsort -dictionary [dict keys $ports]] {
  lassign $key macro port
  lassign [dict get $ports $key] cycles selected runs edges open unknown resets cut
  set expected [expr {$selected + $runs - $open}]
  if {$reset_edges ne ""} {
    set expected [expr {$expected - $cut + $resets}]
  }
  set problem ""
  if {$unknown > 0} {
    set problem "$unknown unknown chip selects or clock edges"
  } elseif {$reset_edges ne "" && $resets != $reset_edges} {
    set problem "$resets reset edges, $reset_edges expected"
  } elseif {$cycles == 0 || $selected == 0 || $runs == 0 || $edges == 0} {
    set problem "a counter is zero"
  } elseif {$reset_edges ne "" && $edges == $expected - $resets} {
    set problem "the $resets reset edges missing ($edges clock edges, $expected expected)"
  } elseif {$edges != $expected} {
    set problem "$edges clock edges, $expected expected"
  }
  set result [expr {$problem eq "" ? "pass" : "FAIL $problem"}]
  if {$reset_edges eq ""} {
    puts [format $format $macro $port $cycles $selected $runs $edges $expected $result]
  } else {
    puts [format $format $macro $port $cycles $selected $runs $resets $cut $edges $expected $result]
  }
  if {$problem ne ""} {
    lappend failures "$macro port $port: $problem"
  }
  if {$open} {
    puts "NOTE $macro port $port: the simulation ends inside a selected run"
  }
}

if {[llength $failures]} {
  set more [expr {[llength $failures] > 1 ? " and [expr {[llength $failures] - 1}] more" : ""}]
  finish FAIL "[lindex $failures 0]$more"
}
if {$reset_edges eq ""} {
  finish PASS "[dict size $ports] SRAM ports clocked only in their selected cycles and one after each run ($cycles cycles)"
}
finish PASS "[dict size $ports] SRAM ports clocked only in their selected cycles, one after each run and at the\
  $reset_edges edges of the core reset ($cycles cycles)"
