read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# With the die as the picture's area, a pixel is a fixed fraction of a micron, so that cells can
# be marked on it afterwards.
set area {}
if {[info exists ::env(PICTURE_WHOLE_DIE)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]]
}

# A window round the cells that PICTURE_CELLS lists (first field of each line, # for comments),
# grown by PICTURE_MARGIN um and kept inside the die. The window is written to PICTURE_AREA_FILE,
# so that marks can be drawn on it afterwards.
if {[info exists ::env(PICTURE_CELLS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set source [open $::env(PICTURE_CELLS)]
  set boxes {}
  foreach line [split [read $source] \n] {
    set name [lindex [string trim $line] 0]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "picture: no instance $name in $::env(PICTURE_DEF)"
    }
    lappend boxes [$inst getBBox]
  }
  close $source
  if {[llength $boxes] == 0} {
    error "picture: no cell listed in $::env(PICTURE_CELLS)"
  }
  set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
  set die [$block getDieArea]
  set window [list \
    [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin)}]]
  set area [list -area [lmap value $window { expr {$value / double($dbu)} }]]
  set sink [open $::env(PICTURE_AREA_FILE) w]
  puts $sink [lindex $area 1]
  close $sink
}

save_image {*}$area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
