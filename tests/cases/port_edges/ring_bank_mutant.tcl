if {[llength $argv] != 3} {
  puts stderr "usage: ring_bank_mutant.tcl SOURCES OUTPUT INSTANCE"
  exit 2
}
lassign $argv sources output instance

proc read_text {path} {
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}

proc write_text {path text} {
  set sink [open $path w]
  puts -nonewline $sink $text
  close $sink
}

proc replace {text pattern substitution what} {
  set count [regsub -all $pattern $text $substitution edited]
  if {$count != 1} {
    puts stderr "ring_bank_mutant.tcl: $count matches for $what"
    exit 1
  }
  return $edited
}

file delete -force $output
file mkdir $output
file copy $sources/rtl $output/rtl
set bank_file $output/rtl/ring_finder/ring_bank.sv
set top_file $output/rtl/ring_finder/ring_finder.sv

# MUTANT MODULE
# The reset term of the port 0 gate's enable reads rst_n instead of ~rst_n, as the mutant of the
# ring_bank.sv term at line 126 does, so the gate is shut during the core reset and open after it.
# The port 1 gate keeps its term. The copy is appended to the bank's file, so the file list of the
# release stays as it is.
set bank [read_text $bank_file]
set mutant [replace $bank {(?n)^module ring_bank \(} {module ring_bank_port0_mutant (} "the bank's module line"]
set mutant [replace $mutant {(clock_gate\s+u_port0_gate\s*\([^;]*\.enable\s*\([^();]*)~rst_n(\s*\))} {\1rst_n\2} \
  "the reset term of the u_port0_gate enable"]
write_text $bank_file "$bank\n$mutant"

# INSTANCE
set top [read_text $top_file]
write_text $top_file [replace $top "(?n)^(\\s*)ring_bank $instance \\(" "\\1ring_bank_port0_mutant $instance (" \
  "ring_bank $instance"]
puts "ring_bank_mutant.tcl: $instance gates port 0 with rst_n in place of ~rst_n in $output"
