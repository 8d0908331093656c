source $::env(FLOW_DIR)/common/stage.tcl
open_stage $results/2_floorplan.odb

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Each strap pattern is centred on the core across its layer's direction, so the grid is the same in mirrored placements.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins

set core [[ord::get_db_block] getCoreArea]
foreach strap $pdn_straps {
  lassign $strap layer width pitch
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set span [ord::dbu_to_microns [$core dx]]
  } else {
    set span [ord::dbu_to_microns [$core dy]]
  }
  set count [expr {int(($span - $width) / $pitch) + 1}]
  set offset [expr {($span - ($count - 1) * $pitch - $width) / 2}]
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

foreach layers $pdn_connects {
  add_pdn_connect -grid core -layers $layers
}

# MACRO GRIDS
if {[info exists pdn_macro_connects] && [llength $pdn_macro_connects]} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $pdn_macro_halo
  foreach layers $pdn_macro_connects {
    add_pdn_connect -grid macros -layers $layers
  }
}

pdngen

# LEVEL ADDITIONS
if {[file exists $::env(FLOW_DIR)/$level/pdn.tcl]} {
  source $::env(FLOW_DIR)/$level/pdn.tcl
}

check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning
save_stage 3_pdn
