source $::env(FLOW_DIR)/common/stage.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_START)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {master left right} $placement_padding {
  set_placement_padding -masters $master -left $left -right $right
}

set db [ord::get_db]
set block [ord::get_db_block]
set reports $results/reports
set dbu [$block getDbUnitsPerMicron]

# RELEASED STATE
# Pins of every net and masters of every cell, to find the nets whose wires must go.
set nets_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# QUERIES
proc buffer_like {inst} {
  regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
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

proc signal_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# From an input port, through buffers and inverters that are the only load of their net, to the
# first net that fans out into logic. Returns that net and whether it carries the port inverted.
proc port_logic_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set inverted 0
  while 1 {
    set loads [signal_loads $net]
    if {[llength $loads] != 1 || ![buffer_like [[lindex $loads 0] getInst]]} {
      return [list $net $inverted]
    }
    set inst [[lindex $loads 0] getInst]
    set inverted [expr {$inverted ^ [inverting $inst]}]
    set net [[output_of $inst] getNet]
  }
}

# Back from a net through buffers to the net that a logic cell drives.
proc buffered_source {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![buffer_like [$driver getInst]] || [inverting [$driver getInst]]} {
      return $net
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set net [$input getNet]
  }
}

proc flop {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the released layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [location $inst] ix iy
    incr x $ix
    incr y $iy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# NEW CELLS AND NETS
set new_insts {}
set new_targets [dict create]

proc add_cell {master name target} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::new_insts $inst
  dict set ::new_targets $name $target
  return $inst
}

proc add_net {name} {
  odb::dbNet_create $::block $name
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc move_loads {from to} {
  foreach iterm [signal_loads $from] {
    $iterm disconnect
    $iterm connect $to
  }
}

# REGISTER NAMES
# The new registers carry the names that synthesis gives them in the patched RTL, so that
# equivalence pairs them. The formats of those names come from the environment.
proc register_name {base {bit ""}} {
  if {$bit eq ""} {
    return [format $::env(REGISTER_NAME_PLAIN) $base]
  }
  return [format $::env(REGISTER_NAME_CLEARED) "$base\\\[$bit\\\]"]
}
set output_register_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend output_register_bits [flop [format $::env(REGISTER_NAME_CLEARED) "reg_ring_out_data\\\[$bit\\\]"]]
}
set output_valid [flop [format $::env(REGISTER_NAME_CLEARED) reg_ring_out_valid]]
set output_register [concat $output_register_bits [list $output_valid]]
set node_bits {28 29 30}
set core_bits {2 3}
set stages 5

# The first stage of the side register is entry_node, the others passing_node.
proc side_register {stage bit} {
  if {$stage == 0} {
    return [register_name entry_node [expr {$bit - 28}]]
  }
  return [register_name passing_node [expr {3 * ($stage - 1) + $bit - 28}]]
}

# RING INPUT
# A frame with a core count is hidden from the top node: its node field is forced to 7 where
# the input ports' buffers first fan out into the node's logic.
set input_nets [dict create]
foreach bit [concat $node_bits $core_bits] {
  lassign [port_logic_net "reg_ring_in_data\[$bit\]"] net inverted
  if {$inverted} {
    error "eco: reg_ring_in_data\[$bit\] reaches the top node inverted"
  }
  dict set input_nets $bit $net
}
set input_drivers [lmap bit $node_bits { [driver_of [dict get $input_nets $bit]] getInst }]
set input_target [centre $input_drivers]

set core_hidden [add_net eco_core_hidden]
set hide_gate [add_cell sky130_fd_sc_hd__or2_2 eco_core_hidden_or $input_target]
connect $hide_gate A [dict get $input_nets 2]
connect $hide_gate B [dict get $input_nets 3]
connect $hide_gate X $core_hidden

foreach bit $node_bits {
  set original [dict get $input_nets $bit]
  set forced [add_net eco_node_forced_$bit]
  set gate [add_cell sky130_fd_sc_hd__or2_4 eco_node_force_$bit [location [driver_of $original]]]
  move_loads $original $forced
  connect $gate A $original
  connect $gate B $core_hidden
  connect $gate X $forced
}

