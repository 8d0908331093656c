set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source $::env(FLOW_DIR)/$level/settings.tcl
file mkdir $results/reports

proc read_timing_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libraries [list $::env(LIB_DIR)/[dict get $::corner_libs $corner]]
    if {[dict exists $::macro_libs $corner]} {
      lappend libraries {*}[dict get $::macro_libs $corner]
    }
    foreach library $libraries {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $library
      } else {
        read_liberty $library
      }
    }
  }
}

# Stage input: the synthesized netlist for the first stage, else the previous checkpoint
proc open_stage {input {corners ""}} {
  if {$corners eq ""} {
    set corners $::flow_corners
  }
  read_timing_libraries $corners
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::macro_lefs {
      read_lef $lef
    }
    read_verilog $input
    link_design $::env(TOP)
  }
  with_output_to_variable ::sdc_messages {
    read_sdc $::env(SDC_FILE)
  }
  puts -nonewline $::sdc_messages
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use_cells
}

# A level adds steps of its own to a stage in flow/LEVEL/NAME.tcl, run at the top level.
proc level_steps {name} {
  set steps $::env(FLOW_DIR)/$::level/$name.tcl
  if {[file exists $steps]} {
    uplevel #0 [list source $steps]
  }
}

proc connect_supplies {} {
  add_global_connection -net $::power_net -inst_pattern .* -pin_pattern $::power_pins -power
  add_global_connection -net $::ground_net -inst_pattern .* -pin_pattern $::ground_pins -ground
  global_connect
}

proc save_stage {stage} {
  set ::saving_stage $stage
  level_steps pre_save
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
  write_verilog $::results/$stage.v
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set core [$block getCoreArea]
  expr {$cell_area / ([$core dx] * double([$core dy]))}
}
