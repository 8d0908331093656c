set block [ord::get_db_block]

proc buffer_like {inst} {
  regexp {__(buf|bufbuf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}

# The clock whose port drives the net of that name, or an empty string.
proc net_clock {net_name} {
  set block [ord::get_db_block]
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[[[$block findBTerm [get_full_name $source]] getNet] getName] eq $net_name} {
        set clock $candidate
      }
    }
  }
  return $clock
}

# The register leaf driver of a clock nearest to a point, with its distance, or an empty list.
proc nearest_leaf_driver {clock x y} {
  set block [ord::get_db_block]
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

  set best {}
  dict for {name driver} $leaf_drivers {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  return $best
}

# From a leaf driver back to its clock port: the first cell that is not a buffer or inverter (the
# driver itself included), the cells passed and the input port reached.
proc leaf_gate {driver} {
  set inst $driver
  set cells 0
  while {[buffer_like $inst]} {
    incr cells
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list "" $cells ""]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "" $cells [$bterm getName]]
      }
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return [list "" $cells ""]
    }
    set inst [$output getInst]
  }
  list $inst $cells ""
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a clock cell of its own, a copy of the leaf driver nearest to the pin among
# those that clock the registers of its clock, fed from the same net and placed beside the pin. The
# pin then sees the registers' arrival without loading their leaf net.
# A copy of a gated leaf would clock the pin only when that register group is enabled, so the step
# stops when the nearest leaf is not reached from the clock port through buffers and inverters alone.
set copies 0
foreach entry $sram_clock_pins {
  lassign $entry iterm source_net
  set sram [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  set clock [net_clock $source_net]
  if {$clock eq ""} {
    error "cts: no clock on $source_net, the net of [$sram getName]/$pin_name"
  }

  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best [nearest_leaf_driver $clock $pin_x $pin_y]
  if {![llength $best]} {
    error "cts: no register leaf of [get_name $clock] for [$sram getName]/$pin_name"
  }
  lassign $best distance driver

  lassign [leaf_gate $driver] gate cells port
  set ports [lmap source [get_property $clock sources] { get_full_name $source }]
  if {$gate ne ""} {
    error "cts: [$sram getName]/$pin_name: nearest leaf driver [$driver getName] is gated by\
      [$gate getName] ([[$gate getMaster] getName]), not an ungated leaf of [get_name $clock]"
  } elseif {$port ni $ports} {
    set reached [expr {$port eq "" ? "an undriven net" : "port $port"}]
    error "cts: [$sram getName]/$pin_name: nearest leaf driver [$driver getName] reaches $reached\
      through buffers and inverters, not a port of [get_name $clock]"
  }
  puts [format "cts: %s/%s takes %s, an ungated leaf reached from %s through %d buffers and inverters" \
    [$sram getName] $pin_name [$driver getName] $port $cells]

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
