# A copy of a LEF with the shape of pin hit0_data[0] moved 3.4 um north along the west edge.
if {[llength $argv] != 2} {
  puts stderr "usage: lef_moved_pin.tcl LEF OUTPUT"
  exit 2
}
lassign $argv lef output
set pin {hit0_data[0]}
set shift 3.4

set source [open $lef]
set lines [split [read $source] \n]
close $source
set inside 0
set moved 0
set result {}
foreach line $lines {
  if {[string trim $line] eq "PIN $pin"} {
    set inside 1
  } elseif {[string trim $line] eq "END $pin"} {
    set inside 0
  } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
    set line [format "%s%s %.3f %s %.3f%s" $head $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}] $tail]
    incr moved
  }
  lappend result $line
}
if {$moved == 0} {
  puts stderr "lef_moved_pin: no shape of pin $pin in $lef"
  exit 1
}
set sink [open $output w]
puts -nonewline $sink [join $result \n]
close $sink
puts "lef_moved_pin: $moved shapes of $pin moved $shift um north in $output"
