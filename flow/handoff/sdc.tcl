source $::env(FLOW_DIR)/common/stage.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(HANDOFF_SDC)
# LEVEL names the constraints and settings, HANDOFF_MODULE the design, which a speed grade's level
# shares with its release.
set module [expr {[info exists ::env(HANDOFF_MODULE)] ? $::env(HANDOFF_MODULE) : $level}]

# Reading the constraints may warn of the SRAM late derate (2.1, or 2.25 in the 100 MHz grade), the
# kit's own ratio of slow to typical cells (STA-0469), and at the top of the partition views' quadrant
# pins, which are tied (STA-3793). Any other warning or error stops the writer, since it would leave
# a constraint out of the written file.
set expected_warnings {STA-0469 STA-3793}

# FINAL NETLIST
read_timing_libraries [list $corner]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $results/final.v
link_design $module

# CONSTRAINTS
# The budgets count from the mean clock arrival at the registers, so the parasitics are read and
# the clock trees marked as built before the constraints. SIGNOFF_ROLE gives the corner's own SRAM
# derates.
read_spef $results/final_$corner.spef
set ::clock_tree_built 1
with_output_to_variable messages {
  read_sdc constraints/$level/$mode.sdc
}
puts -nonewline $messages
set_propagated_clock [all_clocks]

set unexpected {}
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> kind id] && $id ni $expected_warnings} {
    lappend unexpected $line
  }
}
if {[llength $unexpected]} {
  error "handoff sdc: constraints/$level/$mode.sdc gave [llength $unexpected] messages, first: [lindex $unexpected 0]"
}

# BUDGET REFERENCE
# The delays are taken from the timer's own write_sdc rather than issued again from the
# constraints, so that every delay it holds is resolved, whichever command set it. They can't be
# replaced in the session, since the timer can't unset an input delay with a reference pin.
set work [file join [file dirname $sdc] work]
file mkdir $work
set referenced [file join $work [file rootname [file tail $sdc]]_referenced.sdc]
write_sdc $referenced

# Each delay counted from a reference register's clock pin is given as a number at this corner,
# the pin's rising clock arrival added to an input delay and taken from an output delay. The arrival
# is the one that the timer takes for the check, late for input -max and output -min delays and
# early for input -min and output -max, so that inputs time exactly as in sign-off. Outputs lose the
# credit for the clock path that the launching register shares with the reference register, which
# depends on the path, so their slack drops by up to that pessimism (0.4 ns at ss on the top's
# register ring outputs).
set reference_pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set arrivals [dict create]
set source [open $referenced]
set lines [split [string trimright [read $source]] \n]
close $source
set output {}
set resolved 0
foreach line $lines {
  if {![string match *-reference_pin* $line]} {
    lappend output $line
    continue
  }
  if {![regexp $reference_pattern $line -> direction value clock options pin ports]
      || ![regexp {^\[get_ports \{[^\}]+\}\]$} $ports]
      || ![regexp {^(?:-(min|max) )?(?:-add_delay )?$} $options -> side]} {
    error "handoff sdc: port delay not read: $line"
  }
  if {![dict exists $arrivals $pin]} {
    set pin_object [get_pins $pin]
    set pin_clocks [lmap object [get_property $pin_object clocks] { get_name $object }]
    if {$pin_clocks ne [list $clock]} {
      error "handoff sdc: reference pin $pin is clocked by [join $pin_clocks {, }], the delay by $clock"
    }
    set early [get_property $pin_object arrival_min_rise]
    set late [get_property $pin_object arrival_max_rise]
    set period [get_property [get_clocks $clock] period]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || $early < 0 || $late < $early || $late >= $period / 2} {
      error "handoff sdc: reference pin $pin has no rising clock arrival of $clock, early $early, late $late"
    }
    dict set arrivals $pin [dict create clock $clock min $early max $late]
    puts [format "handoff sdc: %s %s %s: %s counts from %s, clock arrival %.4f ns early, %.4f ns late" \
      $level $mode $corner $clock $pin $early $late]
  }

  # A delay for both checks is split in two.
  set sides [expr {$side eq "" ? {max min} : $side}]
  foreach side $sides {
    set arrival_side [expr {($direction eq "input") == ($side eq "max") ? "max" : "min"}]
    set arrival [dict get $arrivals $pin $arrival_side]
    set number [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    lappend output [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" \
      $direction $number $clock $side $ports]
  }
  incr resolved
}
if {$resolved == 0} {
  error "handoff sdc: $referenced has no port delay with a reference pin"
}

# The arrivals head the file, after the writer's own header.
set notes [list \
  "# Port delays hold the clock arrival at their reference register at $corner, the late arrival added" \
  "# to input -max and taken from output -min delays, the early one added to input -min and taken" \
  "# from output -max delays."]
dict for {pin arrival} $arrivals {
  lappend notes [format "# %s: %.4f ns early, %.4f ns late at %s" \
    [dict get $arrival clock] [dict get $arrival min] [dict get $arrival max] $pin]
}
set header_end [lsearch -not -regexp $output {^#}]
set output [linsert $output $header_end {*}$notes]

set sink [open $sdc w]
puts $sink [join $output \n]
close $sink
set source [open $sdc]
set written [read $source]
close $source
if {[string first -reference_pin $written] >= 0} {
  file delete $sdc
  error "handoff sdc: a reference pin is left in $sdc"
}
puts "handoff sdc: $level $mode $corner written to $sdc, $resolved port delays resolved"
