source $::env(FLOW_DIR)/common/stage.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
set folder $results/abstract
file mkdir $folder

# A stage behind the clock tree is timed with propagated clocks and, once routed, its extracted parasitics.
set spef $results/${stage}_$corner.spef
set ::clock_tree_built [file exists $spef]
open_stage $results/$stage.odb [list $corner]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}
# The views take the design's module name, which a speed grade's level shares with its release.
set cell $::env(TOP)
write_timing_model -library_name ${cell}_$corner -cell_name $cell $folder/${cell}_$corner.lib
if {$corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers $folder/$cell.lef
}
