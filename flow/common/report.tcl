source $::env(FLOW_DIR)/common/stage.tcl
set stage $::env(REPORT_STAGE)
if {[file exists $results/$stage.odb]} {
  open_stage $results/$stage.odb [list $setup_corner]
  estimate_parasitics -placement
} else {
  open_stage $results/$stage.v [list $setup_corner]
}

# TIMING AT THE SETUP CORNER
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $results/reports/${stage}_paths.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $results/reports/${stage}_ends.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# AREA
set block [ord::get_db_block]
set die [$block getDieArea]
set counts [dict create all 0 logic 0 buffers 0 ties 0 taps 0 flops [llength [all_registers -edge_triggered -cells]]]
set areas {all 0.0 logic 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set type [$master getType]
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$type eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts all
  dict set areas all [expr {[dict get $areas all] + $area}]
  if {[llength $cell] && [get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[$master getName] eq $tie_cell} {
    dict incr counts ties
  } else {
    dict incr counts logic
    dict set areas logic [expr {[dict get $areas logic] + $area}]
  }
}

set summary [open $results/reports/${stage}_summary.txt w]
puts $summary "stage $stage, setup corner $setup_corner"
if {[$die dx] > 0} {
  puts $summary [format "die %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $summary [format "utilization %.1f%%" [expr {100 * [core_utilization]}]]
}
puts $summary [format "cells %d (%d without buffers and ties), %d flops, %d taps" \
  [dict get $counts all] [dict get $counts logic] [dict get $counts flops] [dict get $counts taps]]
puts $summary [format "cell area %.0f um2 (%.0f um2 without buffers and ties)" [dict get $areas all] [dict get $areas logic]]
puts $summary [format "WNS %.3f ns, TNS %.3f ns, worst setup slack %.3f ns" [expr {min(0, $wns)}] $tns $wns]

# Five worst setup paths over all path groups, one endpoint each, with the test controls free as in
# the flow's constraints and then held off as in functional use
proc worst_paths {summary title} {
  set paths [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap path $paths {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path endpoint_clock]
  }]]
  puts $summary "$title (slack ns, start -> end, capture clock):"
  foreach path [lrange $ranked 0 4] {
    lassign $path slack start end clock
    puts $summary [format "  %7.3f  %s -> %s (%s)" $slack $start $end [expr {$clock eq "" ? "none" : [get_name $clock]}]]
  }
}
worst_paths $summary "worst setup paths"
set_case_analysis 0 [get_ports [list $scan_enable_port $test_mode_port]]
worst_paths $summary "worst functional setup paths"
close $summary
puts [exec cat $results/reports/${stage}_summary.txt]
