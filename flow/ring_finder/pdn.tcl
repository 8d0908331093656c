# SUPPLY FEEDS
# The grid is fed only at the ends of its met5 straps on the west and east edges. Each end within one
# met4 strap pitch of the core edge gets a pin from the die edge onto the strap, so that static drop
# is measured from there. Metal is drawn under each pin, which the router requires of a port.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set feed_layer [$tech findLayer $supply_feed_layer]
set die [$block getDieArea]
set core [$block getCoreArea]
set feed_length [ord::microns_to_dbu $supply_feed_length]
set reach [ord::microns_to_dbu [lindex $pdn_straps 0 2]]

foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  set feeds 0
  set feed_boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $feed_layer || [$wire getDX] < [$wire getDY]} continue
      set y0 [$wire yMin]
      set y1 [$wire yMax]
      if {[$wire xMin] - [$core xMin] < $reach} {
        lappend feed_boxes [list [$die xMin] $y0 [expr {[$wire xMin] + $feed_length}] $y1]
      }
      if {[$core xMax] - [$wire xMax] < $reach} {
        lappend feed_boxes [list [expr {[$wire xMax] - $feed_length}] $y0 [$die xMax] $y1]
      }
    }
  }
  set feed_wire [odb::dbSWire_create $net ROUTED]
  foreach box $feed_boxes {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $feed_layer {*}$box
    $pin setPlacementStatus FIRM
    odb::dbSBox_create $feed_wire $feed_layer {*}$box STRIPE
    incr feeds
  }
  if {$feeds == 0} {
    error "pdn: no $supply_feed_layer strap of $net_name ends near the west or east core edge"
  }
  puts "pdn: $net_name fed at $feeds $supply_feed_layer strap ends"
}
