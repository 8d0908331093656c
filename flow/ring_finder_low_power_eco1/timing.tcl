source $::env(FLOW_DIR)/common/stage.tcl
set corner $::env(CORNER)
set state $::env(TIMING_STATE)
set database $::env(TIMING_DATABASE)
set mode $::env(MODE)
set ::clock_tree_built 1
source $results/eco_record.tcl

# One database, mode and corner a session, with the mode's constraints and the corner's parasitics.
set sta_recovery_removal_checks_enabled 1
read_timing_libraries [list $corner]
read_db $database/final.odb
read_spef $database/final_$corner.spef
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Setup and recovery at the slow corner, hold and removal at the fast one.
set side [expr {$corner eq $setup_corner ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set prefix "eco-timing $state $mode $corner $check"

proc worst {paths} {
  set worst ""
  set worst_path ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
  list $worst $worst_path
}

proc report_worst {label paths} {
  if {[llength $paths] == 0} {
    puts [format "%s %s: no timed path" $::prefix $label]
    return
  }
  lassign [worst $paths] slack path
  puts [format "%s %s: worst slack %.3f ns over %d endpoints, from %s to %s" $::prefix $label $slack [llength $paths] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# GATE ENABLES
# Every path into each port clock gate's enable, and in the ECO the reset term alone.
foreach gate $eco_gates nand $eco_nands {
  report_worst "enable of $gate" [find_timing_paths -to [get_pins $gate/GATE] -path_delay $side \
    -group_path_count 100 -endpoint_path_count 100]
  if {$state eq "after"} {
    report_worst "reset term of $gate" [find_timing_paths -through [get_pins $nand/B] -to [get_pins $gate/GATE] \
      -path_delay $side -group_path_count 100 -endpoint_path_count 100]
  }
}

# RESET NETS
# Recovery or removal of the registers that each net with a new load resets, through that net.
foreach name $eco_resets {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "eco-timing: no net $name"
  }
  set paths {}
  foreach path [find_timing_paths -through $net -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
    if {[string match */RESET_B [get_full_name [get_property $path endpoint]]]} {
      lappend paths $path
    }
  }
  report_worst "[expr {$side eq "max" ? "recovery" : "removal"}] through $name" $paths
}

puts [format "%s worst of the mode %.3f ns" $prefix [worst_slack -$side]]

# RESET ASSERTION
# The reset reaches each gate's enable from the pin without a clock, through the synchronizer's clear
# arc, so its latest delay is reported with those arcs, after the mode's figures above. The
# constraints time no hold from the pin.
if {$state eq "after" && $mode eq "func" && $side eq "max"} {
  set sta_preset_clear_arcs_enabled 1
  foreach gate $eco_gates nand $eco_nands {
    set paths [find_timing_paths -from [get_ports rst_n] -through [get_pins $nand/B] -to [get_pins $gate/GATE] \
      -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
      error "eco-timing: no assertion path from rst_n to $gate/GATE"
    }
    set points [get_property [lindex $paths 0] points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set clock [get_property [get_pins $gate/CLK] arrival_${side}_rise]
    puts [format "%s assertion of %s: rst_n to GATE %.3f ns, gate clock at %.3f ns" $prefix $gate $delay $clock]
  }
}
