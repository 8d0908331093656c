# Holds the top's layout (CHECK_DESIGN, a database or a DEF) and the flow's settings to the floorplan
# targets of its level (CHECK_LEVEL, ring_finder unless set), in flow/LEVEL/targets.tcl.
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "ring_finder"}]
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/$level/targets.tcl
set failures {}
set checked {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc um {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Whether the rectangles cover the area: every cell of the grid that their edges cut the area
# into must lie inside one of them.
proc covers {rectangles area} {
  lassign $area x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach rectangle $rectangles {
    lassign $rectangle rx0 ry0 rx1 ry1
    foreach x [list $rx0 $rx1] {
      if {$x > $x0 && $x < $x1} { lappend xs $x }
    }
    foreach y [list $ry0 $ry1] {
      if {$y > $y0 && $y < $y1} { lappend ys $y }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set cx [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set cy [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      set inside 0
      foreach rectangle $rectangles {
        lassign $rectangle rx0 ry0 rx1 ry1
        if {$cx > $rx0 && $cx < $rx1 && $cy > $ry0 && $cy < $ry1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return [list $cx $cy]
      }
    }
  }
  return {}
}

# INPUT
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set inst
  }
}

# ROUTING LAYERS
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
if {$max_routing_layer ne $target_top_layer || $min_routing_layer ne $target_bottom_layer} {
  fail "routing layers $min_routing_layer to $max_routing_layer in the settings, target $target_bottom_layer to $target_top_layer"
}
lassign [split $clock_routing_layers -] clock_bottom clock_top
if {[[$tech findLayer $clock_top] getRoutingLevel] > $top_level} {
  fail "clock routing up to $clock_top in the settings, above $target_top_layer"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName]: on [[$box getTechLayer] getName], above $target_top_layer"
      }
    }
  }
}
lappend checked "layers $min_routing_layer to $max_routing_layer"

set hard_blockages [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  box_of [$blockage getBBox]
}]

# MACROS
# Each SRAM's port 1 edge is the one that its dout1 pins touch.
proc port1_edge {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm {dout1[0]}] getBBox]
  set distances [list \
    north [expr {[$box yMax] - [$pin yMax]}] south [expr {[$pin yMin] - [$box yMin]}] \
    east [expr {[$box xMax] - [$pin xMax]}] west [expr {[$pin xMin] - [$box xMin]}]]
  set edge ""
  foreach {name distance} $distances {
    if {$edge eq "" || $distance < $nearest} {
      set edge $name
      set nearest $distance
    }
  }
  return $edge
}

set grid [$tech getManufacturingGrid]
set edge_gap [expr {round($target_macro_edge_gap * $dbu)}]
set stacks {}
foreach {master orientations} [list $bank_master $target_bank_orientations $ring_bank_master $target_ring_bank_orientations] {
  set stack [lsort -integer -index 0 [lmap inst [instances_of $master] {
    list [[$inst getBBox] yMin] $inst
  }]]
  set stack [lmap entry $stack { lindex $entry 1 }]
  if {[llength $stack] != [llength $orientations]} {
    fail "$master: [llength $stack] instances, planned [llength $orientations]"
    continue
  }
  foreach inst $stack orientation $orientations {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      fail "macro [$inst getName]: orientation [$inst getOrient], planned $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro [$inst getName]: not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro [$inst getName]: off the manufacturing grid"
    }
    lassign [box_of $box] x0 y0 x1 y1
    set strips [list \
      west [list $core_x0 $y0 $x0 $y1] east [list $x1 $y0 $core_x1 $y1] \
      south [list $x0 $core_y0 $x1 $y0] north [list $x0 $y1 $x1 $core_y1]]
    foreach {name strip} $strips {
      lassign $strip sx0 sy0 sx1 sy1
      set gap [expr {$name in {west east} ? $sx1 - $sx0 : $sy1 - $sy0}]
      if {$gap > 0 && $gap < $edge_gap && [llength [covers $hard_blockages $strip]]} {
        fail "macro [$inst getName]: [um $gap] um from the $name core edge, neither flush nor $target_macro_edge_gap um, and not blocked"
      }
    }
  }

  # Pairs from the south face each other with their dout1 edges.
  foreach {lower upper} $stack {
    if {$upper eq ""} break
    if {[port1_edge $lower] ne "north" || [port1_edge $upper] ne "south"} {
      fail "macros [$lower getName] and [$upper getName]: dout1 edges face [port1_edge $lower] and [port1_edge $upper], not each other"
    }
  }
  dict set stacks $master $stack
}
lappend checked "macro orientations"

