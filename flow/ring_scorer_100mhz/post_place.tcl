# SPARE CELLS
# Release 1.2's clusters, placed before the clock trees so that the tree builder balances the spare
# flops. Every site outside the cells, their padding and the hard blockages is free.
source $::env(FLOW_DIR)/common/spare_cells.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[$db findMaster sky130_fd_sc_hd__fill_1] getWidth]

find_registers $block
puts "spares: [llength $registers] registers, [dict size $leaf_sinks] ungated clock nets"
register_squares $block
read_rows $block
take_placed $block $placement_padding
place_clusters $block
puts "spares: $cluster_count clusters, [llength $spares] cells"

# CLOCK FOR THE SPARE FLOPS
# Before the trees are built, the nets that feed ungated registers stand for their leaves. Each flop
# joins that of the nearest ungated register of either clock, so clusters beside the ring node take
# reg_ring_clk.
set clocked [dict create]
set farthest_flop 0
foreach inst $spare_flops {
  lassign [location $inst] fx fy
  set nearest ""
  dict for {net sinks} $leaf_sinks {
    if {[lindex [clock_source $net] 0] ni {clk reg_ring_clk}} continue
    foreach sink $sinks {
      lassign [location $sink] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_net $net
      }
    }
  }
  if {$nearest eq ""} {
    error "spares: no ungated register of clk or reg_ring_clk for [$inst getName]"
  }
  [$inst findITerm CLK] connect $nearest_net
  dict incr clocked [$nearest_net getName]
  set farthest_flop [expr {max($farthest_flop, $nearest)}]
}
puts "spares: spare flops by clock net: $clocked"
puts [format "spares: farthest spare flop %.1f um from an ungated register of its net" \
  [expr {$farthest_flop / double($dbu)}]]

check_density

# The spares stay PLACED, as in release 1.2. With fixed cells in the rows the tree builder gave up
# its clock buffers for a tree of inverters.
connect_supplies
