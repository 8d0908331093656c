# Worst setup slack by path class at the slow corner in func, for the trial and the closure records.
source $::env(FLOW_DIR)/common/stage.tcl
set stage $::env(CLASS_STAGE)
set spef $results/${stage}_ss.spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_timing_libraries [list ss]
  read_db $results/$stage.odb
  read_spef $spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set parasitics "extracted"
} else {
  open_stage $results/$stage.odb [list ss]
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}

# CLASSES
# Name, then -from or -to, then patterns of cells or pins.
if {[string match ring_scorer* $level]} {
  set classes {
    popcount        -to   {g_radius*u_radius_scorer*}
    mask_bank       -to   {u_mask_bank*}
    best_radius     -to   {u_best_radius*}
    veto            -to   {u_peak_veto*}
    row_window      -to   {u_row_store* u_window_shifter* row_*_q* hold_q window_* stage_* event_tag* events_in_flight*}
    ring_node       -to   {u_reg_ring_node*}
    ports_in        -from {row_* hold quadrant* rst_n reg_ring_in_* reg_ring_rst_n}
    ports_out       -to   {center_* reg_ring_out_*}
  }
} else {
  set classes {
    admission       -to   {u_ingest*}
    bitmap_fill     -to   {g_fill*}
    row_broadcast   -to   {u_row_scheduler* u_scorer*/row_* u_scorer*/hold}
    veto            -to   {u_boundary_veto*}
    result_write    -to   {u_result_buffer*}
    tracker         -to   {u_tracker*}
    control_bist    -to   {u_control* u_mbist* u_core_reset* u_ring_reset*}
    sram_drivers    -to   {u_bank*.g_address* u_ring_bank*.g_address* u_bank?.*_q* u_ring_bank?.*_q*}
    sram_in         -to   {u_bank*.u_macro/* u_ring_bank*.u_macro/*}
    sram_out        -from {u_bank*.u_macro/dout* u_ring_bank*.u_macro/dout*}
    ring_node       -to   {u_node* reg_ring_out_*}
    ports_in        -from {hit* ring_ready reg_ring_in_*}
    ports_out       -to   {hit*_ready ring_valid ring_data* reg_ring_out_*}
  }
}

# Both directions of every macro
if {![string match ring_scorer* $level]} {
  foreach macro {u_bank0 u_bank1 u_bank2 u_bank3 u_ring_bank0 u_ring_bank1} {
    lappend classes ${macro}_in -to [list $macro.u_macro/*]
    lappend classes ${macro}_out -from [list $macro.u_macro/dout*]
  }
}

proc objects {patterns} {
  set found {}
  foreach pattern $patterns {
    if {[string first / $pattern] >= 0} {
      lappend found {*}[get_pins -quiet $pattern]
    } else {
      lappend found {*}[get_cells -quiet $pattern]
      lappend found {*}[get_ports -quiet $pattern]
    }
  }
  return $found
}

puts "path-classes: $level $stage, ss, func, $parasitics"
foreach {name direction patterns} $classes {
  set targets [objects $patterns]
  if {![llength $targets]} {
    error "path-classes: class $name matches nothing"
  }
  set paths [find_timing_paths $direction $targets -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts [format "path-classes: %-14s unconstrained" $name]
    continue
  }
  set path [lindex $paths 0]

  puts [format "path-classes: %-14s %7.3f ns  %s -> %s" $name [get_property $path slack] \
    [get_property [get_property $path startpoint] full_name] [get_property [get_property $path endpoint] full_name]]
}
