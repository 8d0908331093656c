source $::env(FLOW_DIR)/common/stage.tcl
set mode $::env(MODE)
set sdc $::env(HANDOFF_SDC)

# Reading the constraints may warn of the SRAM late derate of 2.1, the kit's own ratio of slow to
# typical cells (STA-0469), and at the top of the partition views' quadrant pins, which are tied
# (STA-3793). Any other warning or error stops the writer, since it would leave a constraint out of
# the written file.
set expected_warnings {STA-0469 STA-3793}

# FINAL NETLIST
read_timing_libraries [list $setup_corner]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $results/final.v
link_design $level

# CONSTRAINTS
# The budgets count from the mean clock arrival at the registers, so the parasitics are read and
# the clock trees marked as built before the constraints.
read_spef $results/final_$setup_corner.spef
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

write_sdc $sdc
puts "handoff sdc: $level $mode written to $sdc"
