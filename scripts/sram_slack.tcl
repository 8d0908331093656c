proc finish {status detail} {
  puts "RESULT $status $detail"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# DESIGN
foreach file [list $::env(CHECK_DESIGN) $::env(CHECK_SDC) {*}$::env(CHECK_LIBERTY)] {
  if {![file exists $file]} {
    finish FAIL "missing $file"
  }
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_DESIGN)

# PARASITICS AND CONSTRAINTS
# A routed stage has its clock trees. The constraints then propagate the clocks and take the port
# budgets from the mean arrival at the registers, so the parasitics are read first.
if {$::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    finish FAIL "missing $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set parasitics "SPEF [file tail $::env(CHECK_SPEF)], propagated clocks"
} else {
  read_sdc $::env(CHECK_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set conditions "$::env(SIGNOFF_MODE), $::env(SIGNOFF_CORNER), $parasitics"

# MACROS
set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] == 0} {
  finish FAIL "no SRAM instance in $::env(CHECK_DESIGN)"
}

proc lib_pin {pin} {
  set cell [get_cells -of_objects $pin]
  get_lib_pins */[get_property $cell ref_name]/[get_property $pin lib_pin_name]
}

# A pin with no timed path passes only when it is tied to a constant, as wmask0 is, or drives
# nothing. Any other pin without a path is an error.
proc pin_use {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return unconnected
  }
  set others [lmap other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] eq [get_full_name $pin]} continue
    set other
  }]
  if {[get_property $pin direction] eq "output"} {
    return [expr {[llength $others] || [llength [get_ports -quiet -of_objects $net]] ? "used" : "unloaded"}]
  }
  foreach other $others {
    if {[get_property $other direction] ne "output"} continue
    set function [get_property [lib_pin $other] function]
    if {$function ni {0 1}} {
      return used
    }
  }
  if {[llength [get_ports -quiet -of_objects $net]]} {
    return used
  }
  return tied
}

# Worst path of one direction at a macro, as {slack from to}, or empty where the macro has no timed
# path that way. A path out of the macro starts at its clock pin, so it is named from the output pin
# that it passes. Any used pin without a path is already an error.
proc worst_path {macro direction} {
  set pins {}
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_clock]} continue
    set pin_direction [get_property $pin direction]
    if {($direction eq "in") == ($pin_direction eq "input")} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    return {}
  }
  set option [expr {$direction eq "in" ? "-to" : "-through"}]
  set worst {}
  foreach path [find_timing_paths -path_delay max $option $pins -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack > 1e29} continue
    if {[llength $worst] && $slack >= [lindex $worst 0]} continue
    set from [get_full_name [get_property $path startpoint]]
    if {$direction eq "out"} {
      set from ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name $macro]
            && [get_property $pin direction] eq "output"} {
          set from [get_full_name $pin]
          break
        }
      }
    }
    set worst [list $slack $from [get_full_name [get_property $path endpoint]]]
  }
  return $worst
}

set slack_limit 0.5
set errors {}
set direction_worst {}
set short_classes {}
set short_directions {in 0 out 0}
set worst_slack 1e30
set worst_pin ""
foreach macro $macros {
  set name [get_full_name $macro]
  set worst {}
  set silent {}
  set direction_pin_worst {in 1e30 out 1e30}
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_clock]} continue
    set class [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e29} {
      set use [pin_use $pin]
      if {$use eq "used"} {
        lappend errors "[get_full_name $pin] has no timed path"
      } else {
        dict set silent $class $use
      }
      continue
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name $pin]]
    }
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    if {$slack < [dict get $direction_pin_worst $direction]} {
      dict set direction_pin_worst $direction $slack
    }
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin [get_full_name $pin]
    }
  }

  set fields {}
  dict for {class entry} $worst {
    lassign $entry slack pin
    lappend fields "$class [format %.2f $slack]"
    if {$slack < $slack_limit} {
      lappend short_classes "$name/$class"
      dict incr short_directions [expr {[get_property [get_pins $pin] direction] eq "input" ? "in" : "out"}]
    }
  }
  dict for {class use} $silent {
    if {![dict exists $worst $class]} {
      lappend fields "$class $use"
    }
  }
  puts "sram-slack: $name ([get_property $macro ref_name]): [join $fields {, }]"

  # Both directions of the macro, each by its worst path: into the input pins from the launching
  # register or port, and out of the dout pins to the first flop or port.
  set directions {}
  foreach direction {in out} {
    lassign [worst_path $macro $direction] slack from to
    if {$slack eq ""} {
      if {[dict get $direction_pin_worst $direction] < 1e29} {
        lappend errors "$name: no worst $direction path found for its timed pins"
      }
      continue
    }
    if {abs($slack - [dict get $direction_pin_worst $direction]) > 0.001} {
      lappend errors "$name: worst $direction path [format %.3f $slack] ns, its pins' worst [format %.3f [dict get $direction_pin_worst $direction]] ns"
    }
    lappend directions [format "%s %.2f ns from %s to %s" $direction $slack $from $to]
    if {![dict exists $direction_worst $direction] || $slack < [lindex [dict get $direction_worst $direction] 0]} {
      dict set direction_worst $direction [list $slack [expr {$direction eq "in" ? $to : $from}]]
    }
  }
  puts "sram-slack: $name: [join $directions {; }]"
}

# WORST PATH
if {$worst_pin ne ""} {
  if {[get_property [get_pins $worst_pin] direction] eq "output"} {
    report_checks -path_delay max -from [get_pins $worst_pin] -format full_clock_expanded -fields {slew cap fanout}
  } else {
    report_checks -path_delay max -to [get_pins $worst_pin] -format full_clock_expanded -fields {slew cap fanout}
  }
}

# The worst path of the other direction is shown too, and the worst of each direction noted.
dict for {direction entry} $direction_worst {
  lassign $entry slack pin
  if {$pin eq $worst_pin} continue
  if {$direction eq "out"} {
    report_checks -path_delay max -through [get_pins $pin] -format full_clock_expanded -fields {slew cap fanout}
  } else {
    report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded -fields {slew cap fanout}
  }
}
set direction_names {in "into the macros" out "out of the macros"}
set notes {}
foreach direction {in out} {
  if {[dict exists $direction_worst $direction]} {
    lassign [dict get $direction_worst $direction] slack pin
    lappend notes [format "%s worst %.3f ns at %s" [dict get $direction_names $direction] $slack $pin]
  }
}
if {[llength $notes]} {
  puts "NOTE [join $notes {, }]"
}

set worst "worst [format %.3f $worst_slack] ns at $worst_pin, limit $slack_limit ns ($conditions)"
if {[llength $short_classes]} {
  puts "sram-slack: under $slack_limit ns: [join $short_classes {, }]"
  set split [format "%d into the macros, %d out of them" [dict get $short_directions in] [dict get $short_directions out]]
  lappend errors "[llength $short_classes] pin classes under $slack_limit ns ($split), $worst"
}
if {[llength $errors]} {
  foreach error $errors {
    puts "sram-slack: $error"
  }
  finish FAIL [join $errors {; }]
}
finish PASS $worst
