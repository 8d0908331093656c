source $::env(FLOW_DIR)/common/stage.tcl
open_stage $results/5_2_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {master left right} $placement_padding {
  set_placement_padding -masters $master -left $left -right $right
}
set block [ord::get_db_block]

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

level_steps pre_cts

# CLOCK TREES
# The skew bound keeps the tree builder from spending skew on timing, which would move the
# registers on port paths away from the mean arrival that the port budgets count from.
# A level's settings can add options of the tree builder (cts_options).
if {![info exists cts_options]} {
  set cts_options {}
}
clock_tree_synthesis -max_skew 0.15 {*}$cts_options
report_cts -out_file $results/reports/6_cts_tree.rpt

# A clock of few registers can be left without a tree, its port driving the sinks directly.
# Each such clock gets one buffer after its port.
set clock_buffer sky130_fd_sc_hd__clkbuf_8
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set sinks [lmap iterm [$net getITerms] {
      if {[is_repeater [$iterm getInst]]} continue
      set iterm
    }]
    if {[llength $sinks]} {
      insert_buffer -net [$net getName] -buffer_cell $clock_buffer \
        -buffer_name [$net getName]_root -net_name [$net getName]_root
      puts "clock tree: [get_name $clock] had [llength $sinks] sinks on its port, now buffered"
    }
  }
}

level_steps post_cts

# BALANCED SCAN CLOCKS
# The scan clocks shift on the same tester edges, so in scan shift every path between their trees is
# timed for hold, the crossings too. The earlier trees are delayed at their root until their mean
# arrival meets that of the latest, since hold buffers would be needed on hundreds of crossing paths.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_buffer sky130_fd_sc_hd__clkbuf_2
set balance_tolerance 0.1
set latest [tcl::mathfunc::max {*}[lmap clock $scan_clocks { mean_clock_arrival $clock $setup_corner }]]
foreach clock $scan_clocks {
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  set stages 0
  while {$latest - [mean_clock_arrival $clock $setup_corner] > $balance_tolerance} {
    if {[incr stages] > 40} {
      error "clock tree: $clock stays over $balance_tolerance ns ahead of the latest scan clock"
    }
    set net [[$block findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell $delay_buffer \
      -buffer_name ${clock}_balance -net_name ${clock}_balance
    estimate_parasitics -placement
  }
  puts [format "clock tree: %s arrives at %.3f ns after %d balancing stages, the latest scan clock at %.3f ns" \
    $clock [mean_clock_arrival $clock $setup_corner] $stages $latest]
}

# CONSTRAINTS BEHIND THE TREE
# The constraints are read again so that the port budgets count from the mean clock arrival.
with_output_to_variable ::sdc_messages {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $::sdc_messages
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ENABLE TREE
# The enable reaches every scan flop, so a net of its tree with hundreds of loads means that
# repair has left the enable without a buffer tree.
set enable_fanout_limit 100
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads [llength [$net getITerms]]
  if {$loads > $enable_fanout_limit} {
    error "scan: [$net getName] of the $scan_enable_port tree drives $loads pins"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
  }
}

# TIMING REPAIR
# Hold is repaired at both corners with a margin, since the router's wires still move the early
# arrivals that sign-off reads from the extracted layout.
set hold_margin 0.1
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
connect_supplies

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "utilization: [format %.1f [expr {100 * [core_utilization]}]]%"
save_stage 6_cts