# SRAM CLOCK GATES
# Where a level gates its SRAM clocks (CHECK_GATED_CLOCKS), each clock pin must be driven by a gate
# that drives that pin alone, is fixed within gate_reach of it, and takes its clock from a clock port
# through buffers and inverter pairs alone. A pin wired back to an ungated clock net fails here,
# which no timing check would show.
proc clock_source {net} {
  set cells 0
  set inversions 0
  while {$cells < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $cells $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $inputs] != 1 || ![regexp {__(clk)?(buf|inv|dlybuf)} $master]} {
      return [list "" $cells $inversions [$inst getName]]
    }
    if {[string match *inv* $master]} {
      incr inversions
    }
    incr cells
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} break
  }
  return [list "" $cells $inversions]
}

proc pin_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {[info exists ::env(CHECK_GATED_CLOCKS)] && $::env(CHECK_GATED_CLOCKS) ne ""} {
  set gate_count 0
  set farthest_gate 0
  set gate_depths {}
  if {![info exists gate_cells] || ![info exists gate_reach]} {
    fail "SRAM clock gates: no gate_cells or gate_reach in the settings of $level"
    set srams {}
  } else {
    set srams [concat {*}[lmap master $sram_masters { instances_of $master }]]
  }
  foreach sram $srams {
    foreach pin_name $sram_clock_pin_names {
      set what "[$sram getName]/$pin_name"
      set iterm [$sram findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "SRAM clock pin $what: not connected"
        continue
      }
      set drivers [lmap driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set driver
      }]
      if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
        fail "SRAM clock pin $what: net [$net getName] has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports"
        continue
      }
      set gate [[lindex $drivers 0] getInst]
      set gate_name [$gate getName]
      set cell [[$gate getMaster] getName]
      if {![string match $gate_cells $cell]} {
        fail "SRAM clock pin $what: driven by $gate_name ($cell), not a clock gate"
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads != 1} {
        fail "clock gate $gate_name: drives $loads pins on [$net getName], not $what alone"
      }

      set gate_clock [$gate findITerm CLK]
      set clock_net [expr {$gate_clock eq "NULL" ? "NULL" : [$gate_clock getNet]}]
      if {$clock_net eq "NULL"} {
        fail "clock gate $gate_name: clock input not connected"
      } else {
        lassign [clock_source $clock_net] port cells inversions stop
        if {$port ni $scan_clocks} {
          set where [expr {$stop ne "" ? "stops at $stop" : "reaches no clock port"}]
          fail "clock gate $gate_name: clock input on [$clock_net getName], which $where"
        } elseif {$inversions % 2} {
          fail "clock gate $gate_name: clock input inverted from $port through $cells cells"
        } else {
          dict lappend gate_depths $port $cells
        }
      }

      if {[$gate getPlacementStatus] ni {FIRM LOCKED}} {
        fail "clock gate $gate_name: [$gate getPlacementStatus], not fixed"
      }
      lassign [pin_center [$gate getBBox]] gate_x gate_y
      lassign [pin_center [$iterm getBBox]] pin_x pin_y
      set distance [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]
      if {$distance > $gate_reach * $dbu} {
        fail "clock gate $gate_name: [um $distance] um from $what, at most $gate_reach um"
      }
      set farthest_gate [expr {max($farthest_gate, $distance)}]
      incr gate_count
    }
  }
  lappend checked "$gate_count SRAM clock pins on gates of their own within [um $farthest_gate] um"
  dict for {port depths} $gate_depths {
    set depths [lsort -integer $depths]
    lappend checked "[llength $depths] gate clocks [lindex $depths 0] to [lindex $depths end] cells from $port"
  }
}

# PARTITIONS
set partitions [instances_of $partition_master]
if {[llength $partitions] != [dict size $target_partition_places]} {
  fail "$partition_master: [llength $partitions] instances, planned [dict size $target_partition_places]"
}
if {[llength $partitions]} {
  set boxes [lmap inst $partitions { box_of [$inst getBBox] }]
  set cluster_x [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] + [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]) / 2.0}]
  set cluster_y [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] + [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]) / 2.0}]
}
foreach inst $partitions {
  set name [$inst getName]
  if {![regexp {(\d+)$} $name -> quadrant] || ![dict exists $target_partition_places $quadrant]} {
    fail "partition $name: no planned place"
    continue
  }
  lassign [dict get $target_partition_places $quadrant] row column orientation
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set place [list [expr {($y0 + $y1) / 2.0 > $cluster_y ? "north" : "south"}] [expr {($x0 + $x1) / 2.0 > $cluster_x ? "east" : "west"}]]
  if {$place ne [list $row $column]} {
    fail "partition $name: in the [join $place -] of the cluster, planned $row-$column"
  }
  if {[$inst getOrient] ne $orientation} {
    fail "partition $name: orientation [$inst getOrient], planned $orientation"
  }
}

