# Unplaced cells of CASE_SHARE of the core area are added to a floorplan, and the copy is written.
read_db $::env(CASE_DESIGN)
set block [ord::get_db_block]

proc fail {message} {
  puts stderr "floorplan_extra_cells: $message"
  exit 1
}

set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
if {$master eq "NULL"} {
  fail "no master sky130_fd_sc_hd__buf_8 in $::env(CASE_DESIGN)"
}
set core [$block getCoreArea]
set added_area [expr {$::env(CASE_SHARE) * [$core dx] * double([$core dy])}]
set count [expr {int(ceil($added_area / ([$master getWidth] * double([$master getHeight]))))}]
for {set index 0} {$index < $count} {incr index} {
  if {[odb::dbInst_create $block $master case_extra_$index] eq "NULL"} {
    fail "case_extra_$index not made"
  }
}
puts [format "floorplan_extra_cells: %d %s added, %.0f um2 of the core's %.0f um2" $count [$master getName] \
  [expr {$count * [$master getWidth] * double([$master getHeight]) / 1e6}] [expr {[$core dx] * double([$core dy]) / 1e6}]]
write_db $::env(CASE_OUTPUT)
