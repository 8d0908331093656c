# LIBRARIES
set corner_libs {
  ss sky130_fd_sc_hd__ss_100C_1v60.lib
  tt sky130_fd_sc_hd__tt_025C_1v80.lib
  ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set setup_corner ss
set flow_corners {ss ff}
set macro_lefs {}
set macro_libs {}

# CELLS
# Enable flops are barred so that every register has a plain scan twin (sdfxtp), not the slower sedfxtp.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlclkp_*
}

set tie_cell sky130_fd_sc_hd__conb_1

# SYNTHESIS
# Scan flops stay out of synthesis, or a functional mux could land on a scan input.
set synth_dont_use [concat $dont_use_cells {sky130_fd_sc_hd__sdf*}]
set synth_blackboxes {}

# FLOORPLAN
set place_site unithd
set core_utilization 0.50
set core_aspect_ratio 2.0
set core_margin {5.44 5.44 4.6 4.6}   ;# bottom top left right, um
set die_size {}                       ;# width height in um, empty to derive from the netlist
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set min_routing_layer met1
set max_routing_layer met4
set clock_routing_layers met3-met4

# PINS
set pin_edge_clearance 6.0             ;# um from each corner
set pin_length 2.0
set pin_track_step 3                   ;# at least, in met3 tracks

# POWER GRID
set power_net VDD
set ground_net VSS
set power_pins {^(VPWR|VPB)$}
set ground_pins {^(VGND|VNB)$}
set rail_layer met1
set rail_width 0.48
# layer, width, pitch; the first strap pattern is centred on the core
set pdn_straps {
  {met4 1.6 40.48}
}
set pdn_connects {{met1 met4}}
set pdn_pin_layers {met4}

# SCAN
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2]}
set scan_twin_rule {{^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} {sky130_fd_sc_hd__s\1}}
set scan_cells {^sky130_fd_sc_hd__s(e)?df}
set scan_lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_clocks {clk reg_ring_clk}     ;# in chain order, each chain crossing at most once
set scan_band_height 16.32              ;# rows of one pass of the serpentine, um
set synchronizer_first_stage {*capture*}

# PLACEMENT
set place_density 0.62
set place_seed 1
# The tie cell breaks a well rule (npc.2) beside some cells, so it keeps a site free on each side.
set placement_padding [list $tie_cell 1 1]
set setup_repair 1
