source $::env(FLOW_DIR)/common/stage.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_START)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set db [ord::get_db]
set block [ord::get_db_block]
set reports $results/reports
set dbu [$block getDbUnitsPerMicron]

# FAULTS
# ECO3_FAULT breaks one step on purpose so that the stage's own checks are seen to fail (make
# test-eco3). The flow never sets it.
set fault [expr {[info exists ::env(ECO3_FAULT)] ? $::env(ECO3_FAULT) : ""}]
if {$fault ni {"" moved_cell unlisted_spare released_antenna changed_antenna}} {
  error "eco: unknown fault $fault"
}
if {$fault ne ""} {
  puts "eco: fault $fault"
}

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

# ADDRESS DECODE
# The register address is request_payload[23:16]. A select is the net whose function over these
# bits is one address, found by its truth table among the nets that the address bits drive.
set address_bits {}
foreach bit {16 17 18 19 20 21 22 23} {
  lappend address_bits "u_node.request_payload\[$bit\]"
}
set decode_nets [dict create]
foreach bit $address_bits {
  foreach net [fanout_nets [register_output $bit] 4] {
    dict set decode_nets $net 1
  }
}
set decode_tables [truth_tables [dict keys $decode_nets] $address_bits]
proc address_select {address} {
  set expected {}
  for {set row 0} {$row < 256} {incr row} {
    lappend expected [expr {$row == $address}]
  }
  set inverse [lmap value $expected { expr {!$value} }]
  set found {}
  dict for {net table} $::decode_tables {
    if {$table eq $expected} {
      lappend found [list $net 0]
    } elseif {$table eq $inverse} {
      lappend found [list $net 1]
    }
  }
  if {[llength $found] == 0} {
    error "eco: no net selects address $address"
  }
  return $found
}
set control_selects [address_select 0]
set status_selects [address_select 1]
set cycles_selects [address_select 3]
puts "eco: address selects CONTROL [lmap entry $control_selects { [lindex $entry 0] getName }],\
  STATUS [lmap entry $status_selects { [lindex $entry 0] getName }], BIST_CYCLES [lmap entry $cycles_selects { [lindex $entry 0] getName }]"

# A cell that takes one of the given nets, or a buffered copy of it, and whose other inputs reach
# a given register within a few levels.
proc gate_on {entries pattern {depth 3}} {
  set found {}
  foreach entry $entries {
    lassign $entry net inverted
    dict for {copy parity} [copies $net] {
      foreach iterm [signal_loads $copy] {
        set inst [$iterm getInst]
        if {[buffer_like $inst] || [is_register $inst]} continue
        foreach other [inputs_of $inst] {
          if {$other eq $iterm} continue
          if {[lsearch -glob [cone_registers [$other getNet] $depth] $pattern] >= 0} {
            lappend found [list $inst $iterm [expr {$inverted ^ $parity}] $other]
          }
        }
      }
    }
  }
  return $found
}

# CLEAR TERM
# An accepted CONTROL write is the AND of the CONTROL select, the write bit request_payload[24],
# the request and no BIST. The gate that takes the select and the write bit gives it, at the value
# that its output takes for one input combination only.
set write_gates [gate_on $control_selects {u_node.request_payload\[24\]}]
if {[llength $write_gates] == 0} {
  error "eco: no gate combines the CONTROL select with the write bit"
}
if {[llength [lsort -unique [lmap entry $write_gates { [lindex $entry 0] getName }]]] != 1} {
  error "eco: several gates combine the CONTROL select with the write bit: [lmap entry $write_gates { [lindex $entry 0] getName }]"
}
lassign [lindex $write_gates 0] write_gate select_pin select_inverted
lassign [lone_output $write_gate] lone_inputs lone_value
if {[dict get $lone_inputs [pin_name $select_pin]] != !$select_inverted} {
  error "eco: [$write_gate getName] does not take the CONTROL select as an AND"
}
set control_write [[output_of $write_gate] getNet]
set control_write_inverted [expr {!$lone_value}]
puts "eco: CONTROL write [$control_write getName] from [$write_gate getName] ([[$write_gate getMaster] getName]), inverted $control_write_inverted"
if {!$control_write_inverted} {
  error "eco: the CONTROL write is found true-high, and the clear term takes its complement"
}
set start_bit [register_output {u_node.request_payload[2]}]

