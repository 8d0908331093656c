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

source $::env(FLOW_DIR)/common/eco_lib.tcl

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

if {$fault eq "unlisted_spare"} {
  set gate [spare xnor0]
  rewire $gate A $set_term
  puts "eco: fault: [$gate getName]/A on [$set_term getName], not listed"
}
check_spares

# ROUTE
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

route

# ANTENNAS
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

mend_antennas

# BASE LAYERS
if {$fault eq "moved_cell"} {
  set site_width [[[$admission getMaster] getSite] getWidth]
  lassign [$admission getLocation] x y
  $admission setLocation [expr {$x + $site_width}] $y
  puts "eco: fault: [$admission getName] moved by [um $site_width] um"
}
check_cells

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
