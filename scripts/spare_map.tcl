set design $::env(CHECK_DESIGN)
set level $::env(CHECK_LEVEL)
set map $::env(SPARE_MAP)
file delete $map
set clock_ports {clk reg_ring_clk}
set distance_limit 150.0

proc finish {status detail} {
  puts "RESULT $status $detail"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# A leaf takes at most three spare flops that join a built tree. Where the spares were placed before
# the tree was built, the tree builder sized the leaves for them, and CHECK_LEAF_LIMIT may lift the
# bound (0 for none).
set leaf_limit 3                       ;# spare flops on one leaf net
if {[info exists ::env(CHECK_LEAF_LIMIT)] && $::env(CHECK_LEAF_LIMIT) ne ""} {
  set leaf_limit $::env(CHECK_LEAF_LIMIT)
  if {![string is integer -strict $leaf_limit] || $leaf_limit < 0} {
    finish FAIL "CHECK_LEAF_LIMIT is $leaf_limit, not a count"
  }
}

# DATABASE
foreach file [list $design {*}$::env(CHECK_LIBERTY)] {
  if {![file exists $file]} {
    finish FAIL "missing $file"
  }
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $design
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  finish FAIL "$design holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

proc cluster_label {key} {
  return "cluster ([join $key {, }])"
}

proc lib_cell {master} {
  set cell [get_lib_cells -quiet */[$master getName]]
  if {[llength $cell] != 1} {
    finish FAIL "no Liberty cell for [$master getName]"
  }
  return $cell
}

# CLUSTER CONTENTS
set contents {
  flop  sdfrtp_1 2
  mux   mux2_2   1
  nand  nand2_2  2
  nor   nor2_2   2
  aoi   a21oi_2  1
  oai   o21ai_2  1
  xnor  xnor2_2  1
  inv   inv_2    2
  buf   buf_4    1
  diode diode_2  2
  tie   conb_1   1
}
set masters [dict create]
set cluster_size 0
foreach {kind master count} $contents {
  dict set masters $kind sky130_fd_sc_hd__$master
  incr cluster_size $count
}
set kind_pattern [join [dict keys $masters] |]

set errors {}
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp "^spare_(\[0-9\]+)_(\[0-9\]+)_($kind_pattern)(\[0-9\]+)\$" $name -> row col kind index]} {
    lappend errors "spare cell [plain_name $name] is not named spare_<row>_<col>_<kind><n>"
    continue
  }
  if {![$inst isPlaced]} {
    lappend errors "$name is not placed"
  }
  dict lappend clusters [list [scan $row %d] [scan $col %d]] [list $kind [scan $index %d] $inst]
}
if {![dict size $clusters]} {
  finish FAIL "no spare cell in $design"
}
set cluster_keys [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $clusters]]]

foreach key $cluster_keys {
  set found [dict create]
  foreach cell [dict get $clusters $key] {
    lassign $cell kind index inst
    dict lappend found $kind $index
    set expected [dict get $masters $kind]
    if {[[$inst getMaster] getName] ne $expected} {
      lappend errors "[cluster_label $key]: [$inst getName] is [[$inst getMaster] getName], not $expected"
    }
  }
  foreach {kind master count} $contents {
    set indices [expr {[dict exists $found $kind] ? [lsort -integer [dict get $found $kind]] : {}}]
    set wanted {}
    for {set n 0} {$n < $count} {incr n} {
      lappend wanted $n
    }
    if {$indices ne $wanted} {
      set names [expr {[llength $indices] ? [join [lmap n $indices { string cat $kind $n }] {, }] : "none"}]
      lappend errors "[cluster_label $key]: $count $kind cells expected ([join [lmap n $wanted { string cat $kind $n }] {, }]), found $names"
    }
  }
}