# STATUS LOAD
# The response register loads the read data when a read or an accepted write comes and no BIST
# start is being answered. That load term meets the BIST_CYCLES select in front of
# response_data[12], and the STATUS select elsewhere.
set response [register {u_control.response_data[12]}]
set response_d [$response findITerm D]
set response_next [$response_d getNet]
set response_cone [dict create]
foreach net [list $response_next] {
  set driver [driver_of $net]
  foreach iterm [inputs_of [$driver getInst]] {
    dict set response_cone [[$iterm getNet] getName] 1
  }
}
set load_net ""
foreach entry $cycles_selects {
  lassign $entry net inverted
  dict for {copy parity} [copies $net] {
    foreach iterm [signal_loads $copy] {
      set inst [$iterm getInst]
      if {[buffer_like $inst]} continue
      if {![dict exists $response_cone [[[output_of $inst] getNet] getName]]} continue
      foreach other [inputs_of $inst] {
        if {$other ne $iterm} {
          set load_net [$other getNet]
        }
      }
    }
  }
}
if {$load_net eq ""} {
  error "eco: no load term beside the BIST_CYCLES select in front of [$response getName]"
}
set status_load ""
foreach entry $status_selects {
  lassign $entry net inverted
  dict for {copy parity} [copies $net] {
    foreach iterm [signal_loads $copy] {
      set inst [$iterm getInst]
      set inputs [inputs_of $inst]
      if {[llength $inputs] != 2 || [buffer_like $inst]} continue
      if {[lsearch [lmap other $inputs { $other getNet }] $load_net] < 0} continue
      lassign [lone_output $inst] lone_inputs lone_value
      if {[dict get $lone_inputs [pin_name $iterm]] != !($inverted ^ $parity)} continue
      set status_load [[output_of $inst] getNet]
      set status_load_inverted [expr {!$lone_value}]
    }
  }
}
if {$status_load eq ""} {
  error "eco: no STATUS load term from [$load_net getName]"
}
puts "eco: load term [$load_net getName], STATUS load [$status_load getName], inverted $status_load_inverted"

# SET TERM
# The admission gate takes next_valid and admit_room, each through buffers and inverters, and
# with hold and quiesce it gives the admission less the completed event. That one is ANDed after
# the gate. The set term is taken from the same nets, with admit_room of the opposite sense.
set next_valid [register_output u_row_scheduler.next_valid]
set scoring [register_output u_row_scheduler.scoring]
set hold [register_output u_control.hold]
set quiesce [register_output u_control.quiesce]
set admit_room [register_output u_result_buffer.admit_room]
set next_valid_copies [copies $next_valid]
set admit_room_copies [copies $admit_room]
set admission ""
dict for {copy parity} $next_valid_copies {
  foreach iterm [signal_loads $copy] {
    set inst [$iterm getInst]
    if {[buffer_like $inst] || [is_register $inst]} continue
    foreach other [inputs_of $inst] {
      if {[dict exists $admit_room_copies [$other getNet]]} {
        set admission $inst
        set room_net [$other getNet]
        set room_inverted [dict get $admit_room_copies $room_net]
      }
    }
  }
}
if {$admission eq ""} {
  error "eco: no gate takes both next_valid and admit_room"
}

# The admission gate's output with every input at its admitting value, and with admit_room low.
set hold_copies [copies $hold]
set quiesce_copies [copies $quiesce]
set admitting [dict create]
set refused [dict create]
foreach iterm [inputs_of $admission] {
  set net [$iterm getNet]
  set pin [pin_name $iterm]
  if {[dict exists $next_valid_copies $net]} {
    set value [expr {0 ^ [dict get $next_valid_copies $net]}]
  } elseif {[dict exists $hold_copies $net]} {
    set value [expr {0 ^ [dict get $hold_copies $net]}]
  } elseif {[dict exists $quiesce_copies $net]} {
    set value [expr {0 ^ [dict get $quiesce_copies $net]}]
  } elseif {$net eq $room_net} {
    set value [expr {1 ^ $room_inverted}]
    dict set refused $pin [expr {!$value}]
  } else {
    error "eco: [$admission getName] input $pin is none of next_valid, hold, quiesce or admit_room"
  }
  dict set admitting $pin $value
  if {![dict exists $refused $pin]} {
    dict set refused $pin $value
  }
}
set admit_value [evaluate $admission $admitting]
if {[evaluate $admission $refused] == $admit_value} {
  error "eco: [$admission getName] does not follow admit_room"
}

