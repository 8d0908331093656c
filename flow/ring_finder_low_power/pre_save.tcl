# PROTECTED CELLS
# The address driver chains and the SRAM clock gates are fixed and kept from every repair at the
# floorplan. Their cells and nets are recorded there, and every later stage stops if one changed.
source $::env(FLOW_DIR)/common/protected.tcl
set protected_record $::results/protected.txt
if {$::saving_stage eq "2_floorplan"} {
  write_protected [ord::get_db_block] $protected_record
} else {
  check_protected [ord::get_db_block] $protected_record $::saving_stage
}
