source $::env(FLOW_DIR)/common/stage.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_START)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set db [ord::get_db]
set block [ord::get_db_block]
set reports $results/reports
set dbu [$block getDbUnitsPerMicron]

# RELEASED STATE
# Pins of every net, and master and place of every cell, fill included.
set nets_before [dict create]
set cells_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc wire_length {net} {
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0
  }
  [$net getWire] getLength
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# CLUSTERS
# The centre of the bounding box of each cluster's cells, as the placement ECO measured it.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+_[0-9]+)_([a-z]+)([0-9]+)$} [$inst getName] -> cluster kind n]} continue
  dict set clusters $cluster cells $kind$n $inst
  set box [$inst getBBox]
  if {![dict exists $clusters $cluster box]} {
    dict set clusters $cluster box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $clusters $cluster box] x0 y0 x1 y1
  dict set clusters $cluster box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
if {[dict size $clusters] == 0} {
  error "fix: no spare clusters in $::env(ECO_START)"
}
dict for {name fields} $clusters {
  lassign [dict get $fields box] x0 y0 x1 y1
  dict set clusters $name centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# FARTHEST REGISTER
set farthest ""
foreach inst [$block getInsts] {
  if {![regexp {__(s?df|dlx|dlr)[a-z]*_[0-9]+$} [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set nearest ""
  dict for {name fields} $clusters {
    set length [distance [location $inst] [dict get $fields centre]]
    if {$nearest eq "" || $length < $nearest} {
      set nearest $length
      set nearest_cluster $name
    }
  }
  if {$farthest eq "" || $nearest > $farthest} {
    set farthest $nearest
    set register $inst
    set cluster $nearest_cluster
  }
}
puts [format "fix: farthest register %s at %.1f um from the centre of %s" \
  [$register getName] [expr {$farthest / double($dbu)}] $cluster]

# SPARE CELLS
# The nand2 nearest the register, the flop nearest the buf_4, and the cluster's own tie cell.
set cells [dict get $clusters $cluster cells]
proc spare {kind target} {
  set best ""
  dict for {name inst} $::cells {
    if {![string match $kind* $name]} continue
    set length [distance [location $inst] $target]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "fix: $::cluster has no spare $kind"
  }
  return $best
}
set nand [spare nand [location $register]]
set buffer [spare buf [location $nand]]
set flop [spare flop [location $buffer]]
set tie [spare tie [location $nand]]
set diodes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [dict values [dict filter $cells key diode*]]]
set low [[$tie findITerm LO] getNet]
puts "fix: spares [$nand getName], [$buffer getName], [$flop getName], tie [$tie getName]"

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    if {[$iterm getNet] ne $::low} {
      error "fix: [$iterm getName] is not on the tie net"
    }
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "fix: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

# DETOUR
# The nand2's second input moves to the tie cell's HI, so the gate inverts the register's Q.
set register_q [[$register findITerm Q] getNet]
if {$register_q eq "NULL"} {
  error "fix: [$register getName]/Q is not connected"
}
set high [new_net ${cluster}_high]
set nand_out [new_net [$nand getName]_out]
set buffer_out [new_net [$buffer getName]_out]

global_route -start_incremental
[$tie findITerm HI] connect $high
rewire $nand A $register_q
rewire $nand B $high
rewire $nand Y $nand_out
rewire $buffer A $nand_out
rewire $buffer X $buffer_out
rewire $flop D $buffer_out

# ROUTE
# Only nets whose pins changed lose their wires.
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

set changed [changed_nets]
set length_before [dict create]
foreach net $changed {
  dict set length_before [$net getName] [wire_length $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fix: [llength $changed] nets to route: [lmap net $changed { $net getName }]"
global_route -end_incremental -congestion_report_file $reports/fix_congestion.rpt

proc route {round} {
  set report $::reports/fix_route_drc_$round.rpt
  foreach call {1 2 3} {
    detailed_route -output_drc $report \
      -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer -verbose 1
    if {[file size $report] == 0} return
  }
  error "fix: router violations remain, see $report"
}
route 1

# ANTENNAS
# A net that breaks the rule takes one of the cluster's diodes and is routed again. The router
# may also have rerouted a released neighbour, so every net is checked.
proc violating_nets {report} {
  set count [check_antennas -report_file $report]
  set nets {}
  foreach line [split [exec cat $report] \n] {
    if {![regexp {^Net: (\S+)} $line -> name]} continue
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "fix: no net $name, as $report names it"
    }
    lappend nets $net
  }
  if {$count > 0 && [llength $nets] == 0} {
    error "fix: $count antenna violations but no net named in $report"
  }
  return $nets
}

set used_diodes {}
foreach round {2 3} {
  set violating [violating_nets $reports/fix_antennas_[expr {$round - 1}].rpt]
  puts "fix: antenna violations after routing: [llength $violating] nets [lmap net $violating { $net getName }]"
  if {[llength $violating] == 0} break
  global_route -start_incremental
  foreach net $violating {
    if {[llength $diodes] == 0} {
      error "fix: no spare diode left in $cluster for [$net getName]"
    }
    set diodes [lassign $diodes diode]
    [$diode findITerm DIODE] connect $net
    lappend used_diodes [$diode getName]
    puts "fix: [$diode getName] joins [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/fix_congestion.rpt
  route $round
}
set antenna_violations [check_antennas -report_file $reports/fix_antennas.rpt]
if {$antenna_violations > 0} {
  error "fix: $antenna_violations antenna violations remain with diodes [join $used_diodes {, }]"
}

# BASE LAYERS
# Every cell, fill included, must keep its master, place and orientation. A router that mends
# antennas or timing with new cells would break that, so the fix stops on it.
set cells_after [dict create]
foreach inst [$block getInsts] {
  dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
  set differing [lmap name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
    expr {[dict exists $cells_before $name] && [dict exists $cells_after $name] &&
      [dict get $cells_before $name] eq [dict get $cells_after $name] ? [continue] : $name}
  }]
  error "fix: cells changed: [lrange $differing 0 19]"
}

# RECORD
# Names and released wire lengths for the timing report, which reads the fix's database and the
# release's.
set changed [changed_nets]
foreach net $changed {
  set name [$net getName]
  if {![dict exists $length_before $name]} {
    dict set length_before $name 0
  }
  puts [format "fix: net %s %.1f um, released %.1f um" $name \
    [expr {[wire_length $net] / double($dbu)}] [expr {[dict get $length_before $name] / double($dbu)}]]
}
set record [open $results/fix_record.tcl w]
puts $record [list set fix_register [$register getName]]
puts $record [list set fix_distance [expr {$farthest / double($dbu)}]]
puts $record [list set fix_cluster $cluster]
puts $record [list set fix_nand [$nand getName]]
puts $record [list set fix_buffer [$buffer getName]]
puts $record [list set fix_flop [$flop getName]]
puts $record [list set fix_tie [$tie getName]]
puts $record [list set fix_diodes $used_diodes]
puts $record [list set fix_length_before $length_before]
close $record
puts "fix: diodes used: [expr {[llength $used_diodes] ? [join $used_diodes {, }] : {none}}]"

save_stage 8_eco
