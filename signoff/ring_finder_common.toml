# PORT BUDGETS
# The stream and ring budgets hold in scan shift too.
[[timing.port]]
name = ["hit*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_*"]
modes = ["scan_shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["reg_ring_in_*"]
modes = ["scan_shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["reg_ring_out_*"]
modes = ["scan_shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# MACROS
# The partition's views are named by each release's configuration. The SRAM LEFs are the flow's
# run-time copies, which give each input pin an antenna gate area.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/ring_finder/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ring_finder/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# CROSSINGS
# Test mode bypasses the reset synchronizers, so the resets have an entry of their own there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_ring_rst_n"]
modes = ["func", "mbist"]
reason = "both resets are asserted asynchronously and released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_ring_rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "in test mode the reset pins drive the registers directly, and the tester changes them only with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["*release_stage*"]
to = ["u_scorer*.rst_n"]
reason = "the released core reset enters each partition, whose ring node synchronizes it into reg_ring_clk, as the partition's own run checks"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
reason = "the scan outputs are read only while shifting, when both clocks run on the same tester edges, so the last flop of a chain may belong to either clock"

[[crossing]]
scheme = "synchroniser"
from = ["*request_level*", "*acknowledge*", "*release_stage*"]
to = ["*u_request_sync.capture*", "*u_acknowledge_sync.capture*", "*u_core_reset_sync.capture*"]
reason = "request and acknowledge levels of the register-ring handshake, and the core reset as the ring node sees it, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*request_payload*", "*response_payload*"]
reason = "request and response fields, held from posting until the acknowledge returns and taken only once the synchronized level has changed"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, and the scan ports stand in the RTL with their outputs tied low"

# POWER
[power]
mode = "func"
