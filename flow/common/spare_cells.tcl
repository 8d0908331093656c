# CLUSTER
# Kind, cell and count, in the order in which they are placed round the cluster's centre.
set cluster_cells {
  flop  sky130_fd_sc_hd__sdfrtp_1  2
  xnor  sky130_fd_sc_hd__xnor2_2   1
  tie   sky130_fd_sc_hd__conb_1    1
  mux   sky130_fd_sc_hd__mux2_2    1
  nand  sky130_fd_sc_hd__nand2_2   2
  nor   sky130_fd_sc_hd__nor2_2    2
  aoi   sky130_fd_sc_hd__a21oi_2   1
  oai   sky130_fd_sc_hd__o21ai_2   1
  inv   sky130_fd_sc_hd__inv_2     2
  buf   sky130_fd_sc_hd__buf_4     1
  diode sky130_fd_sc_hd__diode_2   2
}
set grid_pitch 150.0
set tie_padding 1

# REGISTERS AND CLOCK LEAVES
# A leaf net's clock is found back through buffers and inverters. A leaf behind any other cell,
# which in this design is a clock gate, is gated.
proc is_register {inst} {
  regexp {__(s?df|dlx|dlr)[a-z]*_[0-9]+$} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {net} {
  if {[dict exists $::clock_sources $net]} {
    return [dict get $::clock_sources $net]
  }
  set gated 0
  set source ""
  set trace $net
  for {set depth 0} {$depth < 40} {incr depth} {
    set bterms [$trace getBTerms]
    if {[llength $bterms] > 0} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $trace]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
      set gated 1
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} break
    set trace $next
  }
  dict set ::clock_sources $net [list $source $gated]
  return [list $source $gated]
}
set clock_sources [dict create]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every register with its place and clock in ::registers, and the flops of each ungated leaf net
# in ::leaf_sinks
proc find_registers {block} {
  set ::registers {}
  set ::leaf_sinks [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm GATE_N]
    }
    set net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
    if {$net eq "NULL"} {
      error "spares: register [$inst getName] has no clock"
    }
    lassign [clock_source $net] clock gated
    lappend ::registers [list $inst {*}[location $inst] $clock]
    if {!$gated && $clock ne "" && [$inst findITerm CLK] ne "NULL"} {
      dict lappend ::leaf_sinks $net $inst
    }
  }
}

# GRID
# The registers of each square of the grid over the core in ::squares, keyed by row and column
proc register_squares {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set columns [expr {int(ceil([$core dx] / ($::grid_pitch * $dbu)))}]
  set grid_rows [expr {int(ceil([$core dy] / ($::grid_pitch * $dbu)))}]
  set square_x [expr {double([$core dx]) / $columns}]
  set square_y [expr {double([$core dy]) / $grid_rows}]
  set ::squares [dict create]
  foreach register $::registers {
    lassign $register inst x y clock
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $square_x))}]
    set row [expr {min($grid_rows - 1, int(($y - [$core yMin]) / $square_y))}]
    dict lappend ::squares [list $row $column] $register
  }
  puts "spares: grid of $grid_rows x $columns squares of [format %.1f [expr {$square_x / $dbu}]] x [format %.1f [expr {$square_y / $dbu}]] um, [dict size $::squares] with registers"
}

# FREE SITES
# Every site under a cell other than fill or decap is taken, and so is a hard placement blockage.
proc is_fill {inst} {
  regexp {__(fill|decap)_[0-9]+$} [[$inst getMaster] getName]
}

# The rows by height in ::rows and ::row_index, each with its taken spans in ::taken
proc read_rows {block} {
  set ::rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $row]
  }
  set ::rows [lsort -integer -index 0 [lsort -integer -index 1 $::rows]]
  set ::row_height [[[lindex $::rows 0 4] getBBox] dy]
  set ::row_index [dict create]
  set index 0
  foreach row $::rows {
    dict lappend ::row_index [lindex $row 0] $index
    incr index
  }
  set ::taken [dict create]
}

