# Release 3.0's CTS database with its SRAM port gate copies taken off again, as the step after the
# trees found it, and the step run once more. With CASE_PIN set, the nearest register leaf driver of
# that gate's clock input is first put behind a clock gate of its own.
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(CASE_DESIGN)
set block [ord::get_db_block]

proc fail {message} {
  puts stderr "gated_leaf: $message"
  exit 1
}

# The step's procedures, read with no pin to take.
set sram_clock_pins {}
source $::env(FLOW_DIR)/ring_finder/post_cts.tcl

# HELD GATE INPUTS
# Each gate's clock input goes back to the net of the port behind its copy, and the copy and its net
# are removed, so that the step names its copies as it did.
set srams [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $sram_masters ? $inst : [continue]}
}]
set held_gates {}
foreach inst $srams {
  foreach pin $sram_clock_pin_names {
    set gate [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match $gate_cells [[[$gate getInst] getMaster] getName]]} {
      fail "[$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$gate getInst]
    set gate_clock [$gate findITerm CLK]
    set copy_net [$gate_clock getNet]
    set copy [expr {$copy_net eq "NULL" ? "NULL" : [$copy_net getFirstOutput]}]
    if {$copy eq "NULL" || ![string match clkbuf_sram_* [[$copy getInst] getName]]} {
      fail "[$gate getName]/CLK is not driven by a copy of a leaf driver"
    }
    set copy [$copy getInst]
    lassign [leaf_gate $copy] stop cells port
    if {$port eq ""} {
      fail "[$copy getName] reaches no input port through buffers and inverters"
    }

    foreach object [list $gate $copy $copy_net] {
      $object setDoNotTouch 0
    }
    $gate_clock disconnect
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
    lappend sram_clock_pins [list $gate_clock [[[$block findBTerm $port] getNet] getName]]
    lappend held_gates $gate
  }
}
puts "gated_leaf: [llength $sram_clock_pins] SRAM clock gate inputs taken off their copies"

# GATED LEAF
# The step's own selection names the nearest leaf driver, whose input then comes from its clock net
# through a clock gate placed on it.
if {[info exists ::env(CASE_PIN)] && $::env(CASE_PIN) ne ""} {
  set entry [lsearch -inline -exact -index 0 [lmap entry $sram_clock_pins {
    list [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName] {*}$entry
  }] $::env(CASE_PIN)]
  if {![llength $entry]} {
    fail "$::env(CASE_PIN) is not an SRAM clock gate input"
  }
  lassign $entry name iterm source_net
  set pin [$iterm getBBox]
  lassign [nearest_leaf_driver [net_clock $source_net] \
    [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]] distance leaf

  set leaf_input NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set leaf_input $iterm
    }
  }
  set clock_net [$leaf_input getNet]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_1] leaf_copy_gate]
  set gated_net [odb::dbNet_create $block leaf_copy_gated]
  $gated_net setSigType CLOCK
  $leaf setDoNotTouch 0
  $clock_net setDoNotTouch 0
  $leaf_input disconnect
  $leaf_input connect $gated_net
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm GCLK] connect $gated_net
  $gate setLocation {*}[$leaf getLocation]
  $gate setPlacementStatus PLACED
  puts "gated_leaf: [$leaf getName], the nearest leaf driver of $name, now clocked from\
    [$clock_net getName] through [$gate getName] ([[$gate getMaster] getName])"
}

# STEP
level_steps post_cts
puts "gated_leaf: the step took [llength $sram_clock_pins] gate inputs"
