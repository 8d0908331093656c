source $::env(FLOW_DIR)/common/stage.tcl
open_stage $results/1_synth.v

proc um {value} {
  ord::dbu_to_microns $value
}

proc dbu {value} {
  ord::microns_to_dbu $value
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

proc master_size {inst} {
  set master [$inst getMaster]
  list [um [$master getWidth]] [um [$master getHeight]]
}

# The top edge goes to the nearest gcell_top_offset above a global-routing cell boundary.
proc snap_top_edge {y height} {
  set top [expr {$y + $height - $::gcell_top_offset}]
  set top [expr {$::gcell_pitch * round($top / $::gcell_pitch) + $::gcell_top_offset}]
  expr {$top - $height}
}

proc snap {value grid {origin 0.0}} {
  expr {$origin + $grid * round(($value - $origin) / $grid)}
}

proc place_fixed {inst x y orientation} {
  set grid [um [[[ord::get_db] getTech] getManufacturingGrid]]
  set x [snap $x $grid]
  set y [snap $y $grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-32s %-5s %9.3f %9.3f  %9.3f %9.3f" [$inst getName] $orientation \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# OUTLINE
# The die is as wide as its columns, west to east: the strip at the hit pins, the bank column, the
# capture strip, the partition cluster, the strip east of it, and the ring-buffer banks with the strip
# at the east edge. Each macro counts at the width of its view.
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $place_site] ne "NULL"} {
    set site [$library findSite $place_site]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

proc master_width {name} {
  um [[[ord::get_db] findMaster $name] getWidth]
}
lassign $core_margin margin_bottom margin_top margin_left margin_right
set columns [expr {$west_strip + [master_width $bank_master] + $capture_strip \
  + 2 * [master_width $partition_master] + $cluster_channel + $cluster_east_strip \
  + [master_width $ring_bank_master] + $ring_east_strip}]
set die_width [expr {$margin_left + $site_width * ceil($columns / $site_width) + $margin_right}]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]
initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# BITMAP BANKS
set banks [instances_of $bank_master]
if {[llength $banks] != [llength $bank_orientations]} {
  error "floorplan: [llength $banks] instances of $bank_master, expected [llength $bank_orientations]"
}
lassign [master_size [lindex $banks 0]] bank_width bank_height
set fill_height [expr {$core_height - [llength $banks] * $bank_height - 2 * $read_channel}]
set fill_unit [expr {$fill_height / [tcl::mathop::+ {*}$fill_channel_shares]}]
lassign $fill_channel_shares south_share middle_share north_share
set bank_gaps [list $read_channel [expr {$middle_share * $fill_unit}] $read_channel]

set bank_x [expr {$core_x0 + $west_strip}]
set y [expr {$core_y0 + $south_share * $fill_unit}]
foreach bank $banks orientation $bank_orientations gap [concat $bank_gaps 0] {
  set y [snap_top_edge $y $bank_height]
  place_fixed $bank $bank_x $y $orientation
  set y [expr {$y + $bank_height + $gap}]
}
set bank_x1 [expr {$bank_x + $bank_width}]

# RING-BUFFER BANKS
set ring_banks [instances_of $ring_bank_master]
if {[llength $ring_banks] != [llength $ring_bank_orientations]} {
  error "floorplan: [llength $ring_banks] instances of $ring_bank_master, expected [llength $ring_bank_orientations]"
}
lassign [master_size [lindex $ring_banks 0]] ring_width ring_height
set ring_x [expr {$core_x1 - $ring_east_strip - $ring_width}]
set y [expr {$core_y0 + $ring_south_strip}]
foreach bank $ring_banks orientation $ring_bank_orientations {
  set y [snap_top_edge $y $ring_height]
  place_fixed $bank $ring_x $y $orientation
  set y [expr {$y + $ring_height + $drain_channel}]
}

# PARTITIONS
set partitions [instances_of $partition_master]
if {[llength $partitions] != [dict size $partition_places]} {
  error "floorplan: [llength $partitions] instances of $partition_master, expected [dict size $partition_places]"
}
lassign [master_size [lindex $partitions 0]] partition_width partition_height
set channel_x [expr {$site_width * floor($cluster_channel / $site_width)}]
set channel_y [expr {$row_height * floor($cluster_channel / $row_height)}]
set cluster_width [expr {2 * $partition_width + $channel_x}]
set cluster_height [expr {2 * $partition_height + $channel_y}]
set cluster_x [snap [expr {$bank_x1 + $capture_strip}] $site_width $core_x0]
set cluster_y [snap [expr {$core_y0 + ($core_height - $cluster_height) / 2}] $row_height $core_y0]
if {$cluster_x + $cluster_width + $tap_distance > $ring_x} {
  error "floorplan: partition cluster reaches x [format %.2f [expr {$cluster_x + $cluster_width}]], ring banks start at [format %.2f $ring_x]"
}
if {$cluster_y < $core_y0 + $tap_distance} {
  error "floorplan: partition cluster of [format %.2f $cluster_height] um height does not fit the core"
}

foreach partition $partitions {
  if {![regexp {(\d+)$} [$partition getName] -> quadrant] || ![dict exists $partition_places $quadrant]} {
    error "floorplan: no place for partition [$partition getName]"
  }
  lassign [dict get $partition_places $quadrant] row column orientation
  set x [expr {$column eq "west" ? $cluster_x : $cluster_x + $partition_width + $channel_x}]
  set y [expr {$row eq "south" ? $cluster_y : $cluster_y + $partition_height + $channel_y}]
  place_fixed $partition $x $y $orientation
}

# CLUSTER CHANNELS
# Every partition pin faces a cluster channel, and only met5 crosses the partitions, so the channels
# have few tracks to spare. Soft blockages keep the logic out of them, and leave room for the
# repeaters of the partitions' nets.
set channel_x0 [expr {$cluster_x + $partition_width}]
set channel_y0 [expr {$cluster_y + $partition_height}]
create_blockage -soft -region [list $cluster_x $channel_y0 [expr {$cluster_x + $cluster_width}] [expr {$channel_y0 + $channel_y}]]
create_blockage -soft -region [list $channel_x0 $cluster_y [expr {$channel_x0 + $channel_x}] [expr {$cluster_y + $cluster_height}]]

# MACRO EDGES
# Rows between a macro and the core edge that are narrower than the tap distance get no tap, so such strips are blocked.
foreach macro [concat $banks $ring_banks $partitions] {
  set box [$macro getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  set strips [list \
    [expr {$x0 - $core_x0}] [list $core_x0 $y0 $x0 $y1] \
    [expr {$core_x1 - $x1}] [list $x1 $y0 $core_x1 $y1] \
    [expr {$y0 - $core_y0}] [list $x0 $core_y0 $x1 $y0] \
    [expr {$core_y1 - $y1}] [list $x0 $y1 $x1 $core_y1]]
  foreach {gap strip} $strips {
    if {$gap > 0 && $gap < $tap_distance} {
      create_blockage -region $strip
      puts [format "floorplan: %.2f um strip beside %s blocked" $gap [$macro getName]]
    }
  }
}

# KEEP-OUT
# Rows are cut back from the square so that no rail runs there, and the routing blockage reaches out to
# the die edge so that no wire below met4 passes between the square and the boundary. The rows stop
# short of the blockage, or the via stack of a met4 strap at its edge breaks spacing to it.
set keepout_side [expr {$keepout_share * $core_width}]
set keepout_x0 [expr {$core_x0 + $site_width * floor(($core_x1 - $keepout_side - $core_x0) / $site_width)}]
set keepout_y0 [expr {$core_y1 - $keepout_side}]
foreach bank [concat $banks $ring_banks $partitions] {
  set box [$bank getBBox]
  if {[um [$box xMax]] > $keepout_x0 && [um [$box yMax]] > $keepout_y0} {
    error "floorplan: [$bank getName] reaches into the keep-out"
  }
}
create_blockage -region [list $keepout_x0 $keepout_y0 $core_x1 $core_y1]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    [dbu $keepout_x0] [dbu $keepout_y0] [dbu $die_width] [dbu $die_height]
}

set row_end [expr {$keepout_x0 - $keepout_rail_clearance}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] <= $keepout_y0 || [um [$box xMax]] <= $row_end} continue
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {([dbu $row_end] - $origin_x) / [$site getWidth]}]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
}
puts [format "floorplan: keep-out %.2f um square from %.2f %.2f" $keepout_side $keepout_x0 $keepout_y0]

