{
  "top": "ring_scorer",
  "files": [
    "rtl/ring_finder_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reg_ring_node.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/ring_scorer/best_radius.sv",
    "rtl/ring_scorer/mask_bank.sv",
    "rtl/ring_scorer/peak_veto.sv",
    "rtl/ring_scorer/popcount.sv",
    "rtl/ring_scorer/radius_scorer.sv",
    "rtl/ring_scorer/row_store.sv",
    "rtl/ring_scorer/window_shifter.sv",
    "rtl/ring_scorer/ring_scorer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "reg_ring_clk", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "ring_finder_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/ring_finder/address_driver.sv",
      "rtl/ring_finder/bitmap_bank.sv",
      "rtl/ring_finder/bitmap_fill.sv",
      "rtl/ring_finder/boundary_veto.sv",
      "rtl/ring_finder/core_control.sv",
      "rtl/ring_finder/event_tracker.sv",
      "rtl/ring_finder/hit_ingest.sv",
      "rtl/ring_finder/mbist_controller.sv",
      "rtl/ring_finder/result_buffer.sv",
      "rtl/ring_finder/ring_bank.sv",
      "rtl/ring_finder/row_scheduler.sv",
      "rtl/ring_finder/ring_finder.sv",
      "tb/ring_model.sv",
      "tb/ring_stimulus.sv",
      "tb/ring_registers.sv",
      "tb/ring_finder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_scorer0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault",
      "+test=rings",
      "+test=last_word",
      "+test=backpressure",
      "+test=mask_change",
      "+test=core_reset_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ring_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/ring_scorer/settings.tcl", "sdc": ["constraints/ring_scorer/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
