# PINS
# The grade is a drop-in for release 1.3, so every signal pin takes exactly the rectangle that
# release 1.3 has, from the table that scripts/pin_table.tcl wrote from release 1.3's final DEF.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set table [open [file join [file dirname [info script]] pins.txt]]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: release 1.3's pin $name is no port of the grade"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
}
close $table

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced {, }]"
}
