source $::env(FLOW_DIR)/common/stage.tcl
open_stage $results/4_scan.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed
save_stage 5_1_global_place

# SCAN CHAINS
if {[file exists $::env(FLOW_DIR)/$level/scan_stitch.tcl]} {
  source $::env(FLOW_DIR)/$level/scan_stitch.tcl
} else {
  source $::env(FLOW_DIR)/common/scan_stitch.tcl
}

# REPAIR
# Every port that switches gets a buffer of its own, as the sign-off electrical check asks.
buffer_ports
estimate_parasitics -placement
repair_design
if {$setup_repair} {
  repair_timing -setup
}

# POWER RECOVERY
# A level that sets recover_power_margin downsizes cells on every path whose setup slack exceeds the
# margin, down to it. The margins are derived in the level's run record. The fixed address drivers
# and clock gates are kept.
if {[info exists recover_power_margin]} {
  repair_timing -recover_power 100 -setup_margin $recover_power_margin
}
connect_supplies

# DETAILED PLACEMENT
foreach {master left right} $placement_padding {
  set_placement_padding -masters $master -left $left -right $right
}
detailed_placement
improve_placement
level_steps post_place
check_placement
puts "utilization: [format %.1f [expr {100 * [core_utilization]}]]%"
save_stage 5_2_place