# RING RESET
# The output register's clear comes through one buffer, which keeps that net and its load. The
# net ahead of the buffer, and every net of the released ring reset's buffer tree, carry the
# released ring reset.
set output_reset_tree [pin_net $output_valid RESET_B]
set ring_reset_driver [[driver_of $output_reset_tree] getInst]
if {![buffer_like $ring_reset_driver] || [inverting $ring_reset_driver]} {
  error "eco: the output register's reset is not driven by a buffer"
}
set ring_reset [lindex [lmap iterm [$ring_reset_driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }] 0]

proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    if {[buffer_like $inst] && ![inverting $inst]} {
      lappend nets {*}[buffer_tree [[output_of $inst] getNet]]
    }
  }
  return $nets
}

proc nearest_net {target nets} {
  lassign $target x y
  set best ""
  set best_distance ""
  foreach net $nets {
    lassign [location [[driver_of $net] getInst]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set ring_reset_nets [lmap net [buffer_tree [buffered_source $ring_reset]] { expr {$net ne $output_reset_tree ? $net : [continue]} }]

# SIDE REGISTER
# Five stages of the original node field, all beside the output register, which reads the last.
# The first takes the node field from the input ports' own buffers, which stand there too, and is
# reset with the top node. The others are cleared with the output register.
set port_buffer_nets [dict create]
foreach bit $node_bits {
  set loads [signal_loads [[$block findBTerm "reg_ring_in_data\[$bit\]"] getNet]]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![buffer_like $buffer] || [inverting $buffer]} {
    error "eco: reg_ring_in_data\[$bit\] has no input buffer of its own"
  }
  dict set port_buffer_nets $bit [[output_of $buffer] getNet]
}
set side_outputs [dict create]
for {set stage 0} {$stage < $stages} {incr stage} {
  foreach bit $node_bits {
    set index [expr {3 * $stage + $bit - 28}]
    if {$stage == 0} {
      set target [location [[driver_of [dict get $port_buffer_nets $bit]] getInst]]
    } else {
      set target [location [lindex $output_register_bits $bit]]
    }
    set inst [add_cell sky130_fd_sc_hd__sdfrtp_1 [side_register $stage $bit] $target]
    set q [add_net eco_side_node_$index]
    connect $inst Q $q
    if {$stage == 0} {
      connect $inst RESET_B [nearest_net $target $ring_reset_nets]
    } else {
      connect $inst RESET_B $output_reset_tree
    }
    if {$stage == 0} {
      connect $inst D [dict get $port_buffer_nets $bit]
    } else {
      connect $inst D [dict get $side_outputs [expr {$stage - 1}] $bit]
    }
    dict set side_outputs $stage $bit $q
  }
}

# RING OUTPUT
# The node field of a hidden frame comes from the side register, and the core count is
# decremented by one.
set frame_core [dict create]
foreach bit $core_bits {
  dict set frame_core $bit [pin_net [lindex $output_register_bits $bit] D]
}
set hidden_out [add_net eco_frame_hidden]
set gate [add_cell sky130_fd_sc_hd__or2_2 eco_frame_hidden_or [centre [lrange $output_register_bits 2 3]]]
connect $gate A [dict get $frame_core 2]
connect $gate B [dict get $frame_core 3]
connect $gate X $hidden_out

foreach bit $node_bits {
  set register [lindex $output_register_bits $bit]
  set restored [add_net eco_node_restored_$bit]
  set gate [add_cell sky130_fd_sc_hd__mux2_1 eco_node_restore_$bit [location $register]]
  connect $gate A0 [pin_net $register D]
  connect $gate A1 [dict get $side_outputs [expr {$stages - 1}] $bit]
  connect $gate S $hidden_out
  connect $gate X $restored
  connect $register D $restored
}

set core_low [add_net eco_core_next_2]
set gate [add_cell sky130_fd_sc_hd__inv_1 eco_core_decrement_2 [location [lindex $output_register_bits 2]]]
connect $gate A [dict get $frame_core 2]
connect $gate Y $core_low
connect [lindex $output_register_bits 2] D $core_low

set core_high [add_net eco_core_next_3]
set gate [add_cell sky130_fd_sc_hd__xnor2_1 eco_core_decrement_3 [location [lindex $output_register_bits 3]]]
connect $gate A [dict get $frame_core 3]
connect $gate B [dict get $frame_core 2]
connect $gate Y $core_high
connect [lindex $output_register_bits 3] D $core_high

# OUTPUT REGISTER RESET
# A new flop samples the released ring reset, so the output register is cleared just after an
# edge. In test mode the released reset, which is then the pin, passes round it. The buffer that
# fans the reset out to the output register stays, fed from the new multiplexer.
set release_flop [add_cell sky130_fd_sc_hd__sdfxtp_1 [register_name ring_out_release] [location $ring_reset_driver]]
set release_q [add_net eco_ring_out_release]
connect $release_flop D $ring_reset
connect $release_flop Q $release_q

lassign [port_logic_net test_mode] test_mode_net inverted
if {$inverted} {
  error "eco: test_mode reaches its first fan-out inverted"
}
set output_reset [add_net eco_ring_out_rst_n]
set gate [add_cell sky130_fd_sc_hd__mux2_1 eco_ring_out_reset_mux [location $ring_reset_driver]]
connect $gate A0 $release_q
connect $gate A1 $ring_reset
connect $gate S $test_mode_net
connect $gate X $output_reset
foreach iterm [$ring_reset_driver getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $output_reset
  }
}
foreach register $output_register {
  if {[pin_net $register RESET_B] ne $output_reset_tree} {
    error "eco: [$register getName] takes its reset from another net"
  }
}

# CLOCK AND SCAN ENABLE
# Each new flop joins the leaf net of the reg_ring_clk tree, and the scan-enable net, of the
# nearest released reg_ring_clk flop.
set ring_clock_flops {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [lsearch -exact $new_insts $inst] >= 0} continue
  if {[string match *reg_ring_clk [[$clock getNet] getName]] && [$inst findITerm SCE] ne "NULL"} {
    lappend ring_clock_flops $inst
  }
}
if {[llength $ring_clock_flops] == 0} {
  error "eco: no reg_ring_clk leaf nets found"
}

