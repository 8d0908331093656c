set block [ord::get_db_block]
set bank_boxes [lmap bank [instances_of $bank_master] { $bank getBBox }]
set ring_boxes [lmap bank [instances_of $ring_bank_master] { $bank getBBox }]
set partition_boxes [lmap partition [instances_of $partition_master] { $partition getBBox }]

# REGIONS
# The ring stream leaves level with the drain channel of the ring-buffer banks, where its output
# registers sit.
set regions [dict create \
  west [format "left:%.2f-%.2f" [um [[lindex $bank_boxes 0] yMax]] [um [[lindex $bank_boxes end] yMin]]] \
  east [format "right:%.2f-%.2f" [um [[lindex $ring_boxes 0] yMax]] [um [[lindex $ring_boxes 1] yMin]]] \
  south [format "bottom:%.2f-%.2f" [um [tcl::mathfunc::min {*}[lmap box $partition_boxes { $box xMin }]]] \
    [um [[lindex $ring_boxes 0] xMin]]]]

foreach {edge patterns} $edge_pins {
  set ports {}
  foreach pattern $patterns {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    if {![llength $names]} {
      error "pins: no port matches $pattern"
    }
    lappend ports {*}$names
  }
  set_io_pin_constraint -pin_names [lsort -unique -dictionary $ports] -region [dict get $regions $edge]
  puts "pins: [llength [lsort -unique $ports]] on the $edge edge, [dict get $regions $edge]"
}

place_pins -hor_layers $pin_horizontal_layer -ver_layers $pin_vertical_layer

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced {, }]"
}
