if {[info exists ::env(TABLE_DESIGN)]} {
  set design $::env(TABLE_DESIGN)
} else {
  set design build/ring_finder/final.odb
}
if {![file exists $design]} {
  puts stderr "integration_tables: no database $design"
  exit 1
}
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# Prints rows as a reStructuredText list table, the first row being the header.
proc print_table {title rows} {
  puts ".. list-table:: $title"
  puts "   :header-rows: 1"
  puts ""
  foreach row $rows {
    set marker "*"
    foreach cell $row {
      puts "   $marker - $cell"
      set marker " "
    }
  }
  puts ""
}

# Bus bits are folded into one name with their range.
proc port_names {names} {
  set buses {}
  set singles {}
  foreach name $names {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      lappend singles $name
    }
  }
  set folded [lmap name $singles { string cat "``$name``" }]
  dict for {base bits} $buses {
    set bits [lsort -integer $bits]
    lappend folded "``$base\[[lindex $bits end]:[lindex $bits 0]\]``"
  }
  join [lsort -dictionary $folded] {, }
}

proc pin_edge {box} {
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box yMax] == [$::die yMax]} { return north }
  return inside
}

# PIN MAP
# The first pattern that matches a port gives its group. Other ports form a group of their own
# name, so that the script serves the partition too.
set port_groups {
  {hit0 stream} {hit0_*}
  {hit1 stream} {hit1_*}
  {hit2 stream} {hit2_*}
  {hit3 stream} {hit3_*}
  {ring stream} {ring_*}
  {register ring input} {reg_ring_in_*}
  {register ring output} {reg_ring_out_*}
  {clocks} {clk reg_ring_clk}
  {resets} {rst_n reg_ring_rst_n}
  {test controls} {test_mode scan_en}
  {scan inputs} {scan_in*}
  {scan outputs} {scan_out*}
  {power} {VDD}
  {ground} {VSS}
}
set edge_order {west east south north {over the core}}

set pin_rows {}
set placed {}
foreach bterm [$block getBTerms] {
  set name [plain_name [$bterm getName]]
  set group ""
  foreach {label patterns} $port_groups {
    foreach pattern $patterns {
      if {$group eq "" && [string match $pattern $name]} {
        set group $label
      }
    }
  }
  if {$group eq ""} {
    regsub {\[[0-9]+\]$} $name {} group
  }
  if {![llength [$bterm getBPins]]} {
    puts stderr "integration_tables: port $name has no pin"
    exit 1
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set edge [pin_edge $box]
      if {$edge eq "inside"} {
        if {[$bterm getSigType] ni {POWER GROUND}} {
          puts stderr "integration_tables: a pin of $name lies on no edge"
          exit 1
        }
        set edge "over the core"
      }
      set layer [[$box getTechLayer] getName]
      if {$edge in {west east "over the core"}} {
        set low [$box yMin]
        set high [$box yMax]
      } else {
        set low [$box xMin]
        set high [$box xMax]
      }
      set key [list $edge $layer $group]
      dict lappend placed $key [list $name $low $high]
    }
  }
}

set group_labels [dict keys $port_groups]
set keys [lsort -command {apply {{a b} {
  set order [list [lsearch $::edge_order [lindex $a 0]] [lsearch $::edge_order [lindex $b 0]]]
  if {[lindex $order 0] != [lindex $order 1]} { return [expr {[lindex $order 0] - [lindex $order 1]}] }
  set rank_a [lsearch $::group_labels [lindex $a 2]]
  set rank_b [lsearch $::group_labels [lindex $b 2]]
  if {$rank_a != $rank_b} { return [expr {$rank_a - $rank_b}] }
  string compare [lindex $a 2] [lindex $b 2]
}}} [dict keys $placed]]

lappend pin_rows [list Edge Layer {Port group} Ports Pins {Span (um)}]
foreach key $keys {
  lassign $key edge layer group
  set entries [dict get $placed $key]
  set names [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
  set low [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
  set high [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }]]
  lappend pin_rows [list $edge $layer $group [port_names $names] [llength $entries] "[um $low] to [um $high]"]
}
set axis_note "y on the west and east edges, x on the south and north edges"
print_table "Pins of [$block getName], die [um [$die dx]] x [um [$die dy]] um ($axis_note)" $pin_rows

