if {[llength $argv] != 2} {
  puts stderr "usage: scan_enable_port.tcl MODULE_FILE OUTPUT"
  exit 2
}
lassign $argv module_file output

set source [open $module_file]
set text [read $source]
close $source

if {[regexp {\mscan_en\M} $text]} {
  puts stderr "scan_enable_port.tcl: $module_file already names scan_en"
  exit 1
}

# An unused scan_en input goes after soft_reset, where release 3.0 adds it, so that both releases
# of the module have the same ports.
set pattern {^(\s*input\s+logic\s+)soft_reset,$}
set count [regsub -all -line $pattern $text "&\n\\1scan_en," edited]
if {$count != 1} {
  puts stderr "scan_enable_port.tcl: $count soft_reset input lines in $module_file"
  exit 1
}

set sink [open $output w]
puts -nonewline $sink $edited
close $sink
