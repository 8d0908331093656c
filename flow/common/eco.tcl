source $::env(FLOW_DIR)/common/stage.tcl
set ::clock_tree_built 1
open_stage $results/7_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {master left right} $placement_padding {
  set_placement_padding -masters $master -left $left -right $right
}
set block [ord::get_db_block]
set reports $results/reports

# EXTRACTED PARASITICS
# Repair on global routes cannot see a detour that the detailed router or an antenna round makes,
# so slew and capacitance are judged once more on the extracted wires of the slow corner.
read_spef -corner ss $results/7_route_ss.spef

proc electrical_violations {report} {
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  llength [regexp -all -inline -line {\(VIOLATED\)$} [exec cat $report]]
}

set before [electrical_violations $reports/8_eco_before.rpt]
puts "eco: $before slew and capacitance violations on the extracted routes"

# A level's settings can ask for setup to be repaired here too, to a margin, since sign-off's own
# extraction can read a path that the routed layout meets narrowly as short.
set setup_short 0
if {[info exists eco_setup_margin]} {
  set setup_short [expr {[sta::worst_slack -max] < $eco_setup_margin}]
  puts [format "eco: worst setup %.3f ns on the extracted routes, margin %.3f ns" [sta::worst_slack -max] $eco_setup_margin]
}
set recover [info exists recover_power_margin]
if {$before == 0 && !$setup_short && !$recover} {
  save_stage 8_eco
  exit
}

# REPAIR
# Only the cells that the repair adds or resizes move, and only the nets whose pins change lose
# their wires.
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
set placed {}
set nets_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

global_route -start_incremental
repair_design
if {$setup_short} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
# Power recovery as after placement, on the extracted routes.
if {$recover} {
  repair_timing -recover_power 100 -setup_margin $recover_power_margin
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  set changed [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $masters_before [$inst getName]] || [dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted [llength [lmap net [$block getNets] {
  expr {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? 1 : [continue]}
}]]
puts "eco: $rerouted nets to route"
connect_supplies
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt
check_placement

# FILL AND ROUTE
set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -ratio_margin 15
check_placement
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
connect_supplies
proc route_eco {} {
  set report $::reports/8_eco_route_drc.rpt
  foreach call {1 2 3} {
    detailed_route -output_drc $report \
      -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer -verbose 1
    if {[file size $report] == 0} {
      return 1
    }
  }
  return 0
}
route_eco

# ANTENNAS
# A buffer that the repair puts at the far end of a long wire can fail the rule with its small gate.
source $::env(FLOW_DIR)/common/antennas.tcl
antenna_rounds $reports/8_eco_antennas_before.rpt $reports/8_eco_antennas_round.rpt route_eco eco
check_antennas -report_file $reports/8_eco_antennas.rpt

# RESULT
# The final stage extracts the patched routes and reports what is left.
puts "eco: $before violations repaired"
save_stage 8_eco
