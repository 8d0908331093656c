kind = "block"
kit = "sky130hd"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["func", "scan_capture", "mbist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_ring_clk"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "hit*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "reg_ring_in_*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_ring_out_*"
modes = ["func", "scan_capture", "mbist"]
output_ns = [0.0, 20.0]

[[goal]]
figure = "bench_cycles_per_event"
max = 256

[[goal]]
figure = "bench_bist_cycles"
max = 12000

[[goal]]
figure = "die_area_um2"
max = 4960000

[[goal]]
figure = "power_mw"
max = 104.0
