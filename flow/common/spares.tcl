source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/spare_cells.tcl
set ::clock_tree_built 1

# The released layout is read at the typical corner with its extracted parasitics, to find the
# clock slew of each leaf, which sign-off bounds at typical.
open_stage $::env(ECO_START) [list tt]
read_spef [file rootname $::env(ECO_START)]_tt.spef
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set db [ord::get_db]
set block [ord::get_db_block]
set reports $results/reports
set dbu [$block getDbUnitsPerMicron]
set site_width [[$db findMaster sky130_fd_sc_hd__fill_1] getWidth]

# RELEASED STATE
set nets_before [dict create]
set released_count [llength [$block getInsts]]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# REGISTERS AND CLOCK LEAVES
find_registers $block
puts "spares: [llength $registers] registers, [dict size $leaf_sinks] ungated leaf nets"

# CLOCK SLEW
# In a trial on the partition a spare flop raised its leaf's clock slew at typical by 7 to 9 ps at
# a few um from the leaf's registers, and by about 0.6 ps an um farther behind a drive-4 buffer,
# twice that behind a drive-2 one, against sign-off's bound of 150 ps. A flop may join a leaf only
# where that estimate stays 10 ps under the bound.
set leaf_slews [dict create]
set leaf_drives [dict create]
foreach net [dict keys $leaf_sinks] {
  set slew 0.0
  foreach sink [dict get $leaf_sinks $net] {
    set slew [expr {max($slew, [get_property [get_pins [$sink getName]/CLK] slew_max])}]
  }
  dict set leaf_slews $net [expr {$slew * 1000.0}]
  set drive 1
  regexp {_([0-9]+)$} [[[[driver_of $net] getInst] getMaster] getName] -> drive
  dict set leaf_drives $net $drive
}

proc estimated_slew {net distance} {
  set drive [dict get $::leaf_drives $net]
  set per_um [expr {$drive >= 6 ? 0.3 : ($drive >= 4 ? 0.6 : 1.2)}]
  expr {[dict get $::leaf_slews $net] + 10.0 + $per_um * $distance / double($::dbu)}
}
set slew_bound 140.0
set shared_slew 110.0                   ;# ps as released, for a leaf to take more than one

# GRID
register_squares $block

# FREE SITES
read_rows $block
take_placed $block {}

# RELEASED MET1
# Signal wires and vias with a met1 shape, by row, to keep spares with met1 of their own clear of
# them. A wire over a freed gap would short to such a spare. The clearance is the met1 spacing, so
# a released wire may pass on the next track but never on the track of a spare's own met1. With a
# whole track of clearance, most flops of the partition found no site within 150 um.
set met1 [[$db getTech] findLayer met1]
set met1_clearance [$met1 getSpacing]
set met1_shapes [dict create]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc row_span {y0 y1} {
  set spans {}
  foreach {y indices} $::row_index {
    if {$y + $::row_height <= $y0 || $y >= $y1} continue
    lappend spans {*}$indices
  }
  return $spans
}

proc has_met1 {shape} {
  if {![$shape isVia]} {
    return [expr {[$shape getTechLayer] eq $::met1}]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  expr {[$via getBottomLayer] eq $::met1 || [$via getTopLayer] eq $::met1}
}

set row_of_y [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {![has_met1 $shape]} continue
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    set first [expr {($y0 - [lindex $rows 0 0]) / $row_height}]
    set last [expr {($y1 - [lindex $rows 0 0]) / $row_height}]
    for {set band $first} {$band <= $last} {incr band} {
      dict lappend met1_shapes $band [list [$shape xMin] $y0 [$shape xMax] $y1]
    }
  }
}

# The met1 shapes of each spare cell other than its supply pins, grown by the clearance.
proc master_met1 {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $::met1} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $::met1} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set grown {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend grown [list [expr {$x0 - $::met1_clearance}] [expr {$y0 - $::met1_clearance}] \
      [expr {$x1 + $::met1_clearance}] [expr {$y1 + $::met1_clearance}]]
  }
  return $grown
}

