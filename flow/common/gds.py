import os

import pya

input_def = os.environ["GDS_INPUT_DEF"]
output_gds = os.environ["GDS_OUTPUT"]
technology = pya.Technology()
technology.load(os.environ["GDS_TECHNOLOGY"])
options = technology.load_layout_options
lefdef = options.lefdef_config

# LIBRARY VIEWS
# The technology names its LEF files relative to the DEF's folder, so a DEF from elsewhere loses its
# vias with only a warning. The files are named here instead, by absolute path for the same reason,
# and the cells' layouts replace their LEF views.
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEF_FILES"].split()]
lefdef.macro_layout_files = [os.path.abspath(path) for path in os.environ["GDS_CELL_FILES"].split()]
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(input_def, options)
top = layout.top_cell()

empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    raise RuntimeError("gds: no layout for " + ", ".join(sorted(empty)[:20]))

# PIN SHAPES
# The block's pins are drawn on the pin datatype only, so a parent's wire that ends on a pin would
# stop short of the metal. Each pin shape is copied to the drawing datatype.
pin_datatype = 16
drawing_datatype = 20
metal_layers = {67, 68, 69, 70, 71, 72}   # li1 to met5
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in metal_layers and info.datatype == pin_datatype:
        target = layout.layer(info.layer, drawing_datatype)
        for shape in top.shapes(index).each():
            top.shapes(target).insert(shape)
            copied += 1
print(f"gds: {copied} pin shapes copied to datatype {drawing_datatype}")

# A layout written twice from one database is the same file, with no time stamp in it.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output_gds, save_options)
print(f"gds: wrote {output_gds}, top cell {top.name}, {layout.cells()} cells")
