source $::env(FLOW_DIR)/common/stage.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_START)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set db [ord::get_db]
set block [ord::get_db_block]
set reports $results/reports
set dbu [$block getDbUnitsPerMicron]

# FAULTS
# ECO_FAULT breaks one step on purpose so that the stage's own checks are seen to fail. The flow
# never sets it.
set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
if {$fault ni {"" moved_cell unlisted_spare released_antenna changed_antenna gate_left_open}} {
  error "eco: unknown fault $fault"
}
if {$fault ne ""} {
  puts "eco: fault $fault"
}

source $::env(FLOW_DIR)/common/eco_lib.tcl
set used_spares {}
set cut {}

# PORT CLOCK GATES
# Each SRAM clock pin's own gate, named by its wrapper and port.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach pin $sram_clock_pin_names {
    set driver [driver_of [[$inst findITerm $pin] getNet]]
    if {$driver eq "NULL"} {
      error "eco: [$inst getName]/$pin has no driver"
    }
    set gate [$driver getInst]
    set port [string index $pin end]
    if {![string match $gate_cells [[$gate getMaster] getName]]
        || ![regexp "^(u_(?:ring_)?bank\[0-9\]+)\\.u_port${port}_gate\\." [$gate getName] -> wrapper]} {
      error "eco: [$inst getName]/$pin is driven by [$gate getName], not by its port's clock gate"
    }
    lappend gates [list $gate $wrapper $port]
  }
}
if {[llength $gates] != 12} {
  error "eco: [llength $gates] SRAM port clock gates, not 12"
}

# RELEASED ENABLES
# The gate's enable is the OR of the port's select register and its delayed copy, formed by one
# cell. That cell stays and feeds the new term, so it keeps a load.
set ports {}
foreach entry $gates {
  lassign $entry gate wrapper port
  set enable [[$gate findITerm GATE] getNet]
  set selects [list $wrapper.port${port}_select_q $wrapper.port${port}_select_qq]
  set table [dict get [truth_tables [list $enable] $selects] $enable]
  if {$table ne {0 1 1 1}} {
    error "eco: [$gate getName]/GATE on [$enable getName] is not the OR of $selects (table $table)"
  }
  set loads [signal_loads $enable]
  if {[llength $loads] != 1} {
    error "eco: [$enable getName] has [llength $loads] loads, not the gate alone"
  }
  set or_cell [[driver_of $enable] getInst]
  lappend ports [dict create gate $gate wrapper $wrapper number $port enable $enable or_cell $or_cell]
}

# CORE RESET
# The wrappers' registers take the core's synchronized reset. Every RESET_B net of theirs must lead
# back through buffers alone to one net, driven from u_core_reset's stages and not from the ring
# node's u_core_reset_sync, which is another clock's copy.
set reset_sources {}
foreach inst [$block getInsts] {
  if {![regexp $::env(REGISTER_NAME_PATTERN) [$inst getName] -> rtl] || ![regexp {^u_(ring_)?bank[0-9]+\.} $rtl]} continue
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend reset_sources [source_of [$pin getNet]]
}
set reset_sources [lsort -unique $reset_sources]
if {[llength $reset_sources] != 1} {
  error "eco: the wrappers' registers take their reset from [llength $reset_sources] sources:\
    [lmap entry $reset_sources { list [[lindex $entry 0] getName] [lindex $entry 1] }]"
}
lassign [lindex $reset_sources 0] reset_source reset_inverted
set reset_stages [cone_registers $reset_source 1]
if {[llength $reset_stages] == 0 || [llength [lsearch -all -inline -not -glob $reset_stages {u_core_reset.*}]] > 0} {
  error "eco: the wrappers' reset [$reset_source getName] comes from $reset_stages, not from u_core_reset alone"
}
puts "eco: core reset [$reset_source getName] from $reset_stages, inverted $reset_inverted at the registers"

# The reset's copies at the registers' polarity, and every pin of theirs, to tap the nearest.
set reset_pins {}
dict for {net inverted} [copies $reset_source] {
  if {$inverted != $reset_inverted} continue
  foreach iterm [$net getITerms] {
    lappend reset_pins [list $net [location [$iterm getInst]]]
  }
}
proc nearest_reset {place} {
  set best ""
  foreach entry $::reset_pins {
    lassign $entry net pin_place
    set length [distance $pin_place $place]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $net $length]
    }
  }
  return $best
}

