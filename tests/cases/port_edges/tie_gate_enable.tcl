if {[llength $argv] != 3} {
  puts stderr "usage: tie_gate_enable.tcl NETLIST OUTPUT INSTANCE"
  exit 2
}
lassign $argv netlist output instance

set source [open $netlist]
set text [read $source]
close $source

# The gate's enable is tied high, so its port is clocked on every cycle and the function is unchanged.
set name [string map {\\ {} . \\. \[ \\\[ \] \\\]} $instance]
set pattern "(sky130_fd_sc_hd__sdlclkp_\[0-9\]+\\s+\\\\?${name}\\s+\\(\[^;\]*?\\.GATE\\()(\[^)\]*)(\\))"
set count [regsub -all $pattern $text "\\11'b1\\3" edited]
if {$count != 1} {
  puts stderr "tie_gate_enable.tcl: $count clock gates named $instance in $netlist"
  exit 1
}

set sink [open $output w]
puts -nonewline $sink $edited
close $sink
puts "tie_gate_enable.tcl: $instance enable tied high in $output"
