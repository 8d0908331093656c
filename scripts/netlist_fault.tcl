proc usage {} {
  puts stderr "usage: netlist_fault.tcl cut-scan NETLIST OUTPUT FLOP_NUMBER"
  puts stderr "       netlist_fault.tcl open-pin NETLIST OUTPUT INSTANCE PIN"
  exit 2
}

proc fault_failed {message} {
  puts stderr "netlist_fault.tcl: $message"
  exit 1
}

if {[llength $argv] < 4} usage
lassign $argv fault netlist output
set source [open $netlist]
set text [read $source]
close $source

switch -- $fault {
  cut-scan {
    # The chosen scan flop takes its own output as scan input, so its chain is cut there and
    # every flop behind the cut keeps its value while shifting.
    if {[llength $argv] != 4} usage
    set number [lindex $argv 3]
    set flops [regexp -all -inline -indices {sky130_fd_sc_hd__sdf[a-z]+_[0-9]+ +(\\\S+|\S+) +\([^;]*\);} $text]
    if {[llength $flops] / 2 <= $number} {
      fault_failed "$netlist has fewer than [expr {$number + 1}] scan flops"
    }
    lassign [lindex $flops [expr {2 * $number}]] first last
    set name [string range $text {*}[lindex $flops [expr {2 * $number + 1}]]]
    set instance [string range $text $first $last]
    if {![regexp {\.Q\(([^()]+)\)} $instance -> q_net] || ![regexp {\.SCD\([^()]+\)} $instance scan_pin]} {
      fault_failed "no Q or SCD connection on $name"
    }
    set changed [string map [list $scan_pin ".SCD($q_net)"] $instance]
    set message "$name now shifts its own output"
  }
  open-pin {
    if {[llength $argv] != 5} usage
    lassign [lrange $argv 3 4] instance_name pin
    if {![regexp -indices "\[A-Za-z_\]\[A-Za-z0-9_\]* +[string map {\\ \\\\} $instance_name] +\\(\[^;\]*\\);" $text range]} {
      fault_failed "no instance $instance_name in $netlist"
    }
    lassign $range first last
    set instance [string range $text $first $last]
    set pattern "\\.[string map {[ \\[ ] \\]} $pin]\\((\\{\[^{}\]*\\}|\[^()\]*)\\)"
    if {![regexp $pattern $instance connection]} {
      fault_failed "no connection of pin $pin on $instance_name"
    }
    set changed [string map [list $connection ".$pin\()"] $instance]
    set message "pin $pin of $instance_name left open"
  }
  default usage
}

set text [string replace $text $first $last $changed]
file mkdir [file dirname $output]
set sink [open $output w]
puts -nonewline $sink $text
close $sink
puts "netlist_fault.tcl: $message"
