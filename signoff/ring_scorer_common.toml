# PORT BUDGETS
# The top's share of the period at the partition pins.
[[timing.port]]
name = ["row_*", "hold", "quadrant*", "rst_n"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["center_*"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["reg_ring_in_*", "reg_ring_rst_n"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["reg_ring_out_*"]
output_ns = [0.0, 20.0]

# The top passes the chains through unregistered, so the tester's half period and the wire
# across the top are both outside.
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# MACROS
# The top's SRAMs appear only in the bench, which runs the whole core around this partition.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
reason = "the scan outputs are read only while shifting, when both clocks run on the same tester edges, so the last flop of a chain may belong to either clock"

[[crossing]]
scheme = "synchroniser"
from = ["*request_level*", "*acknowledge*", "rst_n"]
to = ["*u_request_sync.capture*", "*u_acknowledge_sync.capture*", "*u_core_reset_sync.capture*"]
reason = "request and acknowledge levels of the register-ring handshake, and the core reset as the ring node sees it, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*request_payload*", "*response_payload*"]
reason = "request and response fields, held from posting until the acknowledge returns and taken only once the synchronized level has changed"

[[crossing]]
scheme = "static"
from = ["quadrant*"]
reason = "quadrant number, tied at the top"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or SRAM for test mode to switch, and keeps the port so that its pins match the top's list"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, and the scan ports stand in the RTL with their outputs tied low"