# complete_valid is the other input of the AND after the admission gate, true where that AND
# takes its lone value with the admission gate's output at its admitting value.
set after ""
dict for {copy parity} [copies [[output_of $admission] getNet]] {
  foreach iterm [signal_loads $copy] {
    if {![buffer_like [$iterm getInst]]} {
      lappend after $iterm
    }
  }
}
if {[llength $after] != 1} {
  error "eco: [$admission getName] drives [llength $after] logic cells"
}
set after_gate [$after getInst]
if {[llength [inputs_of $after_gate]] != 2} {
  error "eco: [$after_gate getName] after the admission gate has not two inputs"
}
foreach iterm [inputs_of $after_gate] {
  if {$iterm ne $after} {
    set complete_net [$iterm getNet]
    set complete_pin [pin_name $iterm]
  }
}
if {[lsearch -glob [cone_registers $complete_net 4] {u_tracker.taken*}] < 0} {
  error "eco: [$complete_net getName] at [$after_gate getName] does not come from the tracker's counts"
}
lassign [lone_output $after_gate] lone_inputs lone_value
if {[dict get $lone_inputs [pin_name $after]] != $admit_value} {
  error "eco: [$after_gate getName] does not pass the admission"
}
if {[dict get $lone_inputs $complete_pin] != 1} {
  error "eco: complete_valid is found inverted at [$after_gate getName]"
}
puts "eco: admission gate [$admission getName], admit_room [$room_net getName] (inverted $room_inverted),\
  complete_valid [$complete_net getName] at [$after_gate getName]"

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

# The flag's cluster is the one with a spare flop on a clk leaf that lies nearest to the
# scheduler's admission registers, core_control's registers and the response register together.
set anchors [lmap name {u_row_scheduler.next_valid u_control.hold {u_control.response_data[12]}} { location [register $name] }]
set flag_cluster ""
dict for {name fields} $clusters {
  set flop ""
  foreach kind {flop0 flop1} {
    if {![dict exists $fields cells $kind]} continue
    set clock [[[dict get $fields cells $kind] findITerm CLK] getNet]
    if {$clock ne "NULL" && [clock_port $clock] eq "clk"} {
      set flop [dict get $fields cells $kind]
      break
    }
  }
  if {$flop eq ""} continue
  set cost 0
  foreach anchor $anchors {
    incr cost [distance [dict get $fields centre] $anchor]
  }
  if {$flag_cluster eq "" || $cost < $flag_cost} {
    set flag_cluster $name
    set flag_cost $cost
    set flag $flop
  }
}
if {$flag_cluster eq ""} {
  error "eco: no cluster has a spare flop on a clk leaf"
}
set cells [dict get $clusters $flag_cluster cells]
set tie [dict get $cells tie0]
set low [[$tie findITerm LO] getNet]

# The read path's multiplexer comes from the cluster nearest the response register, other than
# the flag's.
set read_cluster ""
dict for {name fields} $clusters {
  if {$name eq $flag_cluster || ![dict exists $fields cells mux0]} continue
  set length [distance [dict get $fields centre] [location $response]]
  if {$read_cluster eq "" || $length < $read_length} {
    set read_cluster $name
    set read_length $length
  }
}
set read_tie [dict get $clusters $read_cluster cells tie0]
set read_low [[$read_tie findITerm LO] getNet]
set read_mux [dict get $clusters $read_cluster cells mux0]
puts "eco: flag in $flag_cluster, [um $flag_cost] um from the scheduler, core_control and the response register;\
  read path in $read_cluster, [um $read_length] um from [$response getName]"

# REWIRING
set used_spares {}
set cut {}

