set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM clock pin gets a clock cell of its own, a copy of the leaf driver nearest to the pin among
# those that clock the registers of its clock, fed from the same net and placed beside the pin. The
# pin then sees the registers' arrival without loading their leaf net.
set copies 0
foreach entry $sram_clock_pins {
  lassign $entry iterm source_net
  set sram [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[[[$block findBTerm [get_full_name $source]] getNet] getName] eq $source_net} {
        set clock $candidate
      }
    }
  }
  if {$clock eq ""} {
    error "cts: no clock on $source_net, the net of [$sram getName]/$pin_name"
  }

  set leaf_drivers [dict create]
  foreach clock_pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set register_pin [$block findITerm [get_full_name $clock_pin]]
    if {$register_pin eq "NULL" || [[[$register_pin getInst] getMaster] isBlock]} continue
    foreach driver [[$register_pin getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict set leaf_drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }

  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  dict for {name driver} $leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  if {![llength $best]} {
    error "cts: no register leaf of [get_name $clock] for [$sram getName]/$pin_name"
  }
  lassign $best distance driver

  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_sram_$copies]
  set net [odb::dbNet_create $block clknet_sram_$copies]
  $net setSigType CLOCK
  foreach driver_pin [$driver getITerms] {
    set signal_pin [$copy findITerm [[$driver_pin getMTerm] getName]]
    if {[$driver_pin isInputSignal]} {
      $signal_pin connect [$driver_pin getNet]
    } elseif {[$driver_pin isOutputSignal]} {
      $signal_pin connect $net
    }
  }
  $iterm connect $net
  $copy setLocation [expr {min(max($pin_x, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}] \
    [expr {min(max($pin_y, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
  $copy setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s, a copy of %s, which stands %.0f um from the pin" [$sram getName] $pin_name \
    [$copy getName] [$driver getName] [ord::dbu_to_microns $distance]]
  incr copies
}
connect_supplies
