# Signal pins sit on the north and east edges within pin_corner_span of the north-east corner, which
# faces the cluster centre in every placement (R0, MY, MX, R180). Each list runs from the corner outward.
set edge_pins {
  north {
    center_valid center_event* center_index* center_score* center_radius* center_peak
    reg_ring_clk reg_ring_rst_n reg_ring_in_valid reg_ring_in_data* reg_ring_out_valid reg_ring_out_data*
  }
  east {
    clk rst_n hold quadrant* row_valid row_start row_preload row_event* row_index* row_data*
    test_mode scan_en scan_in* scan_out*
  }
}
set edge_layers {north met2 east met3}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

foreach {edge patterns} $edge_pins {
  set layer [$tech findLayer [dict get $edge_layers $edge]]
  set tracks [$block findTrackGrid $layer]
  set pin_width [ord::dbu_to_microns [$layer getWidth]]

  # Free tracks from the corner outward, every pin_track_step-th one
  if {$edge eq "north"} {
    set positions [lsort -real -decreasing [lmap x [$tracks getGridX] { ord::dbu_to_microns $x }]]
    set corner $die_width
  } else {
    set positions [lsort -real -decreasing [lmap y [$tracks getGridY] { ord::dbu_to_microns $y }]]
    set corner $die_height
  }
  set slots {}
  set index 0
  foreach position $positions {
    set distance [expr {$corner - $position}]
    if {$distance < $pin_corner_clearance} continue
    if {$distance > $pin_corner_span} break
    if {$index % $pin_track_step == 0} {
      lappend slots $position
    }
    incr index
  }

  set ports {}
  foreach pattern $patterns {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    if {![llength $names]} {
      error "pins: no port matches $pattern"
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  if {[llength $ports] > [llength $slots]} {
    error "pins: [llength $ports] ports for [llength $slots] slots on the $edge edge"
  }

  foreach port $ports position [lrange $slots 0 [llength $ports]-1] {
    if {$edge eq "north"} {
      place_pin -pin_name $port -layer [$layer getName] -pin_size [list $pin_width $pin_length] \
        -location [list $position [expr {$die_height - $pin_length / 2}]]
    } else {
      place_pin -pin_name $port -layer [$layer getName] -pin_size [list $pin_length $pin_width] \
        -location [list [expr {$die_width - $pin_length / 2}] $position]
    }
  }
  puts "pins: [llength $ports] on the $edge edge, [format %.1f [expr {$corner - [lindex $slots [llength $ports]-1]}]] um from the corner"
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced {, }]"
}