# Channels between neighbours that face each other
set channel_max [expr {round($target_channel_max * $dbu)}]
set widest 0
foreach first $partitions {
  lassign [box_of [$first getBBox]] ax0 ay0 ax1 ay1
  foreach second $partitions {
    if {$first eq $second} continue
    lassign [box_of [$second getBBox]] bx0 by0 bx1 by1
    if {[overlaps [list $ax0 $ay0 $ax1 $ay1] [list $bx0 $by0 $bx1 $by1]]} {
      fail "partitions [$first getName] and [$second getName]: overlap"
      continue
    }
    set gap ""
    if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
      set gap [expr {$bx0 - $ax1}]
    } elseif {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
      set gap [expr {$by0 - $ay1}]
    }
    if {$gap eq ""} continue
    set widest [expr {max($widest, $gap)}]
    if {$gap > $channel_max} {
      fail "partitions [$first getName] and [$second getName]: channel of [um $gap] um, at most $target_channel_max um"
    }
  }
}
lappend checked "[llength $partitions] partitions, channels up to [um $widest] um"

# KEEP-OUT
set side [expr {round($target_keepout_share * ($core_x1 - $core_x0))}]
set keepout [list [expr {$core_x1 - $side}] [expr {$core_y1 - $side}] $core_x1 $core_y1]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  if {[overlaps [box_of [$inst getBBox]] $keepout]} {
    fail "keep-out: holds [$inst getName]"
  }
}
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $keepout]} {
    fail "keep-out: holds row [$row getName]"
  }
}
if {[llength [set gap [covers $hard_blockages $keepout]]]} {
  fail "keep-out: no placement blockage at [um [lindex $gap 0]] [um [lindex $gap 1]]"
}
foreach layer_name $target_keepout_layers {
  set layer [$tech findLayer $layer_name]
  set obstructions [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    box_of $box
  }]
  if {[llength [set gap [covers $obstructions $keepout]]]} {
    fail "keep-out: no $layer_name routing blockage at [um [lindex $gap 0]] [um [lindex $gap 1]]"
  }
}

# Supply wires and pins below the lowest free layer
set free_level [tcl::mathfunc::max {*}[lmap name $target_keepout_layers { [$tech findLayer $name] getRoutingLevel }]]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        set layer [$via getBottomLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $free_level} continue
      if {[overlaps [box_of $wire] $keepout]} {
        fail "keep-out: [$net getName] has a [$layer getName] shape at [um [$wire xMin]] [um [$wire yMin]]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $free_level} continue
      if {[overlaps [box_of $box] $keepout]} {
        fail "keep-out: pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
lappend checked "keep-out [um $side] um"

# PINS
proc pin_edge {box} {
  lassign $::die x0 y0 x1 y1
  if {[$box yMax] == $y1} { return north }
  if {[$box xMax] == $x1} { return east }
  if {[$box yMin] == $y0} { return south }
  if {[$box xMin] == $x0} { return west }
  return inside
}

if {[dict exists $stacks $ring_bank_master]} {
  set ring_stack [dict get $stacks $ring_bank_master]
  set drain_y0 [[[lindex $ring_stack 0] getBBox] yMax]
  set drain_y1 [[[lindex $ring_stack 1] getBBox] yMin]
} else {
  set drain_y0 $die_y0
  set drain_y1 $die_y1
}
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
  foreach {pattern allowed} $target_pin_sides {
    if {[string match $pattern $name]} {
      set edge $allowed
    }
  }
  set box [[lindex $pins 0] getBBox]
  if {[pin_edge $box] ne $edge} {
    fail "pin $name: on the [pin_edge $box] edge, planned $edge"
  }
  if {[string match ring_* $name] && ([$box yMin] < $drain_y0 || [$box yMax] > $drain_y1)} {
    fail "pin $name: at y [um [$box yMin]], outside the drain channel [um $drain_y0] to [um $drain_y1]"
  }
}
lappend checked "$count signal pins"

set layout [expr {[info exists ::env(CHECK_TOP_STAGE)] ? "$::env(CHECK_TOP_STAGE) " : ""}]
if {[llength $failures]} {
  puts "check_floorplan_top: $layout[llength $failures] failures ([join $checked {, }])"
  exit 1
}
puts "check_floorplan_top: ${layout}passes ([join $checked {, }])"
