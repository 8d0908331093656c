proc finish {status detail} {
  puts "RESULT $status $detail"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# NETLISTS
# The partition's netlist is read as a module of the top, so every chain is traced flat from its
# scan_in port to its scan_out port.
foreach file [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(CHECK_MACRO_LEFS) {*}$::env(CHECK_NETLISTS)] {
  if {![file exists $file]} {
    finish FAIL "missing $file"
  }
}
read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(CHECK_MACRO_LEFS) {
  read_lef $lef
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
if {[catch {link_design ring_finder} message]} {
  finish FAIL "link: $message"
}
set block [ord::get_db_block]

# USED SPARES
# A release whose metal changes use spare cells lists them, one a line with its role. A listed
# spare flop may be on a chain, an unlisted one may not.
set used [dict create]
set used_list [expr {[info exists ::env(CHECK_USED_SPARES)] ? $::env(CHECK_USED_SPARES) : ""}]
if {$used_list ne ""} {
  if {![file exists $used_list]} {
    finish FAIL "missing used-spare list $used_list"
  }
  set source [open $used_list]
  set lines [split [read $source] "\n"]
  close $source
  set list_errors {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)\s*(.*)$} $line -> name role
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend list_errors "$used_list line $number: no instance $name in the design"
    } elseif {![string match spare_* [lindex [split $name /] end]]} {
      lappend list_errors "$used_list line $number: $name is not a spare cell"
    } elseif {$role eq ""} {
      lappend list_errors "$used_list line $number: no role given for $name"
    } elseif {[dict exists $used [$inst getName]]} {
      lappend list_errors "$used_list line $number: $name listed twice"
    } else {
      dict set used [$inst getName] $role
    }
  }
  foreach error $list_errors {
    puts "scan chains: $error"
  }
  if {[llength $list_errors]} {
    finish FAIL "[lindex $list_errors 0][expr {[llength $list_errors] > 1 ? " and [expr {[llength $list_errors] - 1}] more" : ""}]"
  }
  puts "scan chains: [dict size $used] used spare cells listed in $used_list"
}

# CELL ROLES
# Buffers and inverters are told from their Liberty function, so that a chain may pass through the
# repair's buffers. Inverters are counted, since they turn the pattern over.
proc cell_role {master} {
  set name [$master getName]
  if {[info exists ::roles($name)]} {
    return $::roles($name)
  }
  set role other
  if {[$master findMTerm SCD] ne "NULL"} {
    set role scan_flop
  } elseif {[$master findMTerm GATE_N] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    set role lockup
  } else {
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] == 1} {
      set inputs {}
      set outputs {}
      foreach pin [get_lib_pins -of_objects $cell] {
        switch [get_property $pin direction] {
          input { lappend inputs [get_name $pin] }
          output { lappend outputs [get_property $pin function] }
        }
      }
      if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        if {[lindex $outputs 0] eq [lindex $inputs 0]} {
          set role buffer
        } elseif {[lindex $outputs 0] eq "![lindex $inputs 0]"} {
          set role inverter
        }
      }
    }
  }
  set ::roles($name) $role
  return $role
}

proc plain_name {name} {
  string map {\\ {}} $name
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next element of a chain is sought through buffers and inverters from one net. It is a scan
# flop's SCD pin, a lockup latch's D pin, or the chain's own scan_out port.
proc next_elements {net inverted end_port} {
  set found {}
  set pending [list [list $net $inverted]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] eq $end_port} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [cell_role [$inst getMaster]] {
        scan_flop {
          if {$pin eq "SCD"} {
            lappend found [list flop $inst $inverted]
          }
        }
        lockup {
          if {$pin eq "D"} {
            lappend found [list lockup $inst $inverted]
          }
        }
        buffer {
          lappend pending [list [output_net $inst] $inverted]
        }
        inverter {
          lappend pending [list [output_net $inst] [expr {!$inverted}]]
        }
      }
    }
  }
  return $found
}

# TRACE
set chain_limit 1500
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  $bterm getName
}]]
if {[llength $ports] != 16} {
  finish FAIL "[llength $ports] scan_in ports, not 16"
}