# CHANNEL MOUTHS
# Soft blockages keep global placement out of the ends of each channel between two SRAM faces,
# which the macros' wires leave through. The centre of the channel stays open for the capture flops.
set srams [concat $banks $ring_banks]
foreach lower $srams {
  set a [$lower getBBox]
  foreach upper $srams {
    set b [$upper getBBox]
    if {[$b yMin] < [$a yMax]} continue
    set x0 [um [expr {max([$a xMin], [$b xMin])}]]
    set x1 [um [expr {min([$a xMax], [$b xMax])}]]
    set gap [um [expr {[$b yMin] - [$a yMax]}]]
    if {$x1 - $x0 < 2 * $channel_mouth || $gap > 2 * $read_channel} continue
    set y0 [um [$a yMax]]
    set y1 [um [$b yMin]]
    foreach {left right} [list $x0 [expr {$x0 + $channel_mouth}] [expr {$x1 - $channel_mouth}] $x1] {
      create_blockage -region [list $left $y0 $right $y1] -soft
    }
    puts [format "floorplan: channel %s to %s, %.2f um" [$lower getName] [$upper getName] $gap]
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# ADDRESS DRIVERS
# The SRAM address pins allow 0.04 ns of slew, which at the slow corner only a clkinv_16 within a few
# um of the pin meets, and only from an input near 0.05 ns. Each pin's chain of three inverters is
# fixed stage by stage before global placement, every final stage first and nearest its pin, then
# each earlier stage nearest the input it drives. A strong buffer ahead of the chain keeps the first
# stage's input sharp. The chain and its nets are kept from resizing and buffering.
set final_reach 12.0
set chain_reach 30.0
set predriver_cell sky130_fd_sc_hd__buf_12
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc nearest_free_site {pin_x pin_y width reach_um} {
  set best {}
  set reach [dbu $reach_um]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($center_y - $pin_y) > $reach} continue
    set step [[$row getSite] getWidth]
    set first [expr {max([$box xMin], $pin_x - $reach - $width / 2)}]
    set first [expr {[$box xMin] + $step * (($first - [$box xMin] + $step - 1) / $step)}]
    set last [expr {min([$box xMax] - $width, $pin_x + $reach - $width / 2)}]
    set taken [expr {[dict exists $::occupied [$box yMin]] ? [dict get $::occupied [$box yMin]] : {}}]
    for {set x $first} {$x <= $last} {incr x $step} {
      set free 1
      foreach interval $taken {
        if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set distance [expr {abs($x + $width / 2 - $pin_x) + abs($center_y - $pin_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $x [$box yMin] [$row getOrient]]
      }
    }
  }
  return $best
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "floorplan: [$inst getName] has no signal input"
}

proc single_driver {net what} {
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  if {[llength $drivers] != 1 || ![string match *inv_* [[[lindex $drivers 0] getMaster] getName]]} {
    error "floorplan: $what is not driven by an inverter of its own"
  }
  return [lindex $drivers 0]
}

proc fix_beside {inst target reach} {
  if {[[[$target getInst] getMaster] isBlock]} {
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$target getAvgXY] found x y
  }
  set width [[$inst getMaster] getWidth]
  set site [nearest_free_site $x $y $width $reach]
  if {![llength $site]} {
    error "floorplan: no free site within $reach um for [$inst getName]"
  }
  lassign $site distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::occupied $y [list $x [expr {$x + $width}]]
  return [um $distance]
}

# Chains, from the pin back to the register's net
set chains {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {![regexp {^addr[01]\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set what [$sram getName]/[[$iterm getMTerm] getName]
    set stages [list $iterm]
    set net [$iterm getNet]
    foreach stage {final second first} {
      set inverter [single_driver $net "$what ($stage stage)"]
      $net setDoNotTouch 1
      lappend stages $inverter
      set net [[input_pin $inverter] getNet]
    }
    lappend chains $stages
  }
}

# Stages, each beside the input it drives
set longest 0.0
foreach depth {1 2 3} reach [list $final_reach $chain_reach $chain_reach] {
  foreach stages $chains {
    set load [lindex $stages [expr {$depth - 1}]]
    set target [expr {$depth == 1 ? $load : [input_pin $load]}]
    set distance [fix_beside [lindex $stages $depth] $target $reach]
    if {$depth == 1} {
      set longest [expr {max($longest, $distance)}]
    }
  }
}

# Predrivers ahead of the first stages
set buffer_width [[[ord::get_db] findMaster $predriver_cell] getWidth]
foreach stages $chains {
  set first [lindex $stages 3]
  set input [input_pin $first]
  lassign [$input getAvgXY] found input_x input_y
  set site [nearest_free_site $input_x $input_y $buffer_width $chain_reach]
  if {![llength $site]} {
    error "floorplan: no free site within $chain_reach um of [$first getName]"
  }
  lassign $site distance x y orient
  insert_buffer -buffer_cell $predriver_cell -load_pins [list [$first getName]/[[$input getMTerm] getName]] \
    -location [list [um $x] [um $y]] -buffer_name address_predriver -net_name address_sharp
  set predriver [[[$input getNet] getFirstOutput] getInst]
  $predriver setOrient $orient
  $predriver setLocation $x $y
  $predriver setPlacementStatus FIRM
  $predriver setDoNotTouch 1
  [$input getNet] setDoNotTouch 1
  dict lappend occupied $y [list $x [expr {$x + $buffer_width}]]
  foreach inverter [lrange $stages 1 end] {
    $inverter setDoNotTouch 1
  }
}
puts [format "floorplan: %d address driver chains fixed, final stages within %.1f um of their pins" \
  [llength $chains] $longest]

level_steps post_floorplan

# PINS
source $::env(FLOW_DIR)/$level/pins.tcl

puts "utilization: [format %.1f [expr {100 * [core_utilization]}]]%"
save_stage 2_floorplan
