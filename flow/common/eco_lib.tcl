# RELEASED STATE
# Pins and wires of every net, and master and place of every cell, fill included.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set shapes {}
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$::shape getVia] getName] : [$via getName]}]
    } else {
      set layer [[$::shape getTechLayer] getName]
    }
    lappend shapes [list $layer [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
  }
  zlib crc32 [join [lsort $shapes] \n]
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

set nets_before [dict create]
set wires_before [dict create]
set cells_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set wires_before [$net getName] [wire_signature $net]
  }
}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The released wire of every signal and clock net is kept as the decoder reads it, so that a net
# can get it back after routing. The encoder writes it again with new junction numbers.
set wire_opcodes [dict create]
foreach kind {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set wire_opcodes [set ::odb::dbWireDecoder_$kind] $kind
}

proc wire_record {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set record {}
  while 1 {
    set opcode [$decoder next]
    switch -- [expr {[dict exists $::wire_opcodes $opcode] ? [dict get $::wire_opcodes $opcode] : ""}] {
      PATH { lappend record [list path [$decoder getLayer] [$decoder getWireType]] }
      JUNCTION { lappend record [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      SHORT { lappend record [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      VWIRE { lappend record [list virtual [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      POINT { lappend record [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      POINT_EXT { lappend record [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      VIA { lappend record [list via [$decoder getJunctionId] [$decoder getVia]] }
      TECH_VIA { lappend record [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      RECT { lappend record [list rect {*}[$decoder getRect]] }
      ITERM { lappend record [list iterm [$decoder getITerm]] }
      BTERM { lappend record [list bterm [$decoder getBTerm]] }
      RULE { lappend record [list rule [$decoder getRule]] }
      END_DECODE { return $record }
      default { error "eco: wire opcode $opcode of [[$wire getNet] getName] unknown" }
    }
  }
}
set wire_decoder [odb::dbWireDecoder]
set wire_encoder [odb::dbWireEncoder]

# A path's rule, if any, follows its opening item.
proc restore_wire {net record} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder $::wire_encoder
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  set count [llength $record]
  for {set index 0} {$index < $count} {incr index} {
    set rest [lassign [lindex $record $index] kind]
    set rule {}
    if {[lindex $record [expr {$index + 1}] 0] eq "rule"} {
      set rule [list [lindex $record [expr {$index + 1}] 1]]
    }
    switch -- $kind {
      path {
        lassign $rest layer type
        $encoder newPath $layer $type {*}$rule
      }
      junction {
        lassign $rest junction type
        $encoder newPath [dict get $junctions $junction] $type {*}$rule
      }
      short {
        lassign $rest junction layer type
        $encoder newPathShort [dict get $junctions $junction] $layer $type {*}$rule
      }
      virtual {
        lassign $rest junction layer type
        $encoder newPathVirtualWire [dict get $junctions $junction] $layer $type {*}$rule
      }
      point {
        set coordinates [lassign $rest junction]
        dict set junctions $junction [$encoder addPoint {*}$coordinates]
      }
      via {
        lassign $rest junction via
        dict set junctions $junction [$encoder addVia $via]
      }
      tech_via {
        lassign $rest junction via
        dict set junctions $junction [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}$rest
      }
      iterm {
        $encoder addITerm [lindex $rest 0]
      }
      bterm {
        $encoder addBTerm [lindex $rest 0]
      }
    }
  }
  $encoder end
}

set released_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    dict set released_wires [$net getName] [wire_record [$net getWire]]
  }
}

# QUERIES
proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc is_register {inst} {
  regexp {__(s?df|dlx|dlr)[a-z]*_[0-9]+$} [[$inst getMaster] getName]
}

proc buffer_like {inst} {
  regexp {__(buf|bufbuf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}

proc inverting {inst} {
  regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

proc inputs_of {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }
}

proc signal_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc pin_name {iterm} {
  [$iterm getMTerm] getName
}

# A register by the RTL name of its output. The instance name carries the suffix that synthesis
# gives, which the pattern matches, and escapes brackets.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![regexp $::env(REGISTER_NAME_PATTERN) [$inst getName] -> rtl]} continue
    if {[string map {\\ {}} $rtl] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers for $name"
  }
  return [lindex $found 0]
}

proc register_output {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "eco: $name has no output net"
  }
  return $net
}

# Every net that carries a signal through buffers and inverters, with 1 where it is inverted.
proc copies {net} {
  set found [dict create $net 0]
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current inverted]
    foreach iterm [signal_loads $current] {
      set inst [$iterm getInst]
      if {![buffer_like $inst] || [is_register $inst]} continue
      set next [[output_of $inst] getNet]
      if {$next eq "NULL" || [dict exists $found $next]} continue
      set parity [expr {$inverted ^ [inverting $inst]}]
      dict set found $next $parity
      lappend queue $next $parity
    }
  }
  return $found
}

# Back through buffers and inverters to the net that a logic cell, register or port drives.
proc source_of {net} {
  set inverted 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![buffer_like [$driver getInst]] || [is_register [$driver getInst]]} {
      return [list $net $inverted]
    }
    set inverted [expr {$inverted ^ [inverting [$driver getInst]]}]
    set net [[lindex [inputs_of [$driver getInst]] 0] getNet]
  }
}

# Registers in the fan-in of a net, within a number of logic levels.
proc cone_registers {net depth} {
  set found {}
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    regexp $::env(REGISTER_NAME_PATTERN) [$inst getName] -> rtl
    return [list [string map {\\ {}} $rtl]]
  }
  if {$depth == 0} {
    return $found
  }
  foreach iterm [inputs_of $inst] {
    lappend found {*}[cone_registers [$iterm getNet] [expr {$depth - ([buffer_like $inst] ? 0 : 1)}]]
  }
  lsort -unique $found
}


# LOGIC VALUES
# A cell's output from the kit's function of it, and a net's value from given register outputs
# through the logic in front of it.
proc cell_function {master} {
  if {![dict exists $::functions $master]} {
    set libraries [get_libs *]
    set function ""
    foreach port [get_lib_pins [get_name [lindex $libraries 0]]/$master/*] {
      if {[get_property $port direction] eq "output"} {
        set function [get_property $port function]
      }
    }
    if {$function eq ""} {
      error "eco: no function for $master"
    }
    dict set ::functions $master $function
  }
  dict get $::functions $master
}
set functions [dict create]

proc evaluate {inst values} {
  set key [list [[$inst getMaster] getName] $values]
  if {[dict exists $::evaluated $key]} {
    return [dict get $::evaluated $key]
  }
  set expression [cell_function [[$inst getMaster] getName]]
  foreach pin [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $values]] {
    regsub -all "\\m$pin\\M" $expression [dict get $values $pin] expression
  }
  set expression [string map {* && + || ^ ^} $expression]
  set value [expr ($expression) ? 1 : 0]
  dict set ::evaluated $key $value
  return $value
}
set evaluated [dict create]

# Values found on the way are added to the caller's assignment, so that a shared net is
# evaluated once in each row.
proc net_value {net assigned_name} {
  upvar 1 $assigned_name assigned
  if {[dict exists $assigned [$net getName]]} {
    return [dict get $assigned [$net getName]]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [is_register [$driver getInst]]} {
    error "eco: [$net getName] is not given"
  }
  set inst [$driver getInst]
  set values [dict create]
  foreach iterm [inputs_of $inst] {
    dict set values [pin_name $iterm] [net_value [$iterm getNet] assigned]
  }
  set value [evaluate $inst $values]
  dict set assigned [$net getName] $value
  return $value
}

# The truth tables of nets over the given register outputs, first register as the low bit. A net
# whose cone reaches other registers or an undriven net has none.
proc truth_tables {nets registers} {
  set sources [lmap name $registers { register_output $name }]
  set tables [dict create]
  set undefined [dict create]
  for {set row 0} {$row < (1 << [llength $sources])} {incr row} {
    set assigned [dict create]
    set bit 0
    foreach source $sources {
      dict set assigned [$source getName] [expr {($row >> $bit) & 1}]
      incr bit
    }
    foreach net $nets {
      if {[dict exists $undefined $net]} continue
      if {[catch {net_value $net assigned} value]} {
        dict set undefined $net 1
        dict unset tables $net
        continue
      }
      dict lappend tables $net $value
    }
  }
  return $tables
}

# The input values of a cell for which its output takes the value that it takes once: an AND or
# NAND of its inputs. Returns the inputs' values and that output value.
proc lone_output {inst} {
  set pins [lmap iterm [inputs_of $inst] { pin_name $iterm }]
  set rows [dict create 0 {} 1 {}]
  for {set row 0} {$row < (1 << [llength $pins])} {incr row} {
    set values [dict create]
    set bit 0
    foreach pin $pins {
      dict set values $pin [expr {($row >> $bit) & 1}]
      incr bit
    }
    dict lappend rows [evaluate $inst $values] $values
  }
  foreach value {0 1} {
    if {[llength [dict get $rows $value]] == 1} {
      return [list [lindex [dict get $rows $value] 0] $value]
    }
  }
  error "eco: [$inst getName] is no AND or NAND of its inputs"
}

# Nets in the fan-out of a register within a number of logic levels, buffers not counted.
proc fanout_nets {net depth} {
  set found [dict create $net 1]
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [signal_loads $current] {
        set inst [$iterm getInst]
        if {[is_register $inst]} continue
        set output [[output_of $inst] getNet]
        if {$output eq "NULL" || [dict exists $found $output]} continue
        dict set found $output 1
        lappend next $output
      }
    }
    set frontier $next
  }
  dict keys $found
}

# CLUSTERS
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
  error "eco: no spare clusters in $::env(ECO_START)"
}
dict for {name fields} $clusters {
  lassign [dict get $fields box] x0 y0 x1 y1
  dict set clusters $name centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# A leaf is ungated when buffers and inverters alone lead back to the clock port.
proc clock_port {net} {
  lassign [source_of $net] source
  set bterms [$source getBTerms]
  if {[llength $bterms] == 0} {
    return ""
  }
  [lindex $bterms 0] getName
}

# SPARE STATES
# A listed spare has every signal pin connected. A spare that is not listed keeps its released
# state: every input but a flop's CLK on its own cluster's tie net, and its outputs and diode pins
# open but the tie cell's LO.
proc check_spares {} {
  set listed [dict create]
  foreach entry $::used_spares {
    dict set listed [lindex $entry 0] 1
  }
  set errors {}
  dict for {cluster fields} $::clusters {
    set low [$::block findNet ${cluster}_low]
    dict for {kind inst} [dict get $fields cells] {
      set name [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        set pin [pin_name $iterm]
        if {[dict exists $listed $name]} {
          if {$net eq "NULL"} {
            lappend errors "$name/$pin is open"
          }
        } elseif {[$iterm isInputSignal] && ![string match diode* $kind]} {
          if {$net ne $low && !([string match flop* $kind] && $pin eq "CLK")} {
            lappend errors "$name/$pin is on $net_name, not on ${cluster}_low, and $name is not listed as used"
          }
        } elseif {$net ne "NULL" && !([string match tie* $kind] && $pin eq "LO")} {
          lappend errors "$name/$pin is on $net_name, and $name is not listed as used"
        }
      }
    }
  }
  if {[llength $errors] > 0} {
    error "eco: spares left their released state: [join [lrange $errors 0 9] {; }]"
  }
}

# ROUTE
# Only the nets whose pins changed lose their wires. The router may still move released wires
# next to them, which is counted below.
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

proc wire_length {net} {
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0
  }
  [$net getWire] getLength
}

set route_round 0
proc route {} {
  set report $::reports/eco_route_drc_[incr ::route_round].rpt
  foreach call {1 2 3} {
    detailed_route -output_drc $report \
      -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer -verbose 1
    if {[file size $report] == 0} return
  }
  error "eco: router violations remain, see $report"
}

# ANTENNAS
# Every net of the top is checked after each routing. A released net that fails with its pins as
# released gets its released wire back, and the changed or rerouted nets whose wires come within
# spacing of it are routed again round it. A changed net that fails is routed again with bridges
# alone, which jump to a higher layer near the gate, and what still fails takes an open diode_2
# of the nearest cluster within reach of the failing gate. A net that still fails stops the ECO.
proc rerouted_nets {} {
  set changed_names [dict create]
  foreach net [changed_nets] {
    dict set changed_names [$net getName] 1
  }
  set rerouted {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![dict exists $::wires_before $name] || [dict exists $changed_names $name]} continue
    if {[wire_signature $net] ne [dict get $::wires_before $name]} {
      lappend rerouted $net
    }
  }
  return $rerouted
}

# Failing nets, each with its failing gate pins as the report names them.
set check_round 0
set fault_net ""
proc antenna_check {} {
  set report $::reports/eco_antennas_[incr ::check_round].rpt
  set count [check_antennas -report_file $report]
  set source [open $report]
  set lines [split [read $source] \n]
  close $source
  set failing [dict create]
  set name ""
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      if {[$::block findNet $name] eq "NULL"} {
        error "eco: no net $name, as $report names it"
      }
      dict set failing $name {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin] && $name ne ""} {
      dict lappend failing $name $pin
    }
  }
  if {$count > 0 && [dict size $failing] == 0} {
    error "eco: $count antenna violations but no net named in $report"
  }
  if {$::fault_net ne "" && ![dict exists $failing [$::fault_net getName]]} {
    dict set failing [$::fault_net getName] [list [$::fault_pin getName]]
    puts "eco: fault: [$::fault_net getName] taken as failing at [$::fault_pin getName]"
  }
  puts "eco: antenna check $::check_round: [dict size $failing] nets failing [dict keys $failing]"
  return $failing
}

proc layer_spacing {layer} {
  if {![dict exists $::spacings $layer]} {
    dict set ::spacings $layer [[[$::db getTech] findLayer $layer] getSpacing]
  }
  dict get $::spacings $layer
}
set spacings [dict create]

# Wire shapes by layer, a via as its outline on its cut and both metal layers.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set bottom [$via getBottomLayer]
      set layers [list [$bottom getName] [[$bottom getUpperLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$::shape getTechLayer] getName]]
    }
    foreach layer $layers {
      lappend shapes [list $layer [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
    }
  }
  return $shapes
}

proc shapes_conflict {first second} {
  foreach a $first {
    lassign $a layer ax0 ay0 ax1 ay1
    set gap [layer_spacing $layer]
    foreach b $second {
      lassign $b other bx0 by0 bx1 by1
      if {$other eq $layer && $ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap} {
        return 1
      }
    }
  }
  return 0
}

# The released wire goes back as it was. The router rips up and moves any wire that is in its way,
# wire type and dont_touch notwithstanding, so while the nets in conflict are routed again the
# released net is made special and its shapes stand as obstructions. Its wire is put back after,
# and a last routing must leave it as released.
set restored [dict create]
proc restore_released {nets} {
  global_route -start_incremental
  set names {}
  set shapes {}
  foreach net $nets {
    restore_wire $net [dict get $::released_wires [$net getName]]
    dict set ::restored [$net getName] 1
    lappend names [$net getName]
    lappend shapes {*}[wire_shapes $net]
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    puts "eco: [$net getName] gets its released wire back"
  }
  set obstructions {}
  foreach item $shapes {
    lassign $item layer x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $::block [[$::db getTech] findLayer $layer] $x0 $y0 $x1 $y1]
  }
  set rerouting {}
  foreach other [concat [changed_nets] [rerouted_nets]] {
    if {[$other getName] in $names || [$other getWire] eq "NULL"} continue
    if {[shapes_conflict [wire_shapes $other] $shapes]} {
      lappend rerouting [$other getName]
      odb::dbWire_destroy [$other getWire]
    }
  }
  puts "eco: routed again round the released wires: [expr {[llength $rerouting] ? $rerouting : "none"}]"
  global_route -end_incremental -congestion_report_file $::reports/eco_congestion.rpt
  route
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $nets {
    $net clearSpecial
    restore_wire $net [dict get $::released_wires [$net getName]]
  }
  route
  foreach net $nets {
    set same [expr {[wire_signature $net] eq [dict get $::wires_before [$net getName]]}]
    puts "eco: [$net getName] wire equals its released wire after routing: [expr {$same ? "yes" : "no"}]"
    if {!$same} {
      error "eco: the router moved the released wire of [$net getName] again"
    }
  }
}

# Released nets that fail get their released wires back until none fails. One that fails with its
# released wire stops the ECO, since the base release was signed off with it.
proc mend_released {failing} {
  while 1 {
    set changed_names [dict create]
    foreach net [changed_nets] {
      dict set changed_names [$net getName] 1
    }
    set released {}
    dict for {name pins} $failing {
      if {[dict exists $changed_names $name] || ![dict exists $::released_wires $name]} continue
      if {[dict exists $::restored $name]} {
        error "eco: released net $name fails the antenna rule with its released wire, see $::reports/eco_antennas_$::check_round.rpt"
      }
      lappend released [$::block findNet $name]
    }
    if {[llength $released] == 0} {
      return $failing
    }
    restore_released $released
    set failing [antenna_check]
  }
}

proc failing_gate {net pins} {
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "eco: no failing gate of [$net getName] among [join $pins {, }]"
}

# The nearest cluster to the gate that has an open diode_2 within reach of it. The reach is the
# side of the clusters' squares.
set diode_reach [expr {150 * $dbu}]
proc open_diode {gate} {
  set target [location [$gate getInst]]
  set order [lsort -integer -index 1 [lmap {name fields} $::clusters {
    list $name [distance [dict get $fields centre] $target]
  }]]
  foreach entry $order {
    lassign $entry name centre
    foreach kind {diode0 diode1} {
      if {![dict exists $::clusters $name cells $kind]} continue
      set diode [dict get $::clusters $name cells $kind]
      if {[[$diode findITerm DIODE] getNet] ne "NULL"} continue
      set length [distance [location $diode] $target]
      if {$length <= $::diode_reach} {
        return [list $diode $name $centre $length]
      }
    }
  }
  return ""
}

# The mending rounds: released wires back, then a layer jump, then the clusters' open diodes.
proc mend_antennas {} {
  set failing [mend_released [antenna_check]]
  if {[dict size $failing] > 0} {
    global_route -start_incremental
    foreach name [dict keys $failing] {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::reports/eco_congestion.rpt
    puts "eco: layer jump on [dict keys $failing]"
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
    route
    set failing [mend_released [antenna_check]]
  }
  if {[dict size $failing] > 0} {
    global_route -start_incremental
    dict for {name pins} $failing {
      set net [$::block findNet $name]
      set gate [failing_gate $net $pins]
      set choice [open_diode $gate]
      if {$choice eq ""} {
        error "eco: no open diode_2 within [um $::diode_reach] um of [$gate getName] for $name"
      }
      lassign $choice diode cluster centre length
      [$diode findITerm DIODE] connect $net
      use $diode "antenna diode on $name at [$gate getName]"
      puts "eco: [$diode getName] joins $name, [um $length] um from [$gate getName], in $cluster, the nearest cluster\
        with an open diode_2 (centre [um $centre] um away)"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::reports/eco_congestion.rpt
    route
    set failing [mend_released [antenna_check]]
  }
  if {[dict size $failing] > 0} {
    error "eco: antenna violations remain after the layer jump and the diodes on [dict keys $failing],\
      see $::reports/eco_antennas_$::check_round.rpt"
  }
  file copy -force $::reports/eco_antennas_$::check_round.rpt $::reports/eco_antennas.rpt
}

# Every cell, fill included, must keep its master, place and orientation.
proc check_cells {} {
  set cells_after [dict create]
  foreach inst [$::block getInsts] {
    dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  if {$cells_after ne $::cells_before} {
    set differing [lmap name [lsort -unique [concat [dict keys $::cells_before] [dict keys $cells_after]]] {
      expr {[dict exists $::cells_before $name] && [dict exists $cells_after $name] &&
        [dict get $::cells_before $name] eq [dict get $cells_after $name] ? [continue] : $name}
    }]
    error "eco: cells changed: [lrange $differing 0 19]"
  }
}

proc use {inst role} {
  lappend ::used_spares [list [$inst getName] $role]
  puts "eco: spare [$inst getName] ([[$inst getMaster] getName]) $role"
}
