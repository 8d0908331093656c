source $::env(FLOW_DIR)/common/stage.tcl
set ::clock_tree_built 1
open_stage $results/8_eco.odb
set_propagated_clock [all_clocks]
set reports $results/reports
set block [ord::get_db_block]

# CHECKS
check_placement
set antenna_violations [check_antennas -report_file $reports/final_antennas.rpt]
drt::check_drc -output_file $reports/final_drc.rpt -marker_name DRC
set drc_markers [[$block findMarkerCategory DRC] getMarkerCount]

# HAND-OFF VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
save_stage final

# EXTRACTED TIMING
# Each corner is extracted with the kit's rules for its own RC extreme, the typical one for the views.
set extraction_rules {ss max tt nom ff min}
foreach {corner extreme} $extraction_rules {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
  write_spef $results/final_$corner.spef
}
foreach corner $flow_corners {
  read_spef -corner $corner $results/final_$corner.spef
}

report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/final_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/final_hold_ff.rpt
report_clock_skew -digits 3 > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/final_electrical.rpt

# SUMMARY
set summary [open $reports/final_summary.txt w]
puts $summary "stage final, extracted parasitics"
foreach {corner side label} {ss max setup ss min hold ff max setup ff min hold} {
  puts $summary [format "%-5s at %s: worst %7.3f ns, TNS %8.3f ns" $label $corner \
    [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} continue
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
puts $summary [format "utilization %.1f%% without fill and decap cells" [expr {100 * $cell_area / ([$core dx] * double([$core dy]))}]]
puts $summary "slew, capacitance and fanout violations [llength [regexp -all -inline -line {\(VIOLATED\)$} [exec cat $reports/final_electrical.rpt]]]"
puts $summary "antenna violations $antenna_violations"
puts $summary "router DRC markers $drc_markers"
close $summary
puts [exec cat $reports/final_summary.txt]