# USED SPARES
# A release whose metal changes use spare cells lists them, one a line with its role. Listed
# cells may leave their tie net, unlisted ones may not.
set used [dict create]
set used_list [expr {[info exists ::env(CHECK_USED_SPARES)] ? $::env(CHECK_USED_SPARES) : ""}]
if {$used_list ne ""} {
  if {![file exists $used_list]} {
    finish FAIL "missing used-spare list $used_list"
  }
  set source [open $used_list]
  set lines [split [read $source] "\n"]
  close $source
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)\s*(.*)$} $line -> name role
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend errors "$used_list line $number: no instance $name in $design"
    } elseif {![regexp "^spare_\[0-9\]+_\[0-9\]+_($kind_pattern)\[0-9\]+\$" $name]} {
      lappend errors "$used_list line $number: $name is not a spare cell"
    } elseif {$role eq ""} {
      lappend errors "$used_list line $number: no role given for $name"
    } elseif {[dict exists $used $name]} {
      lappend errors "$used_list line $number: $name listed twice"
    } else {
      dict set used $name $role
    }
  }
  puts "spare map: [dict size $used] used spare cells listed in $used_list"
}

# TIES
# Every input but a flop's CLK is on the cluster's own tie net, which the tie cell's LO drives.
# Outputs other than LO and diode pins are open. A cell listed as used may have any pin on any net.
foreach key $cluster_keys {
  lassign $key row col
  set tie_name spare_${row}_${col}_low
  set tie_net [$block findNet $tie_name]
  if {$tie_net eq "NULL"} {
    lappend errors "[cluster_label $key]: no tie net $tie_name"
  } else {
    set tie [$block findInst spare_${row}_${col}_tie0]
    if {$tie eq "NULL" || [[$tie findITerm LO] getNet] ne $tie_net} {
      lappend errors "[cluster_label $key]: $tie_name is not driven by spare_${row}_${col}_tie0/LO"
    }
  }
  foreach cell [dict get $clusters $key] {
    lassign $cell kind index inst
    if {[dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] ne "INPUT" || $kind eq "diode"} {
        if {$net ne "NULL" && !($kind eq "tie" && [$mterm getName] eq "LO")} {
          lappend errors "[$inst getName]/[$mterm getName] is on [plain_name [$net getName]], but the cell is not listed as used"
        }
        continue
      }
      if {$kind eq "flop" && [$mterm getName] eq "CLK"} continue
      if {$net eq "NULL"} {
        lappend errors "[$inst getName]/[$mterm getName] is unconnected, not on $tie_name"
      } elseif {$net ne $tie_net} {
        lappend errors "[$inst getName]/[$mterm getName] is on [plain_name [$net getName]], not on $tie_name"
      }
    }
  }
}

# Listed cells, with their inputs off the tie and their connected outputs
dict for {name role} $used {
  set inst [$block findInst $name]
  regexp {^(spare_[0-9]+_[0-9]+)_} $name -> cluster
  set moved [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $net ne "NULL"
      && [$net getName] ne "${cluster}_low" ? [[$iterm getMTerm] getName] : [continue]}
  }]
  set outputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getMTerm] getName] : [continue]}
  }]
  puts "spare map: used [plain_name $name] ([[$inst getMaster] getName]), inputs off the tie: [expr {[llength $moved] ? [join $moved {, }] : "none"}],\
    outputs connected: [expr {[llength $outputs] ? [join $outputs {, }] : "none"}] ($role)"

  # A tie cell's LO always drives the tie net, so only its HI shows that it is used.
  set changed [lmap pin $outputs { expr {[string match *_tie0 $name] && $pin eq "LO" ? [continue] : $pin} }]
  if {![llength $moved] && ![llength $changed]} {
    lappend errors "$name is listed as used, but no input is off the tie and no output is connected"
  }
}

# CLOCKS
# A spare flop's leaf net is traced back to a clock port. Buffers and inverters are told by their
# Liberty function. A clock gate on the way is passed through, so that the message names the clock
# it gates.
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return [list none {}]
}

