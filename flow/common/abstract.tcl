source $::env(FLOW_DIR)/common/stage.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
set folder $results/abstract
file mkdir $folder

open_stage $results/$stage.odb [list $corner]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib
if {$corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}