# SUPPLY FEEDS
# Each feed pin overlaps the end of one horizontal strap. The strap's end is the far end of the
# stripe that the pin overlaps, and its height under MX is compared with the unmirrored pins.
set feed_rows [list [list Supply Edge Layer Pins {Width (um)} {Pitch (um)} {Pin centres (um)} {Strap ends at x (um)} {Offset under MX (um)}]]
set heights {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set name [$bterm getName]
  set net [$bterm getNet]
  set stripes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} continue
      lappend stripes $wire
    }
  }
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set edge [pin_edge $box]
      if {$edge ni {west east}} continue
      set layer [[$box getTechLayer] getName]
      set end ""
      foreach wire $stripes {
        if {[$wire getTechLayer] ne [$box getTechLayer]} continue
        if {[$wire yMin] != [$box yMin] || [$wire yMax] != [$box yMax]} continue
        if {[$wire xMin] == [$box xMin] && [$wire xMax] == [$box xMax]} continue
        if {$edge eq "west" && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMax]} {
          set end [$wire xMin]
        }
        if {$edge eq "east" && [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMin]} {
          set end [$wire xMax]
        }
      }
      if {$end eq ""} {
        puts stderr "integration_tables: the $name pin at y [um [$box yMin]] on the $edge edge meets no strap"
        exit 1
      }
      dict lappend edges [list $edge $layer] [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box getDY] $end]
      dict lappend heights $name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  dict for {key feeds} $edges {
    lassign $key edge layer
    set feeds [lsort -integer -index 0 $feeds]
    set centres [lmap feed $feeds { lindex $feed 0 }]
    set steps [lsort -unique -integer [lmap low [lrange $centres 0 end-1] high [lrange $centres 1 end] { expr {$high - $low} }]]
    set widths [lsort -unique -integer [lmap feed $feeds { lindex $feed 1 }]]
    set ends [lsort -unique -integer [lmap feed $feeds { lindex $feed 2 }]]
    set mirrored [lmap centre $centres { expr {[$die yMax] + [$die yMin] - $centre} }]
    set offset [tcl::mathfunc::min {*}[lmap height $mirrored {
      tcl::mathfunc::min {*}[lmap centre $centres { expr {abs($height - $centre)} }]
    }]]
    lappend feed_rows [list $name $edge $layer [llength $feeds] [join [lmap width $widths { um $width }] {, }] \
      [join [lmap step $steps { um $step }] {, }] "[um [lindex $centres 0]] to [um [lindex $centres end]]" \
      [join [lmap end $ends { um $end }] {, }] [um $offset]]
  }
}
if {[llength $feed_rows] > 1} {
  print_table "Supply feed pins of [$block getName]" $feed_rows
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers and inverters to scan flops (SCD),
# lockup latches (D) and partition instances, and on from the partition's scan_out pin of the same
# number, until it reaches a scan_out port.
proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return partition }
  if {[$master findMTerm SCD] ne "NULL"} { return flop }
  if {[$master findMTerm GATE_N] ne "NULL" && [$master findMTerm D] ne "NULL"} { return lockup }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  if {$inputs == 1 && $outputs == 1} { return buffer }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# The clock of a flop is the port that its clock pin traces back to, through buffers and gates.
proc clock_root {net} {
  set start $net
  while {$net ne "NULL"} {
    if {[info exists ::roots([$net getName])]} { set root $::roots([$net getName]); break }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {[info exists root]} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { set root undriven; break }
    set next NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} { set next [$iterm getNet]; break }
    }
    if {$next eq "NULL"} { set root [[$driver getMaster] getName]; break }
    set net $next
  }
  if {![info exists root]} { set root undriven }
  set ::roots([$start getName]) $root
  return $root
}

proc next_element {net end_port} {
  set pending [list $net]
  set seen {}
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] eq $end_port} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [cell_kind $inst] {
        flop { if {$pin eq "SCD"} { lappend found [list flop $inst] } }
        lockup { if {$pin eq "D"} { lappend found [list lockup $inst] } }
        partition { if {[string match scan_in* $pin]} { lappend found [list partition $iterm] } }
        buffer { lappend pending [output_net $inst] }
      }
    }
  }
  return $found
}

