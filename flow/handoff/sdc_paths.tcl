if {[llength $argv] == 0} {
  puts stderr "usage: sdc_paths.tcl SDC..."
  exit 2
}

# A written SDC stands alone only if it names no file. Any absolute path, and any path into the
# build folder, fails.
set findings {}
foreach sdc $argv {
  if {![file exists $sdc]} {
    lappend findings "$sdc is missing"
    continue
  }
  set source [open $sdc]
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    if {[regexp {(?:^|[\s\{\"'\[=])(/[\w.][^\s\}\"'\];]*|build/[^\s\}\"'\];]*)} $line -> path]} {
      lappend findings "$sdc line $number names $path"
    }
  }
  close $source
}

if {[llength $findings]} {
  foreach finding $findings {
    puts "handoff sdc: $finding"
  }
  set more [expr {[llength $findings] > 1 ? " and [expr {[llength $findings] - 1}] more" : ""}]
  puts "RESULT FAIL [lindex $findings 0]$more"
  exit 1
}
puts "RESULT PASS [llength $argv] SDC files name no path"
