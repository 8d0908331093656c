set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source $::env(FLOW_DIR)/$level/settings.tcl
file mkdir $results/reports
file delete -force $results/synth_stages
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty -dont_use $synth_dont_use $::env(LIB_DIR)/[dict get $corner_libs $setup_corner]
if {[dict exists $macro_libs $setup_corner]} {
  read_liberty {*}[dict get $macro_libs $setup_corner]
}
# Without the technology LEF the wire load model of the library is taken, which overstates wires.
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$macro_lefs

# DESIGN
set options [list -top $::env(TOP)]
foreach module $synth_blackboxes {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# Registers keep their names and polarity, and equal or constant ones stay, so that the
# equivalence check and the sign-off checks pair every register of the RTL.
set_design_rules -same_polarity
set_keep_registers
set_register_policy keep

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)
synthesize -stages $results/synth_stages

# REPORTS
report_results > $results/reports/synth_results.txt
report_cell_usage > $results/reports/synth_cells.txt
report_estimate > $results/reports/synth_estimate.txt
report_checks -path_count 5 > $results/reports/synth_paths.txt
write_netlist $results/1_synth.v