proc use {inst role} {
  lappend ::used_spares [list [$inst getName] $role]
  puts "eco: spare [$inst getName] ([[$inst getMaster] getName]) $role"
}

# A spare pin leaves its tie; a released pin that is cut is recorded with its old net.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[string match spare_* [$inst getName]]} {
      if {$old ne $::low && $old ne $::read_low} {
        error "eco: [$iterm getName] is on [$old getName], not on a tie net"
      }
    } else {
      lappend ::cut [list [$iterm getName] [$old getName]]
      puts "eco: cut [$iterm getName] from [$old getName]"
    }
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc spare {kind} {
  if {![dict exists $::cells $kind]} {
    error "eco: $::flag_cluster has no spare $kind"
  }
  dict get $::cells $kind
}

# RESET
# The net on RESET_B of core_control's own registers. Every such net must lead back through
# buffers to one source, the synchronizer's test-mode bypass, and the one of the register nearest
# the flag is taken.
set reset_sources {}
set reset_net ""
foreach inst [$block getInsts] {
  if {![regexp $::env(REGISTER_NAME_PATTERN) [$inst getName] -> rtl] || ![string match u_control.* $rtl]} continue
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lassign [source_of [$pin getNet]] source inverted
  lappend reset_sources [list [$source getName] $inverted]
  set length [distance [location $inst] [location $flag]]
  if {$reset_net eq "" || $length < $reset_length} {
    set reset_net [$pin getNet]
    set reset_length $length
    set reset_register $inst
  }
}
set reset_sources [lsort -unique $reset_sources]
if {[llength $reset_sources] != 1} {
  error "eco: core_control's registers take their reset from [join $reset_sources {, }]"
}
set reset_driver [driver_of [$block findNet [lindex $reset_sources 0 0]]]
puts "eco: core_control reset [$reset_net getName] of [$reset_register getName], from [lindex $reset_sources 0 0]\
  driven by [[$reset_driver getInst] getName] ([[[$reset_driver getInst] getMaster] getName])"

# FLAG LOGIC
# next = set OR (flag AND NOT clear), with
#   set   = !(hold | quiesce) & !(scoring | next_valid) & complete_valid & !admit_room
#   clear = control_write & !request_data[2]
set flag_out [new_net ${flag_cluster}_ring_wait]
set unblocked [new_net ${flag_cluster}_unblocked]
set slot_free [new_net ${flag_cluster}_slot_free]
set not_ready [new_net ${flag_cluster}_not_ready]
set room_short_n [new_net ${flag_cluster}_room_short_n]
set set_term [new_net ${flag_cluster}_room_wait]
set kept_n [new_net ${flag_cluster}_kept_n]
set kept [new_net ${flag_cluster}_kept]
set next_state [new_net ${flag_cluster}_ring_wait_next]
set high [new_net ${flag_cluster}_high]

global_route -start_incremental
use $tie "tie cell: HI drives ${flag_cluster}_high, the constant 1 on aoi0/A2 and mux0/A1"
[$tie findITerm HI] connect $high

set gate [spare nor0]
use $gate "ring_wait set term: NOR of hold and quiesce"
rewire $gate A $hold
rewire $gate B $quiesce
rewire $gate Y $unblocked

set gate [spare nor1]
use $gate "ring_wait set term: NOR of scoring and next_valid"
rewire $gate A $scoring
rewire $gate B $next_valid
rewire $gate Y $slot_free

set gate [spare nand0]
use $gate "ring_wait set term: NAND of the two NORs"
rewire $gate A $unblocked
rewire $gate B $slot_free
rewire $gate Y $not_ready

# admit_room is tapped where the admission gate takes it. Taken true-high, it needs an inverter.
if {$room_inverted} {
  set room_low $room_net
} else {
  set room_low [new_net ${flag_cluster}_room_low]
  set gate [spare inv1]
  use $gate "ring_wait set term: inverts admit_room"
  rewire $gate A $room_net
  rewire $gate Y $room_low
}
set gate [spare nand1]
use $gate "ring_wait set term: NAND of complete_valid and NOT admit_room"
rewire $gate A $complete_net
rewire $gate B $room_low
rewire $gate Y $room_short_n

