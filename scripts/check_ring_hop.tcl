set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set view_liberty $::env(CHECK_VIEW_LIBERTY)
set wire_delay $::env(CHECK_WIRE_DELAY)
set wire_load $::env(CHECK_WIRE_LOAD)

# The ring runs at 20 MHz at both corners, with the top's own uncertainty and derates.
set ring_period 50.0
set setup_uncertainty 0.4
set hold_uncertainty 0.05
set early_derate 0.95
set late_derate 1.05

proc finish {status detail} {
  puts "RESULT $status $::corner: $detail"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc unexpected {messages} {
  set found {}
  foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\] (.*)$} $line -> kind id text]} {
      lappend found "$id [string map {' {}} $text]"
    } elseif {[regexp {^(Error|Warning): (.*)$} $line -> kind text]} {
      lappend found $text
    }
  }
  return $found
}

# Runs a script and fails on an error or on any tool message. The script may be run in a frame of
# its own, so it names global variables alone.
proc quietly {what script} {
  set failed [catch {with_output_to_variable messages $script} error]
  if {![info exists messages]} {
    set messages ""
  }
  puts -nonewline $messages
  set found [unexpected $messages]
  if {$failed && [llength $found] == 0} {
    set found [list [lindex [split $error \n] 0]]
  }
  if {[llength $found]} {
    finish FAIL "$what: [lindex $found 0]"
  }
}

foreach number [list $wire_delay $wire_load] {
  if {![string is double -strict $number] || $number < 0} {
    finish FAIL "wire allowance not a time and a load: $wire_delay ns, $wire_load pF"
  }
}

# VIEWS
# The LEF is read only because linking needs a master. Every arc comes from the Liberty view.
set files [list $::env(TECH_LEF) $::env(SC_LEF) $::env(CHECK_LEF) $::env(CHECK_LIBERTY) $view_liberty]
foreach file $files {
  if {![file exists $file]} {
    finish FAIL "missing $file"
  }
}
quietly "views not read" {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(CHECK_LEF)
  read_liberty $::env(CHECK_LIBERTY)
  read_liberty $::view_liberty
}
set view_cells [get_lib_cells -quiet */ring_finder]
if {[llength $view_cells] != 1} {
  finish FAIL "[llength $view_cells] Liberty cells named ring_finder"
}

# Hop pins, core A's output first
set hop_pins {reg_ring_out_valid reg_ring_in_valid}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend hop_pins "reg_ring_out_data\[$bit\]" "reg_ring_in_data\[$bit\]"
}
foreach {output input} $hop_pins {
  foreach name [list $output $input] {
    if {[llength [get_lib_pins -quiet ring_finder/$name]] != 1} {
      finish FAIL "$view_liberty has no pin $name"
    }
  }
}

