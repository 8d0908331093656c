# The settings and targets are those of the top's level (CHECK_LEVEL, ring_finder unless set), whose
# module is ring_finder.
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "ring_finder"}]
set module ring_finder
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/$level/targets.tcl
set lef $::env(CHECK_LEF)
set failures {}

proc finish {} {
  if {[llength $::failures]} {
    set more [expr {[llength $::failures] > 1 ? " and [expr {[llength $::failures] - 1}] more" : ""}]
    puts "RESULT FAIL lef: [lindex $::failures 0]$more"
    exit 1
  }
  puts "RESULT PASS lef: $::summary"
  exit 0
}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# KIT AND ABSTRACT
foreach file [list $::env(TECH_LEF) $::env(SC_LEF) $lef] {
  if {![file exists $file]} {
    set summary ""
    fail "missing $file"
    finish
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $lef
set master [[ord::get_db] findMaster $module]
if {$master eq "NULL"} {
  set summary ""
  fail "$lef has no macro $module"
  finish
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts "handoff lef: $module [um $width] x [um $height] um, class [$master getType]"

# PINS
# Each signal pin's shapes must touch the edge that the floorplan targets give its port.
proc planned_side {name} {
  set side ""
  foreach {pattern pattern_side} $::target_pin_sides {
    if {[string match $pattern $name]} {
      set side $pattern_side
    }
  }
  return $side
}

set pin_counts [dict create]
set signal_pins 0
set supply_pins {}
set pin_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    continue
  }
  incr signal_pins
  set sides {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend pin_shapes [list $name $layer $rect]
      set side ""
      if {[$box xMin] == 0} { set side west }
      if {[$box xMax] == $width} { set side east }
      if {[$box yMin] == 0} { set side south }
      if {[$box yMax] == $height} { set side north }
      if {$side eq ""} {
        fail "pin $name: shape on $layer at [um [$box xMin]] [um [$box yMin]] touches no edge"
        continue
      }
      if {$side ni $sides} {
        lappend sides $side
        dict incr pin_counts "$side $layer"
      }
    }
  }
  set planned [planned_side $name]
  if {$sides ne [list $planned]} {
    fail "pin $name: on the [join $sides { and }] edge, planned $planned"
  }
}
dict for {key count} [lsort -stride 2 $pin_counts] {
  puts "handoff lef: $count pins on the $key"
}
puts "handoff lef: supply pins [join $supply_pins {, }]"

# OBSTRUCTIONS
set obstruction_layers {}
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $obstruction_layers} {
    lappend obstruction_layers $layer
  }
  lappend obstructions [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
puts "handoff lef: obstructions on [join $obstruction_layers {, }]"

# KEEP-OUT
# The target square at the north-east corner of the core, with the margin to the die edge, must be
# free of obstructions and pins on every layer up to the highest keep-out layer. The met4 and met5
# straps cross it, so those layers stay obstructed over it.
# The core holds whole sites and rows inside the margins.
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $place_site] ne "NULL"} {
    set site [$library findSite $place_site]
  }
}
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_x0 [expr {round($margin_left * $dbu)}]
set core_y0 [expr {round($margin_bottom * $dbu)}]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_x1 [expr {$core_x0 + $site_width * (($width - round($margin_right * $dbu) - $core_x0) / $site_width)}]
set core_y1 [expr {$core_y0 + $row_height * (($height - round($margin_top * $dbu) - $core_y0) / $row_height)}]
set keepout_side [expr {round($target_keepout_share * ($core_x1 - $core_x0))}]
set keepout [list [expr {$core_x1 - $keepout_side}] [expr {$core_y1 - $keepout_side}] $width $height]
puts "handoff lef: keep-out [join [lmap value $keepout { um $value }]] um, a [um $keepout_side] um square with the margin to the die edge"

set free_number [tcl::mathfunc::max {*}[lmap name $target_keepout_layers { [$tech findLayer $name] getNumber }]]
set covered_layers {}
foreach entry $obstructions {
  lassign $entry layer rect
  set number [[$tech findLayer $layer] getNumber]
  if {$number <= $free_number && [overlaps $rect $keepout]} {
    fail "obstruction on $layer at [join [lmap value $rect { um $value }]] reaches into the keep-out"
  }
  lassign $rect x0 y0 x1 y1
  lassign $keepout kx0 ky0 kx1 ky1
  if {$number > $free_number && $x0 <= $kx0 && $y0 <= $ky0 && $x1 >= $kx1 && $y1 >= $ky1} {
    lappend covered_layers $layer
  }
}
foreach entry $pin_shapes {
  lassign $entry name layer rect
  if {[[$tech findLayer $layer] getNumber] <= $free_number && [overlaps $rect $keepout]} {
    fail "pin $name on $layer lies in the keep-out"
  }
}
foreach layer {met4 met5} {
  if {$layer ni $covered_layers} {
    fail "$layer is not obstructed over the keep-out"
  }
}

set pin_text [join [lmap {key count} $pin_counts { set text "$count $key" }] {, }]
set summary "$signal_pins signal pins ($pin_text), keep-out free below met4"
finish
