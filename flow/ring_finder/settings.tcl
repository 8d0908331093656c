# LIBRARIES
set corner_libs {
  ss sky130_fd_sc_hd__ss_100C_1v60.lib
  tt sky130_fd_sc_hd__tt_025C_1v80.lib
  ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set setup_corner ss
set flow_corners {ss ff}

# MACROS
# The SRAMs are read from run-time copies (macro_views.tcl). The kit's macros have a typical view
# only, which every corner reads, and the constraints derate it per corner.
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set ring_bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_masters [list $bank_master $ring_bank_master]
set sram_clock_pin_names {clk0 clk1}
set macro_view_dir build/ring_finder/macros
set partition_master ring_scorer
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_view_dir $::env(PARTITION_VIEWS)
} else {
  set partition_view_dir build/ring_scorer/abstract
}

set macro_lefs [list $partition_view_dir/$partition_master.lef]
foreach master $sram_masters {
  lappend macro_lefs $macro_view_dir/$master.lef
}
set macro_libs {}
foreach corner [dict keys $corner_libs] {
  set libraries [list $partition_view_dir/${partition_master}_$corner.lib]
  foreach master $sram_masters {
    lappend libraries $macro_view_dir/${master}_TT_1p8V_25C.lib
  }
  dict set macro_libs $corner $libraries
}

# CELLS
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlclkp_*
}
set tie_cell sky130_fd_sc_hd__conb_1

# SYNTHESIS
set synth_dont_use [concat $dont_use_cells {sky130_fd_sc_hd__sdf*}]
set synth_blackboxes [list $partition_master]

# FLOORPLAN
set place_site unithd
set die_height 1900.0                   ;# um, the width follows the columns
set core_margin {10.88 10.88 10.12 10.12}  ;# bottom top left right, um
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set macro_halo 2.0
set min_routing_layer met1
set max_routing_layer met5
set clock_routing_layers met3-met5

# West column: hit ingest strip, then the bank stack from the south, R0 MX R0 MX, so that each
# pair faces its port 1 (north in R0) edges into a read channel. The rest of the core height goes
# to the fill channels at the port 0 edges, the middle one twice as high since it serves two banks.
set west_strip 140.0
set bank_orientations {R0 MX R0 MX}
set read_channel 60.0
set fill_channel_shares {1 2 1}         ;# south, middle, north

# SRAM top edges sit this far above a global-routing cell boundary (15 met2 pitches).
set gcell_pitch 6.9
set gcell_top_offset 0.8

# Centre column: capture and select strip, then the 2 x 2 cluster of partitions. Each placement
# turns the abstract's east edge, which carries all its signal pins, to the vertical cluster channel.
set capture_strip 200.0
set cluster_channel 40.0
set cluster_east_strip 140.0            ;# boundary veto, result writes and the ring node
set partition_places {
  0 {north west MX}
  1 {north east R180}
  2 {south west R0}
  3 {south east MY}
}

# East column: ring-buffer banks, R0 at the south and MX above, dout1 edges facing the drain
# channel. Their addr1 and csb1 pins face east, so a strip is kept to the core edge.
set ring_bank_orientations {R0 MX}
set ring_east_strip 60.0
set ring_south_strip 40.0
set drain_channel 60.0

# Process monitor keep-out, a square at the north-east corner of the core
set keepout_share 0.2
set keepout_layers {met1 met2 met3}
set keepout_rail_clearance 2.0          ;# um between the rows' end and the routing blockage

# Channels between two SRAM faces keep their ends free of cells for the wires that leave them.
set channel_mouth 30.0

# PINS
set pin_horizontal_layer met3
set pin_vertical_layer met2
set edge_pins {
  west {hit*}
  east {ring_*}
  south {clk rst_n reg_ring_* scan_en test_mode scan_in* scan_out*}
}

# POWER GRID
# Rails and met4 straps over the top's rows, met5 straps over everything. Partitions (met4 straps)
# and SRAMs (met4 rings) join the met5 straps through macro grids.
set power_net VDD
set ground_net VSS
set power_pins {^(VPWR|VPB|VDD|vccd1)$}
set ground_pins {^(VGND|VNB|VSS|vssd1)$}
set rail_layer met1
set rail_width 0.48
set pdn_straps {
  {met4 1.6 40.48}
  {met5 1.6 40.8}
}
set pdn_connects {{met1 met4} {met4 met5}}
set pdn_pin_layers {}
set pdn_macro_connects {{met4 met5}}
set pdn_macro_halo {2.0 2.0 2.0 2.0}
set supply_feed_layer met5
set supply_feed_length 4.0

# SCAN
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_in_ports {scan_in[3] scan_in[7] scan_in[11] scan_in[15]}
set scan_out_ports {scan_out[3] scan_out[7] scan_out[11] scan_out[15]}
set scan_twin_rule {{^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} {sky130_fd_sc_hd__s\1}}
set scan_cells {^sky130_fd_sc_hd__s(e)?df}
set scan_lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_clocks {clk reg_ring_clk}
set scan_band_height 16.32
set synchronizer_first_stage {*capture*}

# PLACEMENT
set place_density 0.55
set place_seed 1
set placement_padding [list $tie_cell 1 1]
set setup_repair 1

# GLOBAL ROUTE
# The top's cells are sparse outside the SRAM channels, so the lower layers lose less to pin access
# than in a partition. The cluster channels overflowed with the partition's adjustments.
set layer_adjustments {met1 0.2 met2 0.2 met3 0.1 met4 0.1 met5 0.05}
# Repair on global routes keeps half of each slew and capacitance limit in hand for the router's
# detours round the cluster centre and for the antenna diodes still to come.
set route_repair_margin 50