# SPARES
# Each port takes an inv_2 and a nand2_2 of one cluster. The ports are served in order of their
# cheapest cluster, and a cluster's cost is the wire from the OR cell through the cluster to the
# gate and to the nearest pin of the reset.
set free [dict create]
dict for {name fields} $clusters {
  set kinds {}
  foreach kind {inv0 inv1 nand0 nand1} {
    if {[dict exists $fields cells $kind]} {
      lappend kinds $kind
    }
  }
  dict set free $name $kinds
}

proc cluster_cost {port name} {
  set centre [dict get $::clusters $name centre]
  set cost [distance [location [dict get $port or_cell]] $centre]
  incr cost [distance $centre [location [dict get $port gate]]]
  incr cost [lindex [nearest_reset $centre] 1]
  return $cost
}

proc cheapest {port} {
  set best ""
  dict for {name kinds} $::free {
    if {[lsearch -glob $kinds inv*] < 0 || [lsearch -glob $kinds nand*] < 0} continue
    set cost [cluster_cost $port $name]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $name $cost]
    }
  }
  if {$best eq ""} {
    error "eco: no cluster has an inv_2 and a nand2_2 left for [[dict get $port gate] getName]"
  }
  return $best
}

foreach port $ports {
  set costs [lsort -integer -index 1 [lmap name [dict keys $clusters] { list $name [cluster_cost $port $name] }]]
  puts "eco: [[dict get $port gate] getName] nearest clusters by wire: [lmap entry [lrange $costs 0 3] {
    format "%s %.0f um" [lindex $entry 0] [um [lindex $entry 1]] }]"
}
set order [lsort -integer -index 1 [lmap port $ports { list $port [lindex [cheapest $port] 1] }]]
set placed {}
foreach entry $order {
  set port [lindex $entry 0]
  set name [lindex [cheapest $port] 0]
  set kinds [dict get $free $name]
  set inverter [lindex [lsearch -all -inline -glob $kinds inv*] 0]
  set nand [lindex [lsearch -all -inline -glob $kinds nand*] 0]
  dict set free $name [lsearch -all -inline -not -regexp $kinds "^($inverter|$nand)\$"]
  dict set port cluster $name
  dict set port inverter [dict get $clusters $name cells $inverter]
  dict set port nand [dict get $clusters $name cells $nand]
  lassign [nearest_reset [location [dict get $port nand]]] reset_net reset_length
  dict set port reset $reset_net
  lappend placed $port
}

# REWIRING
# A spare pin leaves its cluster's tie; a released pin that is cut is recorded with its old net.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[string match spare_* [$inst getName]]} {
      regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> cluster
      if {[$old getName] ne "${cluster}_low"} {
        error "eco: [$iterm getName] is on [$old getName], not on its cluster's tie net"
      }
    } else {
      lappend ::cut [list [$iterm getName] [$old getName]]
      puts "eco: cut [$iterm getName] from [$old getName]"
    }
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

# The gates are kept from every change, and the database refuses to rewire a kept cell, so each is
# released for its cut and kept again at once.
global_route -start_incremental
foreach item $placed {
  dict with item {
    set label ${wrapper}_port$number
    set idle [new_net ${cluster}_${label}_idle]
    set open [new_net ${cluster}_${label}_open]

    use $inverter "$label reset term: NOT of the released enable [$enable getName]"
    rewire $inverter A $enable
    rewire $inverter Y $idle

    use $nand "$label reset term: NAND with the core reset [$reset getName], drives [$gate getName]/GATE"
    rewire $nand A $idle
    rewire $nand B $reset
    rewire $nand Y $open

    $gate setDoNotTouch 0
    rewire $gate GATE $open
    if {!($fault eq "gate_left_open" && $wrapper eq "u_ring_bank1" && $number == 0)} {
      $gate setDoNotTouch 1
    } else {
      puts "eco: fault: [$gate getName] left without don't-touch"
    }
  }
}

if {$fault eq "unlisted_spare"} {
  set spare [dict get $clusters [dict get [lindex $placed 0] cluster] cells xnor0]
  rewire $spare A [dict get [lindex $placed 0] enable]
  puts "eco: fault: [$spare getName]/A on [[dict get [lindex $placed 0] enable] getName], not listed"
}
check_spares

