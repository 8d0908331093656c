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

# The macros' own layouts are left as they are.
block_names = set()
for path in lefdef.lef_files:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:2] == ["CLASS", "BLOCK"] and macro:
            block_names.add(macro)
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

# METAL HOLES
# The router does not see the kit's least enclosed area, and a wire that turns back beside a via's
# landing can close a hole below it. Each such hole outside the macros is filled, unless another
# shape stands inside it: a hole's edge is one piece of metal, so the fill joins nothing new.
hole_rules = {69: 0.14, 70: 0.2, 71: 0.2, 72: 0.14}   # met2 to met5, least hole area in um2
blocks = pya.Region([instance.bbox() for instance in top.each_inst() if instance.cell.name in block_names])
filled = 0
for layer_number, least_area in hole_rules.items():
    index = layout.find_layer(layer_number, drawing_datatype)
    if index is None:
        continue
    metal = pya.Region(top.begin_shapes_rec(index))
    metal.merge()
    holes = pya.Region()
    for polygon in metal.each():
        for hole in range(polygon.holes()):
            outline = pya.Polygon(list(polygon.each_point_hole(hole)))
            if outline.area() * layout.dbu * layout.dbu < least_area:
                holes.insert(outline)
    holes = holes.outside(blocks)
    for outline in holes.each():
        if not (metal & pya.Region(outline)).is_empty():
            raise RuntimeError(f"gds: a shape stands in a hole on layer {layer_number} at {outline.bbox()}")
        top.shapes(index).insert(outline)
        filled += 1
        print(f"gds: hole of {outline.area() * layout.dbu * layout.dbu:.3f} um2 filled on layer {layer_number} at {outline.bbox().to_dtype(layout.dbu)}")
print(f"gds: {filled} metal holes filled")

# A layout written twice from one database is the same file, with no time stamp in it.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output_gds, save_options)
print(f"gds: wrote {output_gds}, top cell {top.name}, {layout.cells()} cells")
