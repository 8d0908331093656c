source $::env(FLOW_DIR)/common/stage.tcl
open_stage $results/1_synth.v

# OUTLINE
# Without a frozen outline the core is sized from the netlist's cell area at the target utilization.
# Flops count at the area of the scan twins that replace them after the floorplan.
set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $place_site] ne "NULL"} {
    set site [$library findSite $place_site]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
lassign $core_margin margin_bottom margin_top margin_left margin_right

if {[llength $die_size] == 2} {
  lassign $die_size die_width die_height
} else {
  lassign $scan_twin_rule flop_pattern twin_name
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $flop_pattern [$master getName]]} {
      set master [[ord::get_db] findMaster [regsub $flop_pattern [$master getName] $twin_name]]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core_area [expr {$cell_area / $core_utilization}]
  set core_width [expr {sqrt($core_area / $core_aspect_ratio)}]
  set core_height [expr {$core_area / $core_width}]

  # Steps of two sites in width and two rows in height keep the met1 to met4 tracks of the abstract
  # on one grid in all four placements.
  set die_width [expr {2 * $site_width * round(($core_width + $margin_left + $margin_right) / (2 * $site_width))}]
  set die_height [expr {2 * $row_height * round(($core_height + $margin_bottom + $margin_top) / (2 * $row_height))}]
  puts "outline: cell area [format %.0f $cell_area] um2, die [format %.2f $die_width] x [format %.2f $die_height] um"
}

initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell

# PINS
source $::env(FLOW_DIR)/$level/pins.tcl

puts "utilization: [format %.1f [expr {100 * [core_utilization]}]]%"
save_stage 2_floorplan
