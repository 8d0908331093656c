# CHECK_DESIGN is a database or a DEF. Stage floorplan measures utilization on the floorplan's
# cells once they are scan flops, and stage placed checks the scan flops and chains.
set level $::env(LEVEL)
set stage $::env(CHECK_STAGE)
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/$level/targets.tcl
set failures {}
set checked {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc open_design {path} {
  read_liberty $::env(LIB_DIR)/[dict get $::corner_libs $::setup_corner]
  if {[dict exists $::macro_libs $::setup_corner]} {
    foreach library [dict get $::macro_libs $::setup_corner] {
      read_liberty $library
    }
  }
  if {[file extension $path] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::macro_lefs {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
}

proc utilization {block} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set core [$block getCoreArea]
  expr {$cell_area / ([$core dx] * double([$core dy]))}
}

open_design $::env(CHECK_DESIGN)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# UTILIZATION
if {$stage eq "floorplan" && [info exists target_utilization]} {
  set measured [utilization $block]
  lappend checked [format "utilization %.1f%%" [expr {100 * $measured}]]
  if {abs($measured - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.1f%%, target %.0f%% +- %.0f points" [expr {100 * $measured}] \
      [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  }
}

# ROUTING LAYERS
# Routed wires are held to the top layer by the sign-off routing check; here the settings and the pins.
if {[info exists target_top_layer]} {
  lappend checked "routing layers $min_routing_layer to $max_routing_layer"
  if {$max_routing_layer ne $target_top_layer || $min_routing_layer ne $target_bottom_layer} {
    fail "routing layers $min_routing_layer to $max_routing_layer in the settings, target $target_bottom_layer to $target_top_layer"
  }
  set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          fail "pin [$bterm getName]: on [[$box getTechLayer] getName], above $target_top_layer"
        }
      }
    }
  }
}

# PINS
proc pin_edge {box die} {
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

if {[info exists target_pin_sides]} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      fail "pin $name: not placed"
      continue
    }
    incr count
    set edges {}
    foreach {pattern allowed} $target_pin_sides {
      if {[string match $pattern $name]} {
        set edges $allowed
      }
    }
    set box [[lindex $pins 0] getBBox]
    set edge [pin_edge $box $die]
    if {$edge ni $edges} {
      fail "pin $name: on the $edge edge, allowed [join $edges { and }]"
      continue
    }
    if {[info exists target_pin_corner]} {
      lassign $target_pin_corner vertical horizontal span
      if {$edge in {north south}} {
        set distance [expr {$horizontal eq "east" ? [$die xMax] - [$box xMin] : [$box xMax] - [$die xMin]}]
      } else {
        set distance [expr {$vertical eq "north" ? [$die yMax] - [$box yMin] : [$box yMax] - [$die yMin]}]
      }
      if {$distance > $span * $dbu} {
        fail [format "pin %s: %.1f um from the %s-%s corner, allowed %.1f um" $name [expr {double($distance) / $dbu}] $vertical $horizontal $span]
      }
    }
  }
  lappend checked "$count signal pins"
}

# MACROS
if {[info exists target_macro_orientations]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set allowed {}
    foreach {pattern orientations} $target_macro_orientations {
      if {[string match $pattern [$inst getName]]} {
        set allowed $orientations
      }
    }
    if {[$inst getOrient] ni $allowed} {
      fail "macro [$inst getName]: orientation [$inst getOrient], allowed [join $allowed {, }]"
    }
  }
  lappend checked "macro orientations"
}

