source $::env(FLOW_DIR)/common/stage.tcl
set corner $::env(CORNER)
set state $::env(TIMING_STATE)
set database $::env(TIMING_DATABASE)
set mode $::env(MODE)
set ::clock_tree_built 1
source $results/eco_record.tcl

# One database, mode and corner a session, with the mode's constraints and the corner's parasitics.
read_timing_libraries [list $corner]
read_db $database/final.odb
read_spef $database/final_$corner.spef
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Setup at the slow corner, hold at the fast one.
set side [expr {$corner eq $setup_corner ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set prefix "eco-timing $state $mode $corner $check"

proc net_object {name} {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    set net [get_nets -quiet [string map {\\ {}} $name]]
  }
  if {[llength $net] != 1} {
    error "eco-timing: no net $name"
  }
  return $net
}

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

proc endpoint_name {path} {
  get_full_name [get_property $path endpoint]
}

# Each stage's share of a path's arrival, from the launching register's clock pin, since the
# path starts at the register's output. A path that crosses from reg_ring_clk is timed against
# another clock's edge, so its delay counts from the register's output.
proc stages {label path} {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set last [get_property [lindex $points 0] arrival]
  set clock [get_pins -quiet [get_name [get_cells -of_objects $start]]/CLK]
  if {[llength $clock] == 1} {
    set clock_arrival [get_property $clock arrival_${::side}_rise]
    if {$last - $clock_arrival >= 0.0 && $last - $clock_arrival < 2.0} {
      set last $clock_arrival
    }
  }
  set first $last
  foreach point $points {
    set arrival [get_property $point arrival]
    puts [format "%s %s stage %s %.3f ns" $::prefix $label [get_full_name [get_property $point pin]] [expr {$arrival - $last}]]
    set last $arrival
  }
  expr {$last - $first}
}

# RELEASED PATHS
# Through each tapped net to released endpoints, the flag's own pins left out.
foreach name $eco_tapped {
  set paths {}
  foreach path [find_timing_paths -through [net_object $name] -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
    if {![string match $eco_flag/* [endpoint_name $path]]} {
      lappend paths $path
    }
  }
  if {[llength $paths] == 0} {
    puts [format "%s released through %s: no timed path" $prefix $name]
    continue
  }
  lassign [worst $paths] slack path
  puts [format "%s released through %s: worst slack %.3f ns over %d endpoints, worst at %s" $prefix $name $slack \
    [llength $paths] [endpoint_name $path]]
}

# NEW PATHS
# The set and clear terms to the flag's D, the flag to the response register's D, and the chain
# link through the flag, each with its stages.
proc new_path {label arguments} {
  set paths [find_timing_paths {*}$arguments -path_delay $::side -group_path_count 1000 -endpoint_path_count 1000]
  if {[llength $paths] == 0} {
    puts [format "%s new %s: no timed path" $::prefix $label]
    return
  }
  lassign [worst $paths] slack path
  set startpoint [get_full_name [get_property $path startpoint]]
  set delay [stages $label $path]
  puts [format "%s new %s: worst slack %.3f ns, %.3f ns from %s" $::prefix $label $slack $delay $startpoint]
}

if {$state eq "after"} {
  set flag_d [get_pins $eco_flag/D]
  if {$mode eq "scan_shift"} {
    new_path "chain into the flag" [list -from [get_pins $eco_chain_before/CLK] -to [get_pins $eco_flag/SCD]]
    new_path "chain out of the flag" [list -from [get_pins $eco_flag/CLK] -to [get_pins $eco_chain_after/SCD]]
  } else {
    new_path "set term to the flag" [list -through [get_pins $eco_set_gate/Y] -to $flag_d]
    new_path "clear term to the flag" [list -through [get_pins $eco_hold_gate/Y] -to $flag_d]
    foreach name $eco_set_nets {
      new_path "set term from $name" [list -through [net_object $name] -through [get_pins $eco_set_gate/Y] -to $flag_d]
    }
    foreach name $eco_clear_nets {
      new_path "clear term from $name" [list -through [net_object $name] -through [get_pins $eco_hold_gate/Y] -to $flag_d]
    }
    new_path "flag to the response register" [list -from [get_pins $eco_flag/CLK] -to [get_pins $eco_response/D]]
  }
}

# WIRE
# The new nets and the length that the tapped nets gained, in the session at the slow corner.
if {$state eq "after" && $side eq "max" && $mode eq "func"} {
  set added 0
  dict for {name released} $eco_length_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco-timing: net $name has no wire"
    }
    set length [[$net getWire] getLength]
    set added [expr {$added + $length - $released}]
    puts [format "eco-timing wire %s %.1f um, released %.1f um" $name [expr {$length / double($dbu)}] [expr {$released / double($dbu)}]]
  }
  puts [format "eco-timing wire added %.1f um" [expr {$added / double($dbu)}]]
}

puts [format "%s worst of the mode %.3f ns" $prefix [worst_slack -$side]]
