# One address driver's final stage is resized on a copy of a stage's layout, and the flow's check of
# the kept cells must then stop.
source $::env(FLOW_DIR)/common/protected.tcl
read_db $::env(FAULT_DESIGN)
set block [ord::get_db_block]

set victim ""
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkinv_16"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "protected fault: no kept clkinv_16 in $::env(FAULT_DESIGN)"
}
set smaller [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
$victim setDoNotTouch 0
$victim swapMaster $smaller
$victim setDoNotTouch 1
puts "protected fault: [$victim getName] resized to [$smaller getName]"

check_protected $block $::env(FAULT_RECORD) fault
