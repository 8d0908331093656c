proc usage {} {
  puts stderr "usage: netlist_fault.tcl cut-scan NETLIST OUTPUT FLOP_NUMBER"
  puts stderr "       netlist_fault.tcl open-pin NETLIST OUTPUT INSTANCE PIN"
  puts stderr "       netlist_fault.tcl stitch-spare NETLIST OUTPUT FLOP SPARE|DEF"
  exit 2
}

proc fault_failed {message} {
  puts stderr "netlist_fault.tcl: $message"
  exit 1
}

if {[llength $argv] < 4} usage
lassign $argv fault netlist output
set edits {}
set source [open $netlist]
set text [read $source]
close $source

switch -- $fault {
  cut-scan {
    # The chosen scan flop takes its own output as scan input, so its chain is cut there and
    # every flop behind the cut keeps its value while shifting.
    if {[llength $argv] != 4} usage
    set number [lindex $argv 3]
    set flops [regexp -all -inline -indices {sky130_fd_sc_hd__sdf[a-z]+_[0-9]+ +(\\\S+|\S+) +\([^;]*\);} $text]
    if {[llength $flops] / 2 <= $number} {
      fault_failed "$netlist has fewer than [expr {$number + 1}] scan flops"
    }
    lassign [lindex $flops [expr {2 * $number}]] first last
    set name [string range $text {*}[lindex $flops [expr {2 * $number + 1}]]]
    set instance [string range $text $first $last]
    if {![regexp {\.Q\(([^()]+)\)} $instance -> q_net] || ![regexp {\.SCD\([^()]+\)} $instance scan_pin]} {
      fault_failed "no Q or SCD connection on $name"
    }
    set changed [string map [list $scan_pin ".SCD($q_net)"] $instance]
    lappend edits [list $first $last $changed]
    set message "$name now shifts its own output"
  }
  open-pin {
    if {[llength $argv] != 5} usage
    lassign [lrange $argv 3 4] instance_name pin
    if {![regexp -indices "\[A-Za-z_\]\[A-Za-z0-9_\]* +[string map {\\ \\\\} $instance_name] +\\(\[^;\]*\\);" $text range]} {
      fault_failed "no instance $instance_name in $netlist"
    }
    lassign $range first last
    set instance [string range $text $first $last]
    set pattern "\\.[string map {[ \\[ ] \\]} $pin]\\((\\{\[^{}\]*\\}|\[^()\]*)\\)"
    if {![regexp $pattern $instance connection]} {
      fault_failed "no connection of pin $pin on $instance_name"
    }
    set changed [string map [list $connection ".$pin\()"] $instance]
    lappend edits [list $first $last $changed]
    set message "pin $pin of $instance_name left open"
  }
  stitch-spare {
    # A spare flop is put into a chain in front of a scan flop with a reset, which is given by its
    # number among such flops of the netlist or by name. The spare takes that flop's scan input,
    # scan enable and reset, and its output becomes the flop's scan input. The spare is named, or
    # is the spare flop nearest to the flop in a DEF of the same layout.
    if {[llength $argv] != 5} usage
    lassign [lrange $argv 3 4] flop spare
    set flops {}
    foreach {range name_range} [regexp -all -inline -indices {sky130_fd_sc_hd__sdf[a-z]+_[0-9]+ +(\\\S+|\S+) +\([^;]*\);} $text] {
      dict set flops [string map {\\ {}} [string range $text {*}$name_range]] $range
    }
    if {[string is integer -strict $flop]} {
      set candidates [lmap name [dict keys $flops] {
        set instance [string range $text {*}[dict get $flops $name]]
        expr {![string match spare_* $name] && [regexp {\.RESET_B\(} $instance] ? $name : [continue]}
      }]
      if {[llength $candidates] <= $flop} {
        fault_failed "$netlist has fewer than [expr {$flop + 1}] scan flops with a reset"
      }
      set flop [lindex $candidates $flop]
    }
    set flop [string map {\\ {}} $flop]
    if {![dict exists $flops $flop]} {
      fault_failed "no scan flop $flop in $netlist"
    }
    lassign [dict get $flops $flop] first last
    set instance [string range $text $first $last]
    foreach pin {SCD SCE RESET_B} {
      if {![regexp "\\.$pin\\((\[^()\]+)\\)" $instance -> nets($pin)]} {
        fault_failed "no $pin connection on $flop"
      }
    }

    # NEAREST SPARE
    if {[file isfile $spare]} {
      set source [open $spare]
      set def [read $source]
      close $source
      set places {}
      foreach {-> name x y} [regexp -all -inline {\n *- +(\S+) +\S+ +\+ +(?:PLACED|FIXED) +\( +(-?[0-9]+) +(-?[0-9]+) +\)} $def] {
        set name [string map {\\ {}} $name]
        if {$name eq $flop || [string match spare_*_flop* $name]} {
          dict set places $name [list $x $y]
        }
      }
      if {![dict exists $places $flop]} {
        fault_failed "$flop is not placed in $spare"
      }
      lassign [dict get $places $flop] flop_x flop_y
      set nearest ""
      set distance 1e30
      dict for {name place} $places {
        lassign $place x y
        set reach [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$name ne $flop && [dict exists $flops $name] && $reach < $distance} {
          set instance [string range $text {*}[dict get $flops $name]]
          if {[regexp {\.SCD\(spare_[0-9]+_[0-9]+_low\)} $instance]} {
            set nearest $name
            set distance $reach
          }
        }
      }
      if {$nearest eq ""} {
        fault_failed "no unused spare flop placed in $spare"
      }
      set spare $nearest
    }

    # STITCH
    if {![string match spare_*_flop* $spare] || ![dict exists $flops $spare]} {
      fault_failed "no spare flop $spare in $netlist"
    }
    lassign [dict get $flops $spare] spare_first spare_last
    set spare_instance [string range $text $spare_first $spare_last]
    if {![regexp {\.SCD\((spare_[0-9]+_[0-9]+_low)\)} $spare_instance -> tie]} {
      fault_failed "$spare is in use: its SCD is not on its tie net"
    }
    if {[regexp {\.Q\([^()]*[^() ][^()]*\)} $spare_instance]} {
      fault_failed "$spare is in use: its Q is connected"
    }
    set link ${spare}_scan_out
    if {[regexp "\[ \n\]$link\[ ,;()\]" $text]} {
      fault_failed "net $link exists already in $netlist"
    }
    regsub {\.Q\(\s*\),?\s*} $spare_instance {} spare_instance
    set changed [string map [list ".SCD($tie)" ".SCD($nets(SCD))" ".SCE($tie)" ".SCE($nets(SCE))" \
      ".RESET_B($tie)" ".RESET_B($nets(RESET_B))"] $spare_instance]
    regsub {\(\.} $changed "(.Q($link),\n    ." changed
    lappend edits [list $spare_first $spare_last $changed]
    set instance [string range $text $first $last]
    regsub {\.SCD\([^()]+\)} $instance ".SCD($link)" changed
    lappend edits [list $first $last $changed]
    if {![regexp -indices {\n +wire } $text wire]} {
      fault_failed "no wire declaration in $netlist"
    }
    set at [lindex $wire 0]
    lappend edits [list $at $at "\n wire $link;\n"]
    set message "$spare stitched in front of $flop, taking its scan input $nets(SCD), scan enable\
      $nets(SCE) and reset $nets(RESET_B)"
  }
  default usage
}

# The edits are made from the end of the text, so that every range still holds.
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  set text [string replace $text {*}$edit]
}
file mkdir [file dirname $output]
set sink [open $output w]
puts -nonewline $sink $text
close $sink
puts "netlist_fault.tcl: $message"