set gate [spare aoi0]
use $gate "ring_wait set term: NOR of the two NANDs (A2 on the tie's HI)"
rewire $gate A1 $not_ready
rewire $gate A2 $high
rewire $gate B1 $room_short_n
rewire $gate Y $set_term

set gate [spare oai0]
use $gate "ring_wait hold term: NOT (flag AND NOT clear)"
rewire $gate A1 $control_write
rewire $gate A2 $start_bit
rewire $gate B1 $flag_out
rewire $gate Y $kept_n

set gate [spare inv0]
use $gate "ring_wait hold term: inverter"
rewire $gate A $kept_n
rewire $gate Y $kept

set gate [spare mux0]
use $gate "ring_wait next state: set term selects the tie's HI over the hold term"
rewire $gate A0 $kept
rewire $gate A1 $high
rewire $gate S $set_term
rewire $gate X $next_state

use $flag "ring_wait register (STATUS bit 12)"
rewire $flag D $next_state
rewire $flag RESET_B $reset_net
rewire $flag Q $flag_out

# READ PATH
# The STATUS load selects the flag in front of response_data[12]. Under that load the released
# next value is 0, since bit 12 of STATUS was constant, so the multiplexer adds the bit alone.
set read_next [new_net ${read_cluster}_response_bit12]
use $read_mux "STATUS bit 12 into response_data\[12\]"
if {$status_load_inverted} {
  rewire $read_mux A0 $flag_out
  rewire $read_mux A1 $response_next
} else {
  rewire $read_mux A0 $response_next
  rewire $read_mux A1 $flag_out
}
rewire $read_mux S $status_load
rewire $read_mux X $read_next
rewire $response D $read_next

# SCAN CHAIN
# The flag goes between two chained clk flops, the second taking the first's output on SCD, with
# the pair nearest the flag preferred on the flag's own leaf.
set flag_leaf [[$flag findITerm CLK] getNet]
set link ""
foreach inst [$block getInsts] {
  if {![is_register $inst] || [string match spare_* [$inst getName]]} continue
  set scan_in [$inst findITerm SCD]
  set clock [$inst findITerm CLK]
  if {$scan_in eq "NULL" || $clock eq "NULL" || [$scan_in getNet] eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[clock_port [$clock getNet]] ne "clk"} continue
  set previous [driver_of [$scan_in getNet]]
  if {$previous eq "NULL" || ![is_register [$previous getInst]] || [pin_name $previous] ne "Q"} continue
  set previous [$previous getInst]
  if {[clock_port [[$previous findITerm CLK] getNet]] ne "clk"} continue
  set cost [expr {[distance [location $inst] [location $flag]] + [distance [location $previous] [location $flag]]}]
  if {[$clock getNet] ne $flag_leaf} {
    incr cost [expr {1000 * $dbu}]
  }
  if {$link eq "" || $cost < $link_cost} {
    set link [list $previous $inst]
    set link_cost $cost
  }
}
if {$link eq ""} {
  error "eco: no chained pair of clk flops"
}
lassign $link chain_before chain_after
set chain_net [[$chain_after findITerm SCD] getNet]
set scan_enable [[$chain_after findITerm SCE] getNet]
puts "eco: chain link [$chain_before getName] -> [$chain_after getName] on [[[$chain_after findITerm CLK] getNet] getName]"
rewire $flag SCD $chain_net
rewire $chain_after SCD $flag_out
rewire $flag SCE $scan_enable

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

if {$fault eq "unlisted_spare"} {
  set gate [spare xnor0]
  rewire $gate A $set_term
  puts "eco: fault: [$gate getName]/A on [$set_term getName], not listed"
}
check_spares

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

set changed [changed_nets]
set length_before [dict create]
foreach net $changed {
  dict set length_before [$net getName] [wire_length $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] nets to route: [lmap net $changed { $net getName }]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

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
route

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
# released wire stops the ECO, since release 1.2 signed it off so.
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

if {$fault eq "released_antenna"} {
  set fault_candidates [lsort [lmap net [rerouted_nets] { $net getName }]]
  if {[llength $fault_candidates] == 0} {
    error "eco: fault released_antenna: no released net was rerouted"
  }
  set fault_net [$block findNet [lindex $fault_candidates 0]]
  set fault_pin [lindex [signal_loads $fault_net] 0]
} elseif {$fault eq "changed_antenna"} {
  set fault_net $complete_net
  foreach iterm [signal_loads $fault_net] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      set fault_pin $iterm
    }
  }
}

