# The lowest logic cell placed in the top is moved 5 um east, and the copy is written.
import os
import sys

import pya

layout = pya.Layout()
layout.read(os.environ["CASE_GDS"])
top = layout.top_cell()

# CELL
# Fill, taps, decaps and diodes are passed over, so that a gate's own layers move.
skipped = ("fill", "tap", "decap", "diode")
placed = []
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("sky130_fd_sc_hd__") and not any(kind in name for kind in skipped) and not inst.is_regular_array():
        placed.append((inst.trans.disp.y, inst.trans.disp.x, name, inst))
if not placed:
    print(f"gds_moved_cell: no standard cell placed in {top.name}", file=sys.stderr)
    sys.exit(1)
y, x, name, inst = min(placed, key=lambda entry: entry[:3])

# MOVE
shift = int(round(5.0 / layout.dbu))
inst.transform(pya.Trans(shift, 0))
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["CASE_OUTPUT"], options)
print(f"gds_moved_cell: {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um moved 5 um east,"
      f" written to {os.environ['CASE_OUTPUT']}")
