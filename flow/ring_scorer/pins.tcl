# Signal pins sit on the east edge, which faces the vertical cluster channel in every placement (R0, MY,
# MX, R180). Only met5 crosses the partitions at the top, and it runs east to west, so the pins are
# spread over the whole edge and each net leaves the channel at its own height. The list runs from
# the north-east corner, at the cluster centre, southward.
set edge_ports {
  clk rst_n reg_ring_clk reg_ring_rst_n hold quadrant* row_valid row_start row_preload row_event* row_index*
  row_data* center_valid center_event* center_index* center_score* center_radius* center_peak
  reg_ring_in_valid reg_ring_in_data* reg_ring_out_valid reg_ring_out_data*
  test_mode scan_en scan_in* scan_out*
}
set edge_layer met3

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set layer [$tech findLayer $edge_layer]
set tracks [$block findTrackGrid $layer]
set pin_width [ord::dbu_to_microns [$layer getWidth]]

set ports {}
foreach pattern $edge_ports {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  lappend ports {*}[lsort -dictionary $names]
}

# Tracks clear of both corners, from the north-east corner down, every step-th one
set positions {}
foreach y [lsort -real -decreasing [lmap y [$tracks getGridY] { ord::dbu_to_microns $y }]] {
  if {$y > $die_height - $pin_edge_clearance || $y < $pin_edge_clearance} continue
  lappend positions $y
}
set step [expr {max($pin_track_step, [llength $positions] / [llength $ports])}]
set slots {}
for {set index 0} {$index < [llength $positions]} {incr index $step} {
  lappend slots [lindex $positions $index]
}
if {[llength $ports] > [llength $slots]} {
  error "pins: [llength $ports] ports for [llength $slots] slots on the east edge"
}

foreach port $ports position [lrange $slots 0 [llength $ports]-1] {
  place_pin -pin_name $port -layer $edge_layer -pin_size [list $pin_length $pin_width] \
    -location [list [expr {$die_width - $pin_length / 2}] $position]
}
puts [format "pins: %d on the east edge, every %d tracks, down to %.1f um from the corner" \
  [llength $ports] $step [expr {$die_height - [lindex $slots [llength $ports]-1]}]]

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced {, }]"
}
