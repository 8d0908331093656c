# Writes the design description of a patched copy of the sources. A file that the patch changed or
# added is named by its path in the copy, every other file by its released path.
if {[llength $argv] != 2} {
  error "usage: eco_design.tcl COPY OUTPUT"
}
lassign $argv copy output
set source [open $copy/design.json]
set lines [split [read $source] \n]
close $source

proc same_file {a b} {
  if {![file exists $a] || ![file exists $b]} {
    return 0
  }
  set fa [open $a rb]
  set fb [open $b rb]
  set same [expr {[read $fa] eq [read $fb]}]
  close $fa
  close $fb
  return $same
}

set patched {}
set written {}
foreach line $lines {
  foreach path [regexp -all -inline {"(?:rtl|tb)/[^"]+"} $line] {
    set path [string trim $path \"]
    if {![file exists $copy/$path]} {
      error "eco_design.tcl: $path is named but not in $copy"
    }
    if {![same_file $path $copy/$path]} {
      set line [string map [list "\"$path\"" "\"$copy/$path\""] $line]
      lappend patched $path
    }
  }
  lappend written $line
}
set target [open $output w]
puts -nonewline $target [join $written \n]
close $target
puts "eco_design.tcl: [llength $patched] files from the patched copy: [join $patched {, }]"
