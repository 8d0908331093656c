source $::env(FLOW_DIR)/common/stage.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set ::clock_tree_built 1

# One session for each mode and corner, with the corner's own parasitics and the mode's constraints
# in place of the flow's.
read_timing_libraries [list $corner]
read_db $results/final.odb
read_spef $results/final_$corner.spef
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -sort_by_slack -group_path_count 3 -digits 3 > $results/reports/mode_timing_${mode}_$corner.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 3 >> $results/reports/mode_timing_${mode}_$corner.rpt
# Sign-off bounds the clock slew at register pins at the typical corner.
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
puts [format "mode-timing %s %s setup %.3f hold %.3f clock-slew %.3f" $mode $corner $setup $hold $clock_slew]
if {$setup < 0.0 || $hold < 0.0} {
  error "mode-timing: $mode at $corner misses timing"
}
if {$corner eq "tt" && $clock_slew > 0.150} {
  error "mode-timing: clock slew of $clock_slew ns at typical"
}