proc met1_clear {master x y orient} {
  set height [$master getHeight]
  set band [expr {($y - [lindex $::rows 0 0]) / $::row_height}]
  if {![dict exists $::met1_shapes $band]} {
    return 1
  }
  foreach box [dict get $::master_shapes [$master getName]] {
    lassign $box x0 y0 x1 y1
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    set x0 [expr {$x + $x0}]
    set x1 [expr {$x + $x1}]
    set y0 [expr {$y + $y0}]
    set y1 [expr {$y + $y1}]
    foreach wire [dict get $::met1_shapes $band] {
      lassign $wire wx0 wy0 wx1 wy1
      if {$wx0 < $x1 && $wx1 > $x0 && $wy0 < $y1 && $wy1 > $y0} {
        return 0
      }
    }
  }
  return 1
}
set master_shapes [dict create]
foreach {kind cell count} $cluster_cells {
  dict set master_shapes $cell [master_met1 [$db findMaster $cell]]
}

# PLACE THE CLUSTERS
# A site is refused where a spare's met1 would come too close to a released wire.
set site_check met1_clear
place_clusters $block
puts "spares: $cluster_count clusters, [llength $spares] cells, $rejected candidate places rejected for released met1"

# CLOCK FOR THE SPARE FLOPS
# Each flop joins a near ungated leaf of either clock, so clusters beside the ring nodes take
# reg_ring_clk. The top has 176 ungated leaves for 140 spare flops, and a far leaf would shift the
# latency of all its registers more than a few near flops do.
set leaf_distances [dict create]
foreach inst $spare_flops {
  lassign [location $inst] fx fy
  set distances {}
  dict for {net sinks} $leaf_sinks {
    if {[lindex [clock_source $net] 0] ni {clk reg_ring_clk}} continue
    set nearest ""
    foreach sink $sinks {
      lassign [location $sink] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {[estimated_slew $net $nearest] <= $slew_bound} {
      lappend distances [list $net $nearest]
    }
  }
  dict set leaf_distances $inst [lsort -integer -index 1 $distances]
}

# The flops are matched to leaves by augmenting paths. A leaf takes one spare flop where every flop
# then finds a leaf within 120 um, less than a grid square, and up to three where not. The reach is
# the least for which every flop finds a leaf with room, and within it as few leaves as possible
# take more than one.
proc augment {inst reach capacity} {
  foreach candidate [dict get $::leaf_distances $inst] {
    lassign $candidate net distance
    if {$distance > $reach} break
    if {[dict exists $::visited $net]} continue
    dict set ::visited $net 1
    set holders [expr {[dict exists $::slots $net] ? [dict get $::slots $net] : {}}]
    set room [expr {[dict get $::leaf_slews $net] <= $::shared_slew ? $capacity : 1}]
    if {[llength $holders] < $room} {
      dict lappend ::slots $net $inst
      return 1
    }
    foreach holder $holders {
      if {[augment $holder $reach $capacity]} {
        set holders [dict get $::slots $net]
        set index [lsearch -exact $holders $holder]
        dict set ::slots $net [lreplace $holders $index $index $inst]
        return 1
      }
    }
  }
  return 0
}

# Returns the flops left without a leaf. Each pass keeps the matches of the one before.
proc match_flops {reach capacities} {
  set ::slots [dict create]
  set unmatched $::spare_flops
  foreach capacity $capacities {
    set left {}
    foreach inst $unmatched {
      set ::visited [dict create]
      if {![augment $inst $reach $capacity]} {
        lappend left $inst
      }
    }
    set unmatched $left
  }
  return $unmatched
}

# The least reach for which every flop finds a leaf with room, at a given number of flops a leaf.
proc least_reach {capacity} {
  set reaches [lsort -integer -unique [concat {*}[lmap {inst distances} $::leaf_distances { lmap entry $distances { lindex $entry 1 } }]]]
  set low_index 0
  set high_index [expr {[llength $reaches] - 1}]
  if {[llength [match_flops [lindex $reaches $high_index] [list $capacity]]] > 0} {
    return ""
  }
  while {$low_index < $high_index} {
    set middle [expr {($low_index + $high_index) / 2}]
    if {[llength [match_flops [lindex $reaches $middle] [list $capacity]]] == 0} {
      set high_index $middle
    } else {
      set low_index [expr {$middle + 1}]
    }
  }
  lindex $reaches $low_index
}

set reach_limit [expr {120 * $dbu}]
set capacities {}
foreach capacity {1 2 3} {
  lappend capacities $capacity
  set reach [least_reach $capacity]
  puts [format "spares: with %d spare flops a leaf, every flop finds a leaf within %s um" $capacity \
    [expr {$reach eq "" ? "no" : [format %.1f [expr {$reach / double($dbu)}]]}]]
  if {$reach ne "" && $reach <= $reach_limit} break
}
if {$reach eq "" || $reach > $reach_limit} {
  error "spares: no ungated leaf within 120 um for every spare flop"
}
if {[llength [match_flops $reach $capacities]] > 0} {
  error "spares: spare flops left without a leaf"
}
set used_leaves [dict create]
set joined_distances {}
dict for {net holders} $slots {
  foreach inst $holders {
    [$inst findITerm CLK] connect $net
    dict incr used_leaves $net
    foreach entry [dict get $leaf_distances $inst] {
      if {[lindex $entry 0] eq $net} {
        lappend joined_distances [lindex $entry 1]
      }
    }
  }
}

set clocked [dict create]
dict for {net count} $used_leaves {
  dict incr clocked [lindex [clock_source $net] 0] $count
}
puts "spares: spare flops by clock: $clocked"
puts [format "spares: farthest spare flop %.1f um from a register on its leaf net" \
  [expr {[tcl::mathfunc::max {*}$joined_distances] / double($dbu)}]]
foreach count {1 2 3} {
  puts "spares: [llength [lmap {net used} $used_leaves { expr {$used == $count ? $net : [continue]} }]] leaf nets with $count spare flops"
}

# DENSITY
check_density

# FILL
# Fill and decap under a spare or a tie cell's padding go, and fill comes back round the spares.
set removed_fill 0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  set box [$inst getBBox]
  if {![dict exists $spare_spans [$box yMin]]} continue
  foreach span [dict get $spare_spans [$box yMin]] {
    lassign $span u0 u1
    if {$u0 < [$box xMax] && $u1 > [$box xMin]} {
      odb::dbInst_destroy $inst
      incr removed_fill
      break
    }
  }
}
puts "spares: $removed_fill fill and decap cells removed"

