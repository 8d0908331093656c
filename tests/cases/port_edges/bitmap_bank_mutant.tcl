if {[llength $argv] != 3} {
  puts stderr "usage: bitmap_bank_mutant.tcl SOURCES OUTPUT INSTANCE"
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
  set count [regsub -all -line $pattern $text $substitution edited]
  if {$count != 1} {
    puts stderr "bitmap_bank_mutant.tcl: $count matches for $what"
    exit 1
  }
  return $edited
}

file delete -force $output
file mkdir $output
file copy $sources/rtl $output/rtl
set bank_file $output/rtl/ring_finder/bitmap_bank.sv
set top_file $output/rtl/ring_finder/ring_finder.sv

# MUTANT MODULE
# Every reader of port1_select_qq sees the complement of its register, as the mutant of the
# bitmap_bank.sv register at line 117 does. The copy is appended to the bank's file, so the file
# list of the release stays as it is.
set bank [read_text $bank_file]
set mutant [replace $bank {^module bitmap_bank \(} {module bitmap_bank_port1_mutant (} "the bank's module line"]
set mutant [replace $mutant {^(\s*)logic port1_select_qq;$} \
  "\\1logic port1_select_qq;\n\\1logic port1_select_register;\n\n\\1assign port1_select_qq = ~port1_select_register;" \
  "the port1_select_qq declaration"]
set count [regsub -all -line {^(\s*)port1_select_qq <= } $mutant {\1port1_select_register <= } mutant]
if {$count != 2} {
  puts stderr "bitmap_bank_mutant.tcl: $count assignments of port1_select_qq, 2 expected"
  exit 1
}
write_text $bank_file "$bank\n$mutant"

# INSTANCE
set top [read_text $top_file]
write_text $top_file [replace $top "^(\\s*)bitmap_bank $instance \\(" "\\1bitmap_bank_port1_mutant $instance (" \
  "bitmap_bank $instance"]
puts "bitmap_bank_mutant.tcl: $instance reads port1_select_qq inverted in $output"
