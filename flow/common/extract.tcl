source $::env(FLOW_DIR)/common/stage.tcl
set stage $::env(EXTRACT_STAGE)
open_stage $results/$stage.odb [list ss]

# The session is left without saving, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $results/${stage}_ss.spef
