# Writes the signal pins of a DEF as a table: name, layer and the pin's rectangle in database units.
if {[llength $argv] != 2} {
  error "usage: pin_table.tcl DEF TABLE"
}
lassign $argv def_file table_file
set source [open $def_file]
set text [read $source]
close $source

regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins]} {
  error "pin_table.tcl: $def_file has no PINS section"
}

set rows {}
set entries [lrange [split [string map [list "\n    - " \x01] $pins] \x01] 1 end]
foreach entry $entries {
  if {![string match "*USE SIGNAL*" $entry]} continue
  set pattern {^(\S+) .*LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ (?:PLACED|FIXED) \( ([0-9]+) ([0-9]+) \) N ;}
  if {![regexp $pattern [string map {\n " "} $entry] -> name layer x0 y0 x1 y1 x y]} {
    error "pin_table.tcl: can't read pin entry: [string range [string trim $entry] 0 80]"
  }
  lappend rows [format "%s %s %d %d %d %d" $name $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}
if {![llength $rows]} {
  error "pin_table.tcl: no signal pin in $def_file"
}
set sink [open $table_file w]
puts $sink "# Signal pins of release 1.3's top, written by scripts/pin_table.tcl from its final DEF."
puts $sink "# name layer x0 y0 x1 y1 (database units, $units a micron)"
puts $sink [join $rows \n]
close $sink
puts "pin_table.tcl: [llength $rows] signal pins"
