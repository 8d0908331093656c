kind = "block"
kit = "sky130hd"
cells = 23000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["func", "scan_capture"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_ring_clk"
modes = ["func", "scan_shift", "scan_capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[goal]]
figure = "die_area_um2"
max = 366000