set failing [mend_released [antenna_check]]
if {[dict size $failing] > 0} {
  global_route -start_incremental
  foreach name [dict keys $failing] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  puts "eco: layer jump on [dict keys $failing]"
  repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
  route
  set failing [mend_released [antenna_check]]
}
if {[dict size $failing] > 0} {
  global_route -start_incremental
  dict for {name pins} $failing {
    set net [$block findNet $name]
    set gate [failing_gate $net $pins]
    set choice [open_diode $gate]
    if {$choice eq ""} {
      error "eco: no open diode_2 within [um $diode_reach] um of [$gate getName] for $name"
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
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  route
  set failing [mend_released [antenna_check]]
}
if {[dict size $failing] > 0} {
  error "eco: antenna violations remain after the layer jump and the diodes on [dict keys $failing],\
    see $reports/eco_antennas_$check_round.rpt"
}
file copy -force $reports/eco_antennas_$check_round.rpt $reports/eco_antennas.rpt

# BASE LAYERS
# Every cell, fill included, must keep its master, place and orientation.
if {$fault eq "moved_cell"} {
  set site_width [[[$admission getMaster] getSite] getWidth]
  lassign [$admission getLocation] x y
  $admission setLocation [expr {$x + $site_width}] $y
  puts "eco: fault: [$admission getName] moved by [um $site_width] um"
}
set cells_after [dict create]
foreach inst [$block getInsts] {
  dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
  set differing [lmap name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
    expr {[dict exists $cells_before $name] && [dict exists $cells_after $name] &&
      [dict get $cells_before $name] eq [dict get $cells_after $name] ? [continue] : $name}
  }]
  error "eco: cells changed: [lrange $differing 0 19]"
}

# REROUTED NEIGHBOURS
# Released nets whose pins stayed but whose wires differ from release 1.2's.
set changed [changed_nets]
set rerouted [lmap net [rerouted_nets] { $net getName }]
puts "eco: [llength $rerouted] released nets besides the changed ones got new wires: [lrange $rerouted 0 49]"
check_spares

# RECORD
foreach net $changed {
  set name [$net getName]
  if {![dict exists $length_before $name]} {
    dict set length_before $name 0
  }
  puts "eco: net $name [um [wire_length $net]] um, released [um [dict get $length_before $name]] um"
}
set spare_list [open $results/used_spares.txt w]
puts $spare_list "# Spare cells that release 1.3 uses, with the role of each"
foreach entry $used_spares {
  puts $spare_list [join $entry " "]
}
close $spare_list

set record [open $results/eco_record.tcl w]
puts $record [list set eco_flag [$flag getName]]
puts $record [list set eco_read_mux [$read_mux getName]]
puts $record [list set eco_set_gate [[dict get $cells aoi0] getName]]
puts $record [list set eco_hold_gate [[dict get $cells oai0] getName]]
puts $record [list set eco_response [$response getName]]
puts $record [list set eco_chain_before [$chain_before getName]]
puts $record [list set eco_chain_after [$chain_after getName]]
puts $record [list set eco_set_nets [lmap net [list $hold $quiesce $scoring $next_valid $room_net $complete_net] { $net getName }]]
puts $record [list set eco_clear_nets [lmap net [list $control_write $start_bit] { $net getName }]]
puts $record [list set eco_tapped [lmap net [list $hold $quiesce $scoring $next_valid $room_net $complete_net \
  $control_write $start_bit $status_load $response_next $reset_net $chain_net] { $net getName }]]
puts $record [list set eco_length_before $length_before]
puts $record [list set eco_rerouted $rerouted]
puts $record [list set eco_cut $cut]
close $record
puts "eco: [llength $used_spares] spares used, [llength $cut] released connections cut"

save_stage 8_eco