# Released tie cells keep their fill within the padding, which binds only the spares, whose own
# padding the site search kept.
foreach {master left right} $placement_padding {
  set_placement_padding -masters $master -left 0 -right 0
}
check_placement

# ROUTE
# The tie nets are new. A leaf net that gained a spare flop keeps its wires, and the router adds the
# branch to the new pin, so the released clock routes stay as they are.
proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne $pins} {
      lappend changed $net
    }
  }
  return $changed
}

global_route -start_incremental
set rerouted 0
foreach net [changed_nets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
set added [expr {[llength [$block getInsts]] - $released_count + $removed_fill}]
puts "spares: $added cells added besides fill, $rerouted nets with new pins"
connect_supplies
global_route -end_incremental -congestion_report_file $reports/spares_congestion.rpt

set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
connect_supplies
set route_report $reports/spares_route_drc.rpt
foreach call {1 2 3} {
  detailed_route -output_drc $route_report \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  if {[file size $route_report] == 0} break
}
if {[file size $route_report] != 0} {
  error "spares: router violations remain, see $route_report"
}

# A metal-only change could not add a diode later, and the goals allow no cell besides the
# spares, so an antenna violation on the new routes stops the ECO.
set antenna_violations [check_antennas -report_file $reports/spares_antennas.rpt]
if {$antenna_violations > 0} {
  error "spares: $antenna_violations antenna violations"
}

save_stage 8_eco