set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  $bterm getName
}]]
set chain_rows [list [list Chain Ports {Runs through} {Flops at this level} {Lockup latches} {Flops by clock} {Main units}]]
foreach in_port $chain_ports {
  regexp {\[([0-9]+)\]} $in_port -> chain
  set end_port "scan_out\[$chain\]"
  set net [[$block findBTerm $in_port] getNet]
  set flops 0
  set lockups 0
  set clocks {}
  set units {}
  set through {}
  while 1 {
    set found [next_element $net $end_port]
    if {[llength $found] != 1} {
      puts stderr "integration_tables: chain $chain has [llength $found] next elements after $flops flops"
      exit 1
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} break
    switch $kind {
      flop {
        incr flops
        dict incr clocks [clock_root [[$object findITerm CLK] getNet]]
        set path [split [plain_name [$object getName]] .]
        if {[llength $path] > 1} {
          regsub {\[[0-9]+\]$} [lindex $path 0] {} unit
        } else {
          set unit "top level"
        }
        dict incr units $unit
        set net [[$object findITerm Q] getNet]
      }
      lockup {
        incr lockups
        set net [[$object findITerm Q] getNet]
      }
      partition {
        set inst [$object getInst]
        regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> partition_chain
        lappend through "``[$inst getName]`` chain $partition_chain"
        set net [[$inst findITerm "scan_out\[$partition_chain\]"] getNet]
      }
    }
  }
  if {$flops} {
    lappend through "``[$block getName]``"
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {unit count} $units { list $unit $count }]]
  set main [join [lmap entry [lrange $ranked 0 3] {
    if {[lindex $entry 0] eq "top level"} { format "%s %d" {*}$entry } else { format "``%s`` %d" {*}$entry }
  }] {, }]
  set by_clock [join [lmap {clock count} $clocks { format "%d ``%s``" $count $clock }] {, }]
  if {$main eq ""} { set main "none at this level" }
  if {$by_clock eq ""} { set by_clock "none at this level" }
  lappend chain_rows [list $chain "``$in_port``, ``$end_port``" [join $through {, }] $flops $lockups $by_clock $main]
}
if {[llength $chain_rows] > 1} {
  print_table "Scan chains of [$block getName]" $chain_rows
}

# BIST MAP
# Each bit of the BIST fail mask is traced back through logic to the per-macro fail flops that load
# it, and the macro of that wrapper is listed with its place.
set mask_flops [lsort -dictionary [lmap inst [$block getInsts] {
  if {![regexp {^u_mbist\.fail_mask\[([0-9]+)\]} [plain_name [$inst getName]]]} continue
  set inst
}]]
set bist_rows [list [list {BIST id} {Fail flop} Macro Master {Location (um)} Orientation]]
foreach mask $mask_flops {
  regexp {\[([0-9]+)\]} [plain_name [$mask getName]] -> bit
  set pending [list [[$mask findITerm D] getNet]]
  set seen {}
  set sources {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        set name [plain_name [$inst getName]]
        if {[regexp {^(u_[a-z_0-9]+\.bist_fail)} $name -> register]} {
          dict set sources [lindex [split $register .] 0] $register
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  if {[dict size $sources] != 1} {
    puts stderr "integration_tables: fail mask bit $bit is loaded from [dict size $sources] macro fail flops"
    exit 1
  }
  set wrapper [lindex [dict keys $sources] 0]
  set macro [$block findInst $wrapper.u_macro]
  if {$macro eq "NULL"} {
    puts stderr "integration_tables: no macro $wrapper.u_macro"
    exit 1
  }
  lassign [$macro getLocation] x y
  lappend bist_rows [list $bit "``[dict get $sources $wrapper]``" "``$wrapper.u_macro``" "``[[$macro getMaster] getName]``" \
    "[um $x], [um $y]" [$macro getOrient]]
}
if {[llength $bist_rows] > 1} {
  print_table "BIST map of [$block getName]" $bist_rows
}