proc take {x0 y0 x1 y1} {
  foreach {y indices} $::row_index {
    if {$y + $::row_height <= $y0 || $y >= $y1} continue
    foreach index $indices {
      lassign [lindex $::rows $index] ry rx0 rx1
      if {$x1 <= $rx0 || $x0 >= $rx1} continue
      dict lappend ::taken $index [list [expr {max($x0, $rx0)}] [expr {min($x1, $rx1)}]]
    }
  }
}

# The padding is a list of master, left and right sites, as the placement settings give it. A
# released layout's tie cells need none, since fill and decap already hold their sites.
proc take_placed {block padding} {
  set margins [dict create]
  foreach {master left right} $padding {
    dict set margins $master [list [expr {$left * $::site_width}] [expr {$right * $::site_width}]]
  }
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set box [$inst getBBox]
    lassign {0 0} left right
    if {[dict exists $margins [[$inst getMaster] getName]]} {
      lassign [dict get $margins [[$inst getMaster] getName]] left right
    }
    take [expr {[$box xMin] - $left}] [$box yMin] [expr {[$box xMax] + $right}] [$box yMax]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# SITE SEARCH
# The free site nearest to the target in rows taken outward from it. A tie cell needs a free site on
# each side as well. ::site_check may name a command that refuses a site, given the master, place
# and orientation, and the refusals are counted.
set site_check ""

proc free_gaps {index} {
  lassign [lindex $::rows $index] y x0 x1
  set used [lsort -integer -index 0 [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]]
  set gaps {}
  set start $x0
  foreach span $used {
    lassign $span u0 u1
    if {$u0 > $start} {
      lappend gaps [list $start $u0]
    }
    set start [expr {max($start, $u1)}]
  }
  if {$start < $x1} {
    lappend gaps [list $start $x1]
  }
  return $gaps
}

proc find_site {master target padding} {
  lassign $target tx ty
  set width [$master getWidth]
  set margin [expr {$padding * $::site_width}]
  set best ""
  set best_cost ""
  set order [lsort -real -index 1 [lmap {y indices} $::row_index {
    list $y [expr {abs($y + $::row_height / 2 - $ty)}]
  }]]
  foreach entry $order {
    lassign $entry y dy
    if {$best_cost ne "" && $dy >= $best_cost} break
    foreach index [dict get $::row_index $y] {
      lassign [lindex $::rows $index] ry rx0 rx1 orient
      foreach gap [free_gaps $index] {
        lassign $gap g0 g1
        set low [expr {$g0 + $margin}]
        set high [expr {$g1 - $margin - $width}]
        if {$high < $low} continue
        set x [expr {round(($tx - $width / 2.0 - $rx0) / double($::site_width)) * $::site_width + $rx0}]
        set x [expr {max($low, min($high, $x))}]
        set x [expr {$rx0 + (($x - $rx0 + $::site_width - 1) / $::site_width) * $::site_width}]
        if {$x > $high} continue
        set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
        if {$best_cost ne "" && $cost >= $best_cost} continue
        if {$::site_check ne "" && ![{*}$::site_check $master $x $y $orient]} {
          incr ::rejected_here
          continue
        }
        set best [list $x $y $orient $index]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site for [$master getName] near [expr {$tx / $::dbu}] [expr {$ty / $::dbu}]"
  }
  return $best
}

# PLACE THE CLUSTERS
# A trial placement of one cluster's cells, each on the free site nearest the target, undone after.
proc place_cluster {target} {
  set saved $::taken
  set ::rejected_here 0
  set placements {}
  foreach {kind cell count} $::cluster_cells {
    set master [$::db findMaster $cell]
    for {set n 0} {$n < $count} {incr n} {
      set padding [expr {$kind eq "tie" ? $::tie_padding : 0}]
      lassign [find_site $master $target $padding] x y orient index
      set margin [expr {$padding * $::site_width}]
      set span [list [expr {$x - $margin}] [expr {$x + [$master getWidth] + $margin}]]
      dict lappend ::taken $index $span
      lappend placements [list $kind $n $master $x $y $orient $index $span]
    }
  }
  set ::taken $saved
  return [list $placements $::rejected_here]
}

proc cluster_centre {placements} {
  set xs {}
  set ys {}
  foreach placement $placements {
    lassign $placement kind n master x y
    lappend xs $x [expr {$x + [$master getWidth]}]
    lappend ys $y [expr {$y + $::row_height}]
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# One cluster in each square with registers. The cells go to ::spares, the flops also to
# ::spare_flops, and the spans that they take, with a tie cell's padding, to ::spare_spans by row.
proc place_clusters {block} {
  set ::spares {}
  set ::spare_flops {}
  set ::spare_spans [dict create]
  set ::cluster_count 0
  set ::rejected 0
  foreach key [lsort -dictionary [dict keys $::squares]] {
    lassign $key row column
    set members [dict get $::squares $key]

    # The point of least Manhattan distance to the farthest register, found in rotated axes.
    set us [lmap member $members { expr {[lindex $member 1] + [lindex $member 2]} }]
    set vs [lmap member $members { expr {[lindex $member 1] - [lindex $member 2]} }]
    set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
    set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
    set target [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]

    # Free sites are seldom even round the target, so the search aims off by the last trial's error
    # until the centre of the cluster's cells lands on the target.
    lassign $target tx ty
    set aim $target
    set best ""
    foreach trial {1 2 3 4} {
      lassign [place_cluster $aim] placements rejections
      lassign [cluster_centre $placements] cx cy
      set error [expr {abs($cx - $tx) + abs($cy - $ty)}]
      if {$best eq "" || $error < $best_error} {
        set best $placements
        set best_error $error
        set best_rejections $rejections
      }
      if {$error < 2 * $::site_width} break
      lassign $aim ax ay
      set aim [list [expr {$ax + $tx - $cx}] [expr {$ay + $ty - $cy}]]
    }
    incr ::rejected $best_rejections
    set radius [expr {max([tcl::mathfunc::max {*}$us] - [tcl::mathfunc::min {*}$us], [tcl::mathfunc::max {*}$vs] - [tcl::mathfunc::min {*}$vs]) / 2}]
    puts [format "spares: cluster %s, %d registers within %.1f um of its target, cells centred %.1f um off it" \
      $key [llength $members] [expr {$radius / double($::dbu)}] [expr {$best_error / double($::dbu)}]]

    set prefix spare_${row}_${column}
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach placement $best {
      lassign $placement kind n master x y orient index span
      set inst [odb::dbInst_create $block $master $prefix\_$kind$n]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict lappend ::taken $index $span
      dict lappend ::spare_spans $y $span
      lappend ::spares $inst
      if {$kind eq "tie"} {
        [$inst findITerm LO] connect $low
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || $kind eq "diode"} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend ::spare_flops $inst
        } else {
          $iterm connect $low
        }
      }
    }
    incr ::cluster_count
  }
}

# DENSITY
# Every register outside the clusters within 150 um of the centre of a cluster's cells.
proc check_density {} {
  set centres [dict create]
  foreach inst $::spares {
    regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> cluster
    set box [$inst getBBox]
    if {![dict exists $centres $cluster]} {
      dict set centres $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $centres $cluster] x0 y0 x1 y1
    dict set centres $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  set farthest 0
  set farthest_register ""
  foreach register $::registers {
    lassign $register inst x y
    set nearest ""
    foreach {cluster box} $centres {
      lassign $box x0 y0 x1 y1
      set distance [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_register [$inst getName]
    }
  }
  puts [format "spares: farthest register %s at %.1f um from a cluster centre" $farthest_register [expr {$farthest / double($::dbu)}]]
  if {$farthest > 150 * $::dbu} {
    error "spares: a register lies farther than 150 um from every cluster"
  }
}