proc nearest {target insts} {
  lassign $target x y
  set best ""
  set best_distance ""
  foreach inst $insts {
    lassign [location $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set new_flops [lmap inst $new_insts { expr {[$inst findITerm SCE] ne "NULL" ? $inst : [continue]} }]
foreach inst $new_flops {
  set neighbour [nearest [dict get $new_targets [$inst getName]] $ring_clock_flops]
  connect $inst CLK [pin_net $neighbour CLK]
  connect $inst SCE [pin_net $neighbour SCE]
}

# SCAN CHAIN
# The new flops go into the chain where one output register flop feeds the next, which is on
# a top chain among its reg_ring_clk flops, so no lockup latch is needed.
set link ""
foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $output_register] {
  set driver [driver_of [pin_net $register SCD]]
  if {$driver ne "NULL" && [lsearch -exact $output_register [$driver getInst]] >= 0 && [[$driver getMTerm] getName] eq "Q"} {
    set link [list [$driver getInst] $register]
    break
  }
}
if {$link eq ""} {
  error "eco: no scan link between two output register flops"
}
lassign $link chain_from chain_to
set chain_order [list $release_flop]
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  foreach bit $node_bits {
    lappend chain_order [flop [side_register $stage $bit]]
  }
}
set scan_net [pin_net $chain_from Q]
foreach inst $chain_order {
  connect $inst SCD $scan_net
  set scan_net [pin_net $inst Q]
}
connect $chain_to SCD $scan_net
puts "eco: [llength $chain_order] flops linked into the chain between [$chain_from getName] and [$chain_to getName]"

# PLACEMENT
# Fill cells round each new cell's place are removed, the new cells are legalized into the room,
# and every released cell stays locked where it is.
set site_width [[$db findMaster sky130_fd_sc_hd__fill_1] getWidth]
set clear_radius [expr {int(30.0 * $dbu)}]
set removed_fill 0
foreach inst $new_insts {
  lassign [dict get $new_targets [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} continue
  lassign [location $inst] fx fy
  foreach target [dict values $new_targets] {
    lassign $target x y
    if {abs($fx - $x) < $clear_radius && abs($fy - $y) < $clear_radius} {
      odb::dbInst_destroy $inst
      incr removed_fill
      break
    }
  }
}
puts "eco: $removed_fill fill cells removed"

# The released fill stands beside tie cells within their padding, which binds only the cells that
# are placed here, so legality is checked without it.
proc check_legal {} {
  foreach {master left right} $::placement_padding {
    set_placement_padding -masters $master -left 0 -right 0
  }
  check_placement
  foreach {master left right} $::placement_padding {
    set_placement_padding -masters $master -left $left -right $right
  }
}

proc lock_released {} {
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}
proc unlock_released {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  set ::locked {}
}
set locked {}

global_route -start_incremental
lock_released
detailed_placement
unlock_released

# NEW PATHS
# Repair commands would reach into the released logic, so the new paths are judged here on
# placement estimates and mended by hand. A hold miss at a new or rewired flop input gets a delay
# cell ahead of that pin, and a setup, slew or capacitance miss on a new path stops the ECO.
# Sign-off times the extracted layout.
proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne $pins} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $::masters_before [$inst getName]] || [dict get $::masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

proc flop_inputs {} {
  set pins {}
  foreach inst $::new_insts {
    if {[$inst findITerm CLK] eq "NULL"} continue
    foreach pin {D SCD RESET_B} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend pins "[$inst getName]/$pin"
      }
    }
  }
  foreach bit [concat $::node_bits $::core_bits] {
    lappend pins "[[lindex $::output_register_bits $bit] getName]/D"
  }
  lappend pins "[$::chain_to getName]/SCD"
  return $pins
}