# WRAPPER
# Two cores with every pin on a port of its own, but for the shared clocks and the hop nets from
# core A's ring output to core B's ring input.
set buses [dict create]
foreach lib_pin [get_lib_pins ring_finder/*] {
  set name [get_property $lib_pin name]
  set index ""
  regexp {^(.+)\[([0-9]+)\]$} $name -> name index
  set direction [get_property $lib_pin direction]
  if {$direction ni {input output}} {
    finish FAIL "pin [get_property $lib_pin name] has direction $direction"
  }
  dict set buses $name direction $direction
  if {$index ne ""} {
    set indices [expr {[dict exists $buses $name indices] ? [dict get $buses $name indices] : {}}]
    dict set buses $name indices [linsert $indices end $index]
  }
}

set ports {}
set declarations {}
set connections {a {} b {}}
dict for {name bus} $buses {
  set range ""
  if {[dict exists $bus indices]} {
    set indices [lsort -integer [dict get $bus indices]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  foreach core {a b} {
    if {$name in {clk reg_ring_clk}} {
      set signal $name
    } elseif {[regexp {^reg_ring_out_(.*)$} $name -> field] && $core eq "a"} {
      set signal hop_$field
    } elseif {[regexp {^reg_ring_in_(.*)$} $name -> field] && $core eq "b"} {
      set signal hop_$field
    } else {
      set signal core_${core}_$name
    }
    dict lappend connections $core "    .$name\($signal\)"
    if {[string match hop_* $signal]} {
      if {$core eq "a"} {
        lappend declarations "  wire $range$signal;"
      }
    } elseif {$signal ni $ports} {
      lappend ports $signal
      lappend declarations "  [dict get $bus direction] $range$signal;"
    }
  }
}
set wrapper $work/ring_hop_$corner.v
set sink [open $wrapper w]
puts $sink "module ring_hop ([join $ports {, }]);"
puts $sink [join $declarations \n]
foreach core {a b} {
  puts $sink "  ring_finder core_$core (\n[join [dict get $connections $core] ,\n]\n  );"
}
puts $sink "endmodule"
close $sink
quietly "wrapper not linked" {
  read_verilog $::wrapper
  link_design ring_hop
}

# CLOCK
# No hop arc of the view relates to clk, so clk gets no clock, and an arc that did would leave its
# endpoint unconstrained. The clock reaches both cores' pins at zero, so a path's arrival at core A's
# output is its clock to output. The derates scale that arc and the wire. Core B's setup and hold
# arcs were written with the derates in them and take none here.
quietly "constraints not applied" {
  create_clock -name reg_ring_clk -period $::ring_period [get_ports reg_ring_clk]
  set_propagated_clock [get_clocks reg_ring_clk]
  set_clock_uncertainty -setup $::setup_uncertainty [get_clocks reg_ring_clk]
  set_clock_uncertainty -hold $::hold_uncertainty [get_clocks reg_ring_clk]
  set_timing_derate -early -cell_delay -net_delay $::early_derate
  set_timing_derate -late -cell_delay -net_delay $::late_derate
}

# HOP WIRE
# The allowance is a load at core A's pins and a delay to core B's pins, both on late paths only.
# Early paths take no wire at all, since a shorter route or a repeater at the pin can only make
# hold worse.
set hop_nets [get_nets {hop_valid hop_data[*]}]
if {[llength $hop_nets] != 33} {
  finish FAIL "[llength $hop_nets] hop nets in the wrapper"
}
quietly "wire load not applied" {
  set_load -max $::wire_load $::hop_nets
}

set sdf $work/ring_hop_$corner.sdf
set sink [open $sdf w]
puts $sink "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"ring_hop\")\n (TIMESCALE 1ns)"
puts $sink " (CELL\n  (CELLTYPE \"ring_hop\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE"
foreach {output input} $hop_pins {
  set triple [format "(0.000::%.3f)" $wire_delay]
  puts $sink "    (INTERCONNECT core_a/$output core_b/$input $triple $triple)"
}
puts $sink "   )\n  )\n )\n)"
close $sink
quietly "wire allowance not read" {
  read_sdf $::sdf
}

# HOP PATHS
# Each of core B's 33 hop inputs must have a constrained path from core A's matching output, for
# setup and for hold. The parts of a path are core A's clock to output, the wire, and core B's
# setup or hold requirement, which holds core B's input to its first register.
set timed {setup 0 hold 0}
set worst [dict create]
foreach {check delay} {setup max hold min} {
  foreach {output input} $hop_pins {
    set paths [find_timing_paths -from [get_clocks reg_ring_clk] -through [get_pins core_a/$output] \
      -to [get_pins core_b/$input] -path_delay $delay -unconstrained]
    if {[llength $paths] == 0} {
      puts "ring hop: $corner $check core_b/$input no path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e20 || [get_property $path endpoint_clock] eq "NULL"} {
      puts "ring hop: $corner $check core_b/$input unconstrained"
      continue
    }
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    if {$check eq "setup"} {
      set requirement [expr {$ring_period - $setup_uncertainty - ($arrival + $slack)}]
    } else {
      set requirement [expr {$arrival - $slack - $hold_uncertainty}]
    }
    set wire [expr {$arrival - $launch}]
    puts [format "ring hop: %s %-5s core_b/%-20s slack %7.3f ns, clock to output %6.3f, wire %6.3f, %s %6.3f" \
      $corner $check $input $slack $launch $wire $check $requirement]

    # The wire must carry the derated allowance, or the delay file was not applied.
    set expected [expr {$check eq "setup" ? $wire_delay * $late_derate : 0.0}]
    if {abs($wire - $expected) > 0.001} {
      finish FAIL [format "core_b/%s: %s wire %.3f ns, allowance gives %.3f ns" $input $check $wire $expected]
    }
    dict incr timed $check
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $input $launch $wire $requirement]
    }
  }
}

# WORST PATHS
foreach check {setup hold} {
  if {![dict exists $worst $check]} {
    finish FAIL "no $check path timed across the hop"
  }
  set input [lindex [dict get $worst $check] 1]
  report_checks -through [get_pins core_b/$input] -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
    -format full_clock -fields {slew cap} -digits 3
}

set failures {}
set summary {}
foreach check {setup hold} {
  lassign [dict get $worst $check] slack input launch wire requirement
  lappend summary [format "%s %.3f ns at core_b/%s (clock to output %.3f, wire %.3f, %s %.3f)" \
    $check $slack $input $launch $wire $check $requirement]
  if {[dict get $timed $check] < 33} {
    lappend failures "[dict get $timed $check] of 33 hop endpoints timed for $check"
  }
  if {$slack < 0} {
    lappend failures [format "negative %s slack %.3f ns at core_b/%s" $check $slack $input]
  }
}
set allowance [format "wire allowance %.3f ns and %.3f pF" $wire_delay $wire_load]
if {[llength $failures]} {
  finish FAIL "[join $failures {, }]; [join $summary {, }], $allowance"
}
finish PASS "[join $summary {, }], 33 of 33 hop endpoints timed, $allowance"
