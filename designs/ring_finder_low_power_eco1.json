{
  "top": "ring_finder",
  "files": [
    "build/low_power_eco1/src/rtl/ring_finder_pkg.sv",
    "build/low_power_eco1/src/rtl/common/clock_gate.sv",
    "build/low_power_eco1/src/rtl/common/reg_ring_node.sv",
    "build/low_power_eco1/src/rtl/common/reset_sync.sv",
    "build/low_power_eco1/src/rtl/common/sync_2ff.sv",
    "build/low_power_eco1/src/rtl/ring_scorer/best_radius.sv",
    "build/low_power_eco1/src/rtl/ring_scorer/mask_bank.sv",
    "build/low_power_eco1/src/rtl/ring_scorer/peak_veto.sv",
    "build/low_power_eco1/src/rtl/ring_scorer/popcount.sv",
    "build/low_power_eco1/src/rtl/ring_scorer/radius_scorer.sv",
    "build/low_power_eco1/src/rtl/ring_scorer/row_store.sv",
    "build/low_power_eco1/src/rtl/ring_scorer/window_shifter.sv",
    "build/low_power_eco1/src/rtl/ring_scorer/ring_scorer.sv",
    "build/low_power_eco1/src/rtl/ring_finder/address_driver.sv",
    "build/low_power_eco1/src/rtl/ring_finder/bitmap_bank.sv",
    "build/low_power_eco1/src/rtl/ring_finder/bitmap_fill.sv",
    "build/low_power_eco1/src/rtl/ring_finder/boundary_veto.sv",
    "build/low_power_eco1/src/rtl/ring_finder/core_control.sv",
    "build/low_power_eco1/src/rtl/ring_finder/event_tracker.sv",
    "build/low_power_eco1/src/rtl/ring_finder/hit_ingest.sv",
    "build/low_power_eco1/src/rtl/ring_finder/mbist_controller.sv",
    "build/low_power_eco1/src/rtl/ring_finder/result_buffer.sv",
    "build/low_power_eco1/src/rtl/ring_finder/ring_bank.sv",
    "build/low_power_eco1/src/rtl/ring_finder/row_scheduler.sv",
    "build/low_power_eco1/src/rtl/ring_finder/ring_finder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ring_finder_tb",
    "files": [
      "build/low_power_eco1/src/tb/ring_model.sv",
      "build/low_power_eco1/src/tb/ring_stimulus.sv",
      "build/low_power_eco1/src/tb/ring_registers.sv",
      "build/low_power_eco1/src/tb/ring_finder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=core_reset+core_reset_sweep",
      "+test=ring_reset",
      "+test=registers",
      "+test=bist+bist_fault",
      "+test=rings+last_word",
      "+test=backpressure+mask_change",
      "+test=chain+chain_bist",
      "+test=chain_reset",
      "+test=ring_wait_set+ring_wait_window+ring_wait_gap+ring_wait_late+ring_wait_hold+ring_wait_bist+ring_wait_clear+ring_wait_core_reset+ring_wait_ring_reset+ring_wait_ring_write+ring_wait_bist_refused",
      "+test=reset_fill_write+reset_clear_write+reset_score_read+reset_result_write+reset_drain_read+reset_march"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/low_power_eco1/src/tb/ring_model.sv",
  "macros": [
    {
      "name": "sky130_sram_1kbyte_1rw1r_32x256_8",
      "model": "build/low_power_eco1/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    },
    {
      "name": "sky130_sram_2kbyte_1rw1r_32x512_8",
      "model": "build/low_power_eco1/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    },
    {
      "name": "ring_scorer",
      "model": "build/low_power_eco1/src/rtl/ring_scorer/ring_scorer.sv"
    }
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/ring_finder_low_power/settings.tcl",
    "sdc": [
      "constraints/ring_finder_low_power/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
