source $::env(FLOW_DIR)/common/stage.tcl
set ::clock_tree_built 1
open_stage $results/6_cts.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {master left right} $placement_padding {
  set_placement_padding -masters $master -left $left -right $right
}
set tech [[ord::get_db] getTech]
set reports $results/reports

# LAYER ADJUSTMENTS
# Lower layers give up more capacity to pin access and the rails. These are set here and not before
# placement, where the placer would read them as congestion and spread the cells. A level's settings
# can give its own.
if {![info exists layer_adjustments]} {
  set layer_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15 met5 0.15}
}
set routing_layers {}
for {set index [[$tech findLayer $min_routing_layer] getRoutingLevel]} \
    {$index <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr index} {
  lappend routing_layers [[$tech findRoutingLayer $index] getName]
}
foreach layer $routing_layers {
  set_global_routing_layer_adjustment $layer [dict get $layer_adjustments $layer]
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/7_1_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Slew and capacitance can keep a share of their limits in hand for the detailed routes and the
# antenna diodes still to come. A level's settings can give it, in percent.
if {![info exists route_repair_margin]} {
  set route_repair_margin 0
}
set hold_margin 0.1
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# A hold buffer can land at the near end of a long wire with a weak drive. A level's settings can ask
# for slew and capacitance to be repaired once more behind the hold repair.
if {[info exists route_repair_after_hold] && $route_repair_after_hold} {
  repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
}
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $reports/7_1_congestion_repair.rpt
check_placement

# ANTENNAS
set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement
connect_supplies
check_antennas -report_file $reports/7_1_antennas.rpt

# FILL
# Decap and fill cells go in before detailed routing, since decap cells added after it can break
# spacing to the wires.
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
connect_supplies

# DETAILED ROUTE
# A call that leaves violations is followed by up to two more, each going on from the wires of the
# last. The result tells whether the route is clean.
proc route_details {} {
  set report $::reports/7_2_route_drc.rpt
  foreach call {1 2 3} {
    detailed_route -output_drc $report \
      -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer -verbose 1
    if {[file size $report] == 0} {
      return 1
    }
  }
  return 0
}

route_details

# ANTENNAS ON DETAILED ROUTES
source $::env(FLOW_DIR)/common/antennas.tcl
antenna_rounds $reports/7_2_antennas_before.rpt $reports/7_2_antennas_round.rpt route_details route
check_antennas -report_file $reports/7_2_antennas.rpt
save_stage 7_route