set output [open $::env(CHECK_CHAINS) w]
set errors {}
set lengths {}
set on_chain {}
set chain_before {}
set chain_after {}
foreach in_port $ports {
  regexp {\[([0-9]+)\]} $in_port -> chain
  set end_port "scan_out\[$chain\]"
  set net [[$block findBTerm $in_port] getNet]
  set inverted 0
  set flops 0
  set lockups 0
  set last $in_port
  while 1 {
    set found [next_elements $net $inverted $end_port]
    if {[llength $found] != 1} {
      if {[llength $found] == 0} {
        lappend errors "chain $chain stops after [plain_name $last] ($flops flops)"
      } else {
        set names [lmap element $found { plain_name [[lindex $element 1] getName] }]
        lappend errors "chain $chain forks after [plain_name $last] into [join $names {, }]"
      }
      set flops -1
      break
    }
    lassign [lindex $found 0] kind object inverted
    if {$kind eq "port"} {
      dict set chain_after $last $end_port
      break
    }
    set previous $last
    set last [$object getName]
    if {[dict exists $on_chain $last]} {
      lappend errors "chain $chain meets [plain_name $last] a second time"
      set flops -1
      break
    }
    dict set on_chain $last $chain
    dict set chain_before $last $previous
    dict set chain_after $previous $last
    if {$kind eq "flop"} {
      incr flops
    } else {
      incr lockups
    }
    set net [[$object findITerm Q] getNet]
  }
  if {$flops > $chain_limit} {
    lappend errors "chain $chain has $flops flops, over $chain_limit"
  }
  if {$flops < 0} continue
  puts "scan chain $chain: $flops flops, $lockups lockup latches, [expr {$inverted ? {inverted} : {not inverted}}]"
  puts $output "+chain_length_$chain=$flops"
  puts $output "+chain_inverted_$chain=$inverted"
  lappend lengths $flops
}
close $output

# FLOPS OFF THE CHAINS
# Spare flops are left off the chains, with scan enable and scan data tied low, so they are listed
# apart. A partition's spares are found once in each instance of the partition. A listed spare
# flop on a chain is shifted and counted as any scan flop.
set scan_flops 0
set off_chain {}
set spares {}
set used_shifted 0
foreach inst [$block getInsts] {
  if {[cell_role [$inst getMaster]] ne "scan_flop"} continue
  set name [$inst getName]
  if {[string match spare_* [lindex [split [plain_name $name] /] end]]} {
    if {![dict exists $on_chain $name]} {
      lappend spares [plain_name $name]
      if {[dict exists $used $name]} {
        puts "scan chains: listed spare flop [plain_name $name] on no chain ([dict get $used $name])"
      }
      continue
    }
    set chain [dict get $on_chain $name]
    if {![dict exists $used $name]} {
      lappend errors "spare flop [plain_name $name] is on chain $chain but not in the used-spare list"
      continue
    }
    puts "scan chains: listed spare flop [plain_name $name] on chain $chain between\
      [plain_name [dict get $chain_before $name]] and [plain_name [dict get $chain_after $name]] ([dict get $used $name])"
    incr used_shifted
  }
  incr scan_flops
  if {![dict exists $on_chain $name]} {
    lappend off_chain [plain_name $name]
  }
}
if {[llength $off_chain]} {
  lappend errors "[llength $off_chain] scan flops on no chain, first [lindex $off_chain 0]"
}
set spares [lsort -dictionary $spares]
puts "scan chains: [llength $spares] spare flops not shifted[expr {[llength $spares] ? ": [join $spares {, }]" : ""}]"

set shifted [expr {[dict size $used] ? ", $used_shifted listed spare flops shifted" : ""}]
set summary "[llength $lengths] of [llength $ports] chains traced, [::tcl::mathop::+ {*}$lengths] of $scan_flops scan flops on them, longest [tcl::mathfunc::max 0 {*}$lengths]$shifted, [llength $spares] spare flops not shifted"
if {[llength $errors]} {
  foreach error $errors {
    puts "scan chains: $error"
  }
  finish FAIL "[lindex $errors 0]; $summary"
}
finish PASS $summary
