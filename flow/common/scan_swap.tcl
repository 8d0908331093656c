source $::env(FLOW_DIR)/common/stage.tcl
open_stage $results/3_pdn.odb

# Every flop is replaced by its scan twin under the same name. The scan enable goes to scan_enable_port,
# and each scan input loads the flop's own output until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
lassign $scan_twin_rule flop_pattern twin_name

set flops [lmap inst [$block getInsts] {
  if {![regexp $flop_pattern [[$inst getMaster] getName]]} continue
  set inst
}]

foreach inst $flops {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub $flop_pattern [$master getName] $twin_name]]
  if {$twin eq "NULL"} {
    error "scan: no scan twin of [$master getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block ${name}_scan_q]
  }
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $connections Q]
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
}
connect_supplies

set left [lmap inst [$block getInsts] {
  if {![regexp $flop_pattern [[$inst getMaster] getName]]} continue
  $inst getName
}]
if {[llength $left]} {
  error "scan: [llength $left] flops without a scan twin"
}
puts "scan: [llength $flops] flops swapped for scan flops"
puts "utilization: [format %.1f [expr {100 * [core_utilization]}]]%"
save_stage 4_scan
