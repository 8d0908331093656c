source $::env(FLOW_DIR)/common/stage.tcl
set corner $::env(CORNER)
set state $::env(TIMING_STATE)
set database $::env(TIMING_DATABASE)
set ::clock_tree_built 1
source $results/fix_record.tcl

# One database and corner a session, in the functional mode, whose constraints set the derates.
read_timing_libraries [list $corner]
read_db $database/final.odb
read_spef $database/final_$corner.spef
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Setup at the slow corner, hold at the fast one.
set side [expr {$corner eq $setup_corner ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set prefix "trial-timing $state $corner $check"

proc worst {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_worst {label paths} {
  if {[llength $paths] == 0} {
    error "trial-timing: no timed path $label the register"
  }
  puts [format "%s %s register: worst slack %.3f ns over %d endpoints" $::prefix $label [worst $paths] [llength $paths]]
}

# RELEASED PATHS
# Launched by the register to released endpoints, and captured by it.
set register [get_cells $fix_register]
set register_clock [get_pins $fix_register/CLK]
set launched {}
foreach path [find_timing_paths -from $register_clock -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
  if {![string match spare_* [get_full_name [get_property $path endpoint]]]} {
    lappend launched $path
  }
}
report_worst from $launched
report_checks -from $register_clock -to [lmap path $launched { get_property $path endpoint }] -path_delay $side \
  -fields {slew cap} -digits 3 > $results/reports/from_register_${state}_$corner.rpt
report_worst into [find_timing_paths -to $register -path_delay $side -group_path_count 10000 -endpoint_path_count 1]

set clock_arrival [get_property $register_clock arrival_${side}_rise]
foreach edge {rise fall} {
  puts [format "%s clock to Q %s %.3f ns" $prefix $edge \
    [expr {[get_property [get_pins $fix_register/Q] arrival_${side}_$edge] - $clock_arrival}]]
}

# DETOUR
# From the register's clock pin to the spare flop's D, with each stage's share.
if {$state eq "after"} {
  set detour [find_timing_paths -from $register_clock -through [get_pins $fix_nand/Y] -through [get_pins $fix_buffer/X] \
    -to [get_pins $fix_flop/D] -path_delay $side]
  if {[llength $detour] != 1} {
    error "trial-timing: no timed path through the detour to $fix_flop/D"
  }
  report_checks -from $register_clock -through [get_pins $fix_nand/Y] -to [get_pins $fix_flop/D] -path_delay $side \
    -fields {slew cap} -digits 3 > $results/reports/detour_$corner.rpt
  set last $clock_arrival
  set stages {}
  foreach point [get_property [lindex $detour 0] points] {
    set arrival [get_property $point arrival]
    lappend stages [format "%s %.3f" [get_full_name [get_property $point pin]] [expr {$arrival - $last}]]
    set last $arrival
  }
  puts [format "%s detour: %.3f ns from %s/CLK to %s/D, slack %.3f ns" $prefix [expr {$last - $clock_arrival}] \
    $fix_register $fix_flop [get_property [lindex $detour 0] slack]]
  foreach stage $stages {
    puts "$prefix detour stage $stage ns"
  }
}

# WIRE
if {$state eq "after" && $side eq "max"} {
  set added 0
  dict for {name released} $fix_length_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "trial-timing: net $name has no wire"
    }
    set length [[$net getWire] getLength]
    set added [expr {$added + $length - $released}]
    puts [format "trial-timing wire %s %.1f um, released %.1f um" $name [expr {$length / double($dbu)}] [expr {$released / double($dbu)}]]
  }
  puts [format "trial-timing wire added %.1f um" [expr {$added / double($dbu)}]]
}