# KEEP-OUT
# A square of target_keepout_share of the core width at the north-east corner of the core holds no
# cell or macro, is under a placement blockage, and under routing blockages on target_keepout_layers.
if {[info exists target_keepout_share]} {
  set core [$block getCoreArea]
  set side [expr {round($target_keepout_share * [$core dx])}]
  set x1 [expr {[$core xMax] - $side}]
  set y1 [expr {[$core yMax] - $side}]
  set x2 [$core xMax]
  set y2 [$core yMax]
  proc covers {box} {
    expr {[$box xMin] <= $::x1 && [$box yMin] <= $::y1 && [$box xMax] >= $::x2 && [$box yMax] >= $::y2}
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {min($x2, [$box xMax]) > max($x1, [$box xMin]) && min($y2, [$box yMax]) > max($y1, [$box yMin])} {
      fail "keep-out: holds [$inst getName]"
    }
  }
  if {![llength [lmap blockage [$block getBlockages] { if {![covers [$blockage getBBox]]} continue; set blockage }]]} {
    fail "keep-out: no placement blockage covers it"
  }
  foreach layer $target_keepout_layers {
    set covered [lmap obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne $layer || ![covers $box]} continue
      set obstruction
    }]
    if {![llength $covered]} {
      fail "keep-out: no routing blockage on $layer covers it"
    }
  }
  lappend checked [format "keep-out of %.1f um" [expr {double($side) / $dbu}]]
}

# LEVEL CHECKS
# A level adds checks of its own in flow/LEVEL/checks.tcl, reporting each fault through fail.
if {[file exists $::env(FLOW_DIR)/$level/checks.tcl]} {
  source $::env(FLOW_DIR)/$level/checks.tcl
}

# SCAN
if {$stage eq "placed" && [info exists target_scan_cells]} {
  set flops [all_registers -edge_triggered -cells]
  foreach flop $flops {
    set cell [get_property $flop ref_name]
    if {[[[ord::get_db_block] findInst [get_full_name $flop]] isBlock]} continue
    if {![regexp $target_scan_cells $cell]} {
      fail "flop [get_full_name $flop]: $cell is no scan flop"
    }
  }
  lappend checked "[llength $flops] flops"
}

# SCAN CHAINS
# A chain is followed from its scan input through buffers, inverters and lockup latches to the
# scan input of the next flop, until it reaches a port.
proc chain_successors {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::scan_out_ports} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $::target_scan_cells $master]} {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list flop $inst]
        }
        continue
      }
      set cell [get_lib_cells -quiet */$master]
      set lockup [expr {[regsub {_[0-9]+$} $master ""] eq [regsub {_[0-9]+$} $::scan_lockup_cell ""]}]
      if {!$lockup && !([llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter]))} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

if {$stage eq "placed" && [info exists target_scan_chains]} {
  set on_chains 0
  set lengths {}
  foreach in_port $scan_in_ports out_port $scan_out_ports {
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= [llength $flops]} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        fail "chain from $in_port: [llength $next] successors after $length flops ([join [lmap item $next { expr {[lindex $item 0] eq "flop" ? [[lindex $item 1] getName] : [lindex $item 1]} }] {, }])"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      incr length
      set net [[$object findITerm Q] getNet]
    }
    lappend lengths $length
    incr on_chains $length
    if {$end ne $out_port} {
      fail "chain from $in_port: ends at '$end', not $out_port"
    }
    if {$length > $target_chain_length} {
      fail "chain from $in_port: $length flops, limit $target_chain_length"
    }
  }
  if {[llength $scan_in_ports] != $target_scan_chains} {
    fail "[llength $scan_in_ports] scan chains in the settings, target $target_scan_chains"
  }
  # Spare flops stay off the chains until a metal change takes one.
  set spares [llength [lmap flop $flops { expr {[string match spare_* [$flop getName]] ? 1 : [continue]} }]]
  if {$on_chains != [llength $flops] - $spares} {
    fail "$on_chains of [expr {[llength $flops] - $spares}] flops on the scan chains"
  }
  lappend checked "chains of [join $lengths {, }] flops" "$spares spare flops off the chains"
}

if {[llength $failures]} {
  puts "check_floorplan: $stage [llength $failures] failures ([join $checked {, }])"
  exit 1
}
puts "check_floorplan: $stage passes ([join $checked {, }])"
