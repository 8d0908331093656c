if {[llength $argv] < 2} {
  puts stderr "usage: port_edges_reset.tcl OUTPUT SOURCE..."
  exit 2
}
set output [lindex $argv 0]
set sources [lrange $argv 1 end]

proc finish_fail {text} {
  puts "RESULT FAIL $text"
  exit 1
}

proc module_body {text name} {
  if {![regexp -indices "(?w)^\\s*module\\s+$name\\M" $text span]} {
    return ""
  }
  set start [lindex $span 1]
  set end [string first endmodule $text $start]
  if {$end < 0} {
    return ""
  }
  return [string range $text $start $end]
}

proc write_reset {output expression where} {
  set sink [open $output w]
  puts $sink "`define PORT_EDGES_RESET ($expression )"
  close $sink
  puts "port_edges_reset.tcl: the wrapper's reset is $expression ($where)"
  exit 0
}

# TOP MODULE
set top ""
set texts {}
foreach path $sources {
  if {![file exists $path]} {
    finish_fail "no source $path"
  }
  set source [open $path]
  set text [read $source]
  close $source
  dict set texts $path $text
  set body [module_body $text ring_finder]
  if {$body ne ""} {
    if {$top ne ""} {
      finish_fail "module ring_finder in both $top_path and $path"
    }
    set top $body
    set top_path $path
  }
}
if {$top eq ""} {
  finish_fail "no module ring_finder in [join $sources { }]"
}

# RTL
# The synchronizer is an instance of a module of the sources, whose one output is the core reset.
if {[regexp {(?w)^\s*(\w+)\s+u_core_reset\s*\(([^;]*)\);} $top -> module connections]} {
  set outputs {}
  dict for {path text} $texts {
    set body [module_body $text $module]
    if {$body ne ""} {
      foreach {-> name} [regexp -all -inline {output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)} $body] {
        lappend outputs $name
      }
    }
  }
  if {[llength $outputs] != 1} {
    finish_fail "[llength $outputs] outputs of $module, the module of u_core_reset, where one is expected"
  }
  set port [lindex $outputs 0]
  if {![regexp "\\.$port\\s*\\(\\s*(\\w+)\\s*\\)" $connections -> net]} {
    finish_fail "u_core_reset.$port is not connected to a net in $top_path"
  }
  write_reset $output "ring_finder_tb.dut.$net" "u_core_reset.$port in $top_path"
}

# NETLIST
# The synchronizer's flops keep their register names. The last stage is the one whose output feeds
# no other stage's data input. In test mode the synchronizer is bypassed by the rst_n pin, so the
# expression makes the same choice from the top's own ports.
set stages {}
foreach {-> cell instance pins} [regexp -all -inline {(\w+)\s+(\\u_core_reset\.\S+)\s+\(([^;]*)\);} $top] {
  if {![regexp {\.CLK\(} $pins] || ![regexp {\.Q\(\s*(\\\S+|[\w\[\]]+)\s*\)} $pins -> q]} {
    continue
  }
  set d ""
  regexp {\.D\(\s*(\\\S+|[\w\[\]]+)\s*\)} $pins -> d
  dict set stages $instance [list $d $q]
}
if {[dict size $stages] == 0} {
  finish_fail "no flop of the core reset synchronizer (u_core_reset) in $top_path"
}
set data_inputs {}
dict for {instance pins} $stages {
  lappend data_inputs [lindex $pins 0]
}
set last {}
dict for {instance pins} $stages {
  if {[lindex $pins 1] ni $data_inputs} {
    lappend last $instance
  }
}
if {[llength $last] != 1} {
  finish_fail "[llength $last] last stages of the core reset synchronizer in $top_path ([join $last { }]), one expected"
}
set instance [lindex $last 0]
set net [lindex [dict get $stages $instance] 1]
write_reset $output "ring_finder_tb.dut.test_mode ? ring_finder_tb.dut.rst_n : ring_finder_tb.dut.$net" \
  "the output of $instance in $top_path"