proc worst_slack {side pins} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -through [get_pins $pins] -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The hold fix reads placement estimates, so it keeps a margin for the routed wires, which still
# move the early arrivals that sign-off reads from the extracted layout.
set hold_margin 0.1
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set delay_count 0
estimate_parasitics -placement
foreach round {1 2 3} {
  set short {}
  foreach pin [flop_inputs] {
    set slack [worst_slack min [list $pin]]
    if {$slack ne "" && $slack < $hold_margin} {
      lappend short $pin
    }
  }
  if {[llength $short] == 0} break
  foreach pin $short {
    incr delay_count
    set created [insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_cell \
      -buffer_name eco_hold -net_name eco_hold_net]
    set buffer [$block findInst [get_full_name $created]]
    lappend new_insts $buffer
    dict set new_targets [$buffer getName] [location [[$block findITerm $pin] getInst]]
  }
  lock_released
  detailed_placement
  unlock_released
  estimate_parasitics -placement
}
puts "eco: $delay_count delay cells for hold"

set new_outputs {}
foreach inst $new_insts {
  lappend new_outputs [[output_of $inst] getName]
}
set setup_slack [worst_slack max $new_outputs]
set hold_slack [worst_slack min $new_outputs]
puts "eco: paths through the new cells on placement estimates: setup $setup_slack ns, hold $hold_slack ns"
if {$setup_slack eq "" || $setup_slack < 0.0 || $hold_slack < 0.0} {
  error "eco: the new paths miss timing"
}
set changed_drivers [lmap net [changed_nets] {
  set driver [driver_of $net]
  expr {$driver eq "NULL" ? [continue] : [$driver getName]}
}]
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/eco1_electrical.rpt
set electrical_misses 0
foreach line [split [exec cat $reports/eco1_electrical.rpt] \n] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin] && [lsearch -exact $changed_drivers $pin] >= 0} {
    puts "eco: $line"
    incr electrical_misses
  }
}
if {$electrical_misses > 0} {
  error "eco: $electrical_misses slew or capacitance misses on changed nets"
}
check_legal

# ROUTE
# Only the nets whose pins changed lose their wires.
set rerouted 0
foreach net [changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
set added [expr {[llength [$block getInsts]] - [dict size $masters_before] + $removed_fill}]
puts "eco: $added cells added besides fill, $rerouted nets to route"
connect_supplies
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt

set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -ratio_margin 15
check_legal
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
connect_supplies
set route_report $reports/eco1_route_drc.rpt
foreach call {1 2 3} {
  detailed_route -output_drc $route_report \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  if {[file size $route_report] == 0} break
}
check_antennas -report_file $reports/eco1_antennas.rpt

# RESULT
# The final stage extracts the patched routes and reports what is left.
save_stage 8_eco
