# ANTENNA ROUNDS
# Long met5 wires into small gates can break the rule only once routed, and on a wire across a
# partition no diodes reach the ratio. Each round takes the fill and decap cells out, puts a strong
# buffer, whose input is the larger gate, before each gate that fails, repairs the rest with diodes,
# fills again and routes the changes, until no net fails, a round gains nothing or its route is not
# clean. Only the new cells move in legalisation. The caller's route command returns whether its
# route is clean, and its stage names the log lines.
proc failing_antenna_pins {report} {
  set pins {}
  set pin ""
  set source [open $report]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $source
  return $pins
}

proc antenna_rounds {first_report round_report route_command stage} {
  set antenna_buffer sky130_fd_sc_hd__buf_16
  set rounds 2
  set antenna_nets [check_antennas -report_file $first_report]
  for {set round 1} {$round <= $rounds && $antenna_nets > 0} {incr round} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    set placed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
      }
    }
    set report [expr {$round == 1 ? $first_report : $round_report}]
    foreach pin [failing_antenna_pins $report] {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $antenna_buffer -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name antenna_gate -net_name antenna_net
    }
    detailed_placement
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
    repair_antennas $::diode_cell -ratio_margin 15
    check_placement
    filler_placement $::fill_cells
    connect_supplies
    if {![$route_command]} break
    set left [check_antennas -report_file $round_report]
    puts "$stage: antenna round $round, $antenna_nets nets before and $left after"
    if {$left >= $antenna_nets} break
    set antenna_nets $left
  }
}