# ROUTE
set changed [changed_nets]
set length_before [dict create]
foreach net $changed {
  dict set length_before [$net getName] [wire_length $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] nets to route: [lmap net $changed { $net getName }]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
route

# ANTENNAS
if {$fault eq "released_antenna"} {
  set fault_candidates [lsort [lmap net [rerouted_nets] { $net getName }]]
  if {[llength $fault_candidates] == 0} {
    error "eco: fault released_antenna: no released net was rerouted"
  }
  set fault_net [$block findNet [lindex $fault_candidates 0]]
  set fault_pin [lindex [signal_loads $fault_net] 0]
} elseif {$fault eq "changed_antenna"} {
  set fault_net [dict get [lindex $placed 0] reset]
  set fault_pin [[dict get [lindex $placed 0] nand] findITerm B]
}
mend_antennas

# ANTENNA MARGINS
# Each changed net's worst ratio against its rule, as a share of the limit.
proc antenna_share {net} {
  set report $::reports/eco_antenna_net.rpt
  check_antennas -verbose -net [$net getName] -report_file $report
  set source [open $report]
  set lines [split [read $source] \n]
  close $source
  set worst [list 0.0 "" ""]
  set ratio ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} continue
    if {[regexp {^\s+(Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> kind ratio]} continue
    if {[regexp {^\s+Required ratio:\s+([0-9.]+)\s+\((.*)\)} $line -> required rule]} {
      if {$ratio eq ""} {
        error "eco: a required ratio without its ratio in $report"
      }
      if {$required > 0 && $ratio / $required > [lindex $worst 0]} {
        set worst [list [expr {$ratio / $required}] $layer $rule]
      }
      set ratio ""
    }
  }
  if {[lindex $worst 1] eq ""} {
    error "eco: no antenna ratio of [$net getName] in $report"
  }
  return $worst
}
foreach net [changed_nets] {
  lassign [antenna_share $net] share layer rule
  puts [format "eco: antenna %s %.2f of the limit on %s (%s)" [$net getName] $share $layer $rule]
}

# BASE LAYERS
if {$fault eq "moved_cell"} {
  set mover [dict get [lindex $placed 0] or_cell]
  set site_width [[[$mover getMaster] getSite] getWidth]
  lassign [$mover getLocation] x y
  $mover setLocation [expr {$x + $site_width}] $y
  puts "eco: fault: [$mover getName] moved by [um $site_width] um"
}
check_cells

# REROUTED NEIGHBOURS
set changed [changed_nets]
set rerouted [lmap net [rerouted_nets] { $net getName }]
puts "eco: [llength $rerouted] released nets besides the changed ones got new wires: [lrange $rerouted 0 49]"
check_spares

# RECORD
foreach net $changed {
  set name [$net getName]
  if {![dict exists $length_before $name]} {
    dict set length_before $name 0
  }
  puts "eco: net $name [um [wire_length $net]] um, released [um [dict get $length_before $name]] um"
}
foreach item $placed {
  dict with item {
    set centre [dict get $clusters $cluster centre]
    puts [format "eco: port %s.%s in %s: OR cell %.1f um, gate %.1f um, reset %s %.1f um from the NAND" \
      $wrapper $number $cluster [um [distance [location $or_cell] $centre]] [um [distance $centre [location $gate]]] \
      [$reset getName] [um [lindex [nearest_reset [location $nand]] 1]]]
  }
}

set spare_list [open $results/used_spares.txt w]
puts $spare_list "# Spare cells that release 3.1 uses, with the role of each"
foreach entry $used_spares {
  puts $spare_list [join $entry " "]
}
close $spare_list

set record [open $results/eco_record.tcl w]
puts $record [list set eco_gates [lmap port $placed { [dict get $port gate] getName }]]
puts $record [list set eco_enables [lmap port $placed { [dict get $port enable] getName }]]
puts $record [list set eco_opens [lmap port $placed { [[[dict get $port gate] findITerm GATE] getNet] getName }]]
puts $record [list set eco_nands [lmap port $placed { [dict get $port nand] getName }]]
puts $record [list set eco_resets [lsort -unique [lmap port $placed { [dict get $port reset] getName }]]]
puts $record [list set eco_length_before $length_before]
puts $record [list set eco_rerouted $rerouted]
puts $record [list set eco_cut $cut]
close $record
puts "eco: [llength $used_spares] spares used, [llength $cut] released connections cut,\
  [llength $changed] nets changed, [llength $rerouted] released nets rerouted"

save_stage 8_eco
