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
save_image {*}$area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