proc trace_clock {net} {
  set gates {}
  set seen {}
  while 1 {
    if {[dict exists $seen $net]} {
      return [list "" $gates "a loop at [plain_name [$net getName]]"]
    }
    dict set seen $net 1
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      if {[$object getName] in $::clock_ports} {
        return [list [$object getName] $gates ""]
      }
      return [list "" $gates "port [$object getName]"]
    }
    if {$kind eq "none"} {
      return [list "" $gates "undriven net [plain_name [$net getName]]"]
    }
    set master [$object getMaster]
    set cell [lib_cell $master]
    if {[get_property $cell is_clock_gate]} {
      lappend gates "[plain_name [$object getName]] ([$master getName])"
      set clock_pin [$object findITerm CLK]
      set net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set inputs [lmap iterm [$object getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
      set net [lindex $inputs 0]
    } else {
      return [list "" $gates "[plain_name [$object getName]] ([$master getName])"]
    }
    if {$net eq "NULL"} {
      return [list "" $gates "an unconnected input of [plain_name [$object getName]]"]
    }
  }
}

set flops [dict create]
set leaf_flops [dict create]
foreach key $cluster_keys {
  foreach cell [lsort -integer -index 1 [dict get $clusters $key]] {
    lassign $cell kind index inst
    if {$kind ne "flop"} continue
    set name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    set net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
    if {$net eq "NULL"} {
      lappend errors "$name: CLK is unconnected"
      dict set flops $name {{} {}}
      continue
    }
    set leaf [plain_name [$net getName]]
    dict lappend leaf_flops $leaf $name
    lassign [trace_clock $net] clock gates stop
    if {[llength $gates]} {
      set source [expr {$clock eq "" ? "no clock port" : $clock}]
      lappend errors "$name: leaf net $leaf is gated from $source by [join $gates {, }]"
    } elseif {$clock eq ""} {
      lappend errors "$name: leaf net $leaf reaches $stop, not clk or reg_ring_clk through buffers and inverters"
    }
    dict set flops $name [list $clock $leaf]
  }
}
dict for {leaf names} $leaf_flops {
  if {$leaf_limit > 0 && [llength $names] > $leaf_limit} {
    lappend errors "leaf net $leaf has [llength $names] spare flops: [join $names {, }]"
  }
}

# PLACES
set places [dict create]
set spare_cells 0
foreach key $cluster_keys {
  set xs {}
  set ys {}
  foreach cell [dict get $clusters $key] {
    set box [[lindex $cell 2] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    incr spare_cells
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  dict set places $key [list $x $y]
}

# DISTANCE
# Registers are the cells that Liberty gives a flop or latch, scan flops included and clock gates
# not. The distance is Manhattan, from the cell's centre to the nearest cluster centre.
set registers 0
set farthest ""
set farthest_distance -1
set far_registers 0
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[string match spare_* [$inst getName]]} continue
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  set distance 1e30
  dict for {key place} $places {
    lassign $place cluster_x cluster_y
    set reach [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
    if {$reach < $distance} {
      set distance $reach
      set nearest $key
    }
  }
  set distance [expr {$distance / $dbu}]
  if {$distance > $distance_limit} {
    incr far_registers
  }
  if {$distance > $farthest_distance} {
    set farthest_distance $distance
    set farthest [list [plain_name [$inst getName]] $nearest]
  }
}
if {!$registers} {
  finish FAIL "no register found in $design"
}
lassign $farthest farthest_name farthest_cluster
set reach [format "farthest register %s at %.1f um from %s" $farthest_name $farthest_distance [cluster_label $farthest_cluster]]
if {$far_registers} {
  lappend errors [format "%d of %d registers farther than %.0f um from every cluster centre" \
    $far_registers $registers $distance_limit]
}

# MAP
set flop_columns 0
foreach key $cluster_keys {
  set count [llength [lsearch -all -index 0 [dict get $clusters $key] flop]]
  set flop_columns [expr {max($flop_columns, $count)}]
}
set header [list Cluster "Centre x (um)" "Centre y (um)" Cells]
if {[dict size $used]} {
  lappend header "Used cells"
}
for {set n 0} {$n < $flop_columns} {incr n} {
  lappend header "flop$n clock" "flop$n leaf net"
}
set rows [list $header]
foreach key $cluster_keys {
  lassign $key row col
  lassign [dict get $places $key] x y
  set cells [llength [dict get $clusters $key]]
  set line [list "($row, $col)" [um $x] [um $y] $cells]
  if {[dict size $used]} {
    set used_here {}
    foreach cell [lsort -index 0 [lsort -index 1 -integer [dict get $clusters $key]]] {
      lassign $cell kind index inst
      if {[dict exists $used [$inst getName]]} {
        lappend used_here $kind$index
      }
    }
    lappend line [join $used_here {, }]
  }
  set clocking {}
  for {set n 0} {$n < $flop_columns} {incr n} {
    set name spare_${row}_${col}_flop$n
    if {![dict exists $flops $name]} {
      lappend line "" ""
      continue
    }
    lassign [dict get $flops $name] clock leaf
    lappend line [expr {$clock eq "" ? "none" : "``$clock``"}] [expr {$leaf eq "" ? "open" : "``$leaf``"}]
    lappend clocking "flop$n [expr {$clock eq "" ? "unclocked" : $clock}] on [expr {$leaf eq "" ? "no net" : $leaf}]"
  }
  lappend rows $line
  puts "spare map: cluster ($row, $col) at ([um $x], [um $y]) um, $cells cells, [join $clocking {, }]"
}

set counts "[dict size $clusters] clusters, $spare_cells spare cells[expr {[dict size $used] ? " ([dict size $used] used)" : ""}]"
set summary "$counts, [dict size $flops] spare flops on [dict size $leaf_flops] leaf nets, $reach"
puts "spare map: $counts"
puts "spare map: $reach"
if {[llength $errors]} {
  foreach error $errors {
    puts "spare map: $error"
  }
  set more [expr {[llength $errors] > 1 ? " and [expr {[llength $errors] - 1}] more" : ""}]
  finish FAIL "[lindex $errors 0]$more; $summary"
}

# The map is written only for a database that passes, since it is handed on with the layout.
set partitions [llength [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ring_scorer" ? $inst : [continue]}
}]]
set title "Spare cells of $level"
file mkdir [file dirname $map]
set sink [open $map w]
# A hand-off names the release of the layout (SPARE_MAP_RELEASE), and its maps go to doc/spares.
set release [expr {[info exists ::env(SPARE_MAP_RELEASE)] ? $::env(SPARE_MAP_RELEASE) : ""}]
if {$release eq ""} {
  puts $sink ".. Generated by scripts/spare_map.tcl (make handoff or make check-spare-map) from $design."
} else {
  set inputs [expr {$used_list eq "" ? $design : "$design and $used_list"}]
  puts $sink ".. Generated by scripts/spare_map.tcl (make handoff, or make spare-map-docs for doc/spares) from $inputs."
}
puts $sink ".. Do not edit by hand. Run either target again after the layout changes."
puts $sink ""
puts $sink $title
puts $sink [string repeat = [string length $title]]
puts $sink ""
if {[dict size $used]} {
  set tie_sentence "Every input of an unused spare cell is tied low by the cluster's own tie cell"
} else {
  set tie_sentence "Every spare input is tied low by the cluster's own tie cell"
}
if {$release ne ""} {
  puts -nonewline $sink "The map shows the final layout of release $release. "
}
puts $sink "The layout holds [dict size $clusters] clusters of $cluster_size spare cells, $spare_cells cells in all.\
  $tie_sentence, and each spare flop is clocked from a leaf\
  net of an ungated clock tree."
puts $sink [format "Of the %d registers outside the clusters, %s is the farthest from a cluster centre, at %.1f um (Manhattan)\
  from %s." $registers ``$farthest_name`` $farthest_distance [cluster_label $farthest_cluster]]
if {$partitions} {
  puts $sink ""
  puts $sink "The $partitions instances of ring_scorer carry the partition's clusters, which its own map gives."
}
puts $sink ""
puts $sink ".. list-table:: Spare-cell clusters of $level"
puts $sink "   :header-rows: 1"
puts $sink ""
foreach line $rows {
  set marker "*"
  foreach entry $line {
    puts $sink "   $marker - $entry"
    set marker " "
  }
}

# TABLE OF USED CELLS
# Each role is written as it stands in the list, with the characters that mark up text escaped.
if {[dict size $used]} {
  puts $sink ""
  puts $sink "The layout's metal changes use [dict size $used] of the spare cells, with the roles below."
  puts $sink ""
  puts $sink ".. list-table:: Used spare cells of $level"
  puts $sink "   :header-rows: 1"
  puts $sink ""
  puts $sink "   * - Cell"
  puts $sink "     - Cluster"
  puts $sink "     - Master"
  puts $sink "     - Role"
  foreach name [lsort -dictionary [dict keys $used]] {
    regexp {^spare_([0-9]+)_([0-9]+)_} $name -> row col
    puts $sink "   * - ``$name``"
    puts $sink "     - ($row, $col)"
    puts $sink "     - [[[$block findInst $name] getMaster] getName]"
    puts $sink "     - [string map {\\ \\\\ * \\* ` \\` _ \\_ | \\|} [dict get $used $name]]"
  }
}
close $sink
puts "spare map: written to $map"
finish PASS $summary
