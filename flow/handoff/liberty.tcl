source $::env(FLOW_DIR)/common/stage.tcl
set corner $::env(CORNER)
set liberty $::env(HANDOFF_LIBERTY)

# The routed layout with its trees and its own corner's parasitics, and no other corner loaded.
set ::clock_tree_built 1
open_stage $results/final.odb [list $corner]
set_propagated_clock [all_clocks]
read_spef $results/final_$corner.spef
# The view takes the design's module name, which a speed grade's level shares with its release.
set cell $::env(TOP)
write_timing_model -library_name ${cell}_$corner -cell_name $cell $liberty
