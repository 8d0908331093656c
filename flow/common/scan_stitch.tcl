set block [ord::get_db_block]
set db [ord::get_db]

proc remove_dead_driver {net} {
  if {[$net getBTerms] ne "" || [llength [$net getITerms]] > 1} return
  set driver [lindex [$net getITerms] 0]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isOutputSignal] && [$iterm getNet] ne $net} return
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# ORDER
# The flops of each clock are taken in serpentine order over bands of the core, from the north
# edge to the south, and cut into equal chains. The flops of a later clock in scan_clocks follow
# those of the earlier one, behind a lockup latch on the earlier clock.
set band [expr {round($scan_band_height * [$block getDbUnitsPerMicron])}]

set ordered {}
foreach clock $scan_clocks {
  set flops {}
  foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![regexp $scan_cells [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {([[$block getCoreArea] yMax] - $y) / $band}]
    lappend flops [list $row [expr {$row % 2 ? $x : -$x}] $inst $clock]
  }
  lappend ordered {*}[lsort -integer -index 0 [lsort -integer -index 1 $flops]]
}

# CHAINS
set total [llength $ordered]
set chains [llength $scan_in_ports]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set members [lrange $ordered $start $end-1]
  set start $end

  # A synchronizer's first stage must not end a chain. The settings give the stages' name patterns.
  set last [[lindex $members end 2] getName]
  if {[llength [lmap pattern $synchronizer_first_stage { expr {[string match $pattern $last] ? 1 : [continue]} }]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set in_port [$block findBTerm [lindex $scan_in_ports $chain]]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $in_port connect $net
  }
  set previous_clock ""
  set previous_flop ""
  foreach member $members {
    lassign $member row key flop clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] scan_lockup_$chain]
      set latched [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      set net $latched
    }
    [$flop findITerm SCD] disconnect
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
    set previous_clock $clock
    set previous_flop $flop
  }

  # The port leaves the tie of the RTL for the chain's last output.
  set out_port [$block findBTerm [lindex $scan_out_ports $chain]]
  set tied [$out_port getNet]
  $out_port connect $net
  remove_dead_driver $tied
  puts "scan: chain $chain has [llength $members] flops"
}
connect_supplies
