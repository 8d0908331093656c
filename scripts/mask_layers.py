import os
import sys
import time
from collections import Counter

import pya

# SKY130 LAYERS
# GDS layer and datatype of each mask layer's drawn shapes. Pin shapes (datatype 16) and labels
# (datatype 5) on the same GDS layer belong to the layer drawn with datatype 20.
DRAWN = {
    (64, 20): "nwell",
    (65, 20): "diff",
    (65, 44): "tap",
    (66, 20): "poly",
    (66, 44): "licon1",
    (67, 20): "li1",
    (67, 44): "mcon",
    (68, 20): "met1",
    (68, 44): "via",
    (69, 20): "met2",
    (69, 44): "via2",
    (70, 20): "met3",
    (70, 44): "via3",
    (71, 20): "met4",
    (71, 44): "via4",
    (72, 20): "met5",
}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
METAL_ONLY = {"mcon", "met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4"}

started = time.time()


def finish(status, detail):
    print(f"RESULT {status} {detail}")
    print(f"mask layers: {time.time() - started:.0f} s")
    sys.exit(0 if status == "PASS" else 1)


def layer_name(key):
    if key in DRAWN:
        return DRAWN[key]
    layer, datatype = key
    if (layer, 20) in DRAWN and datatype == PIN_DATATYPE:
        return DRAWN[(layer, 20)] + " pin"
    if (layer, 20) in DRAWN and datatype == LABEL_DATATYPE:
        return DRAWN[(layer, 20)] + " label"
    return ""


def mask_group(key):
    return "metal" if layer_name(key).split(" ")[0] in METAL_ONLY else "base"


def label(key):
    name = layer_name(key)
    return f"{name} ({key[0]}/{key[1]})" if name else f"{key[0]}/{key[1]}"


# INPUTS
sides = {}
for side in ("BEFORE", "AFTER"):
    path = os.environ.get(f"MASK_{side}_GDS", "")
    if not path:
        finish("FAIL", f"MASK_{side}_GDS is not set")
    if not os.path.isfile(path):
        finish("FAIL", f"missing {path} (MASK_{side}_GDS)")
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        finish("FAIL", f"{path} has {len(tops)} top cells")
    sides[side] = (path, layout, tops[0])
    print(f"mask layers: read {path}, top cell {tops[0].name}, {layout.cells()} cells")
(before_path, before, before_top), (after_path, after, after_top) = sides["BEFORE"], sides["AFTER"]
if before_top.name != after_top.name:
    finish("FAIL", f"top cells differ: {before_top.name} in {before_path}, {after_top.name} in {after_path}")
if abs(before.dbu - after.dbu) > 1e-9:
    finish("FAIL", f"database units differ: {before.dbu} and {after.dbu} um")

keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
indices = {}
for layout in (before, after):
    for key in keys:
        index = layout.find_layer(*key)
        indices[id(layout), key] = layout.layer(*key) if index is None else index

# EQUAL LAYERS
# A layer is equal wherever every cell that both tops call has the same shapes of its own on it,
# and every instance found on one side only places a cell with nothing on that layer. Only the
# other layers are compared flat, since the flat comparison of a whole top takes minutes.
def called(layout, top):
    return {layout.cell(index).name: layout.cell(index) for index in [top.cell_index(), *top.called_cells()]}


def placements(cell):
    found = Counter()
    for inst in cell.each_inst():
        array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else None
        found[inst.cell.name, str(inst.cplx_trans), array] += 1
    return found


def subtree_layers(layout, cell):
    return {key for key in keys if not cell.bbox(indices[id(layout), key]).empty()}


before_cells = called(before, before_top)
after_cells = called(after, after_top)
candidates = {}
for name in sorted(before_cells.keys() & after_cells.keys()):
    before_cell, after_cell = before_cells[name], after_cells[name]
    for key in keys:
        own_before = before_cell.shapes(indices[id(before), key])
        own_after = after_cell.shapes(indices[id(after), key])
        if own_before.is_empty() and own_after.is_empty():
            continue
        if not (pya.Region(own_before) ^ pya.Region(own_after)).is_empty():
            candidates.setdefault(key, f"shapes of {name}")
    before_placed, after_placed = placements(before_cell), placements(after_cell)
    for layout, cells, moved in ((before, before_cells, before_placed - after_placed),
                                 (after, after_cells, after_placed - before_placed)):
        for child in {entry[0] for entry in moved}:
            for key in subtree_layers(layout, cells[child]):
                candidates.setdefault(key, f"instances of {child} in {name}")
print(f"mask layers: {len(keys)} layer/datatypes, {len(keys) - len(candidates)} equal in every cell,"
      f" {len(candidates)} compared flat ({time.time() - started:.0f} s)")

# FLAT COMPARISON
# The tops are cut into tiles that are compared on several threads, and the pieces merged after.
differences = {}
if candidates:
    processor = pya.TilingProcessor()
    processor.threads = int(os.environ.get("MASK_THREADS", "4"))
    processor.dbu = before.dbu
    processor.tile_size(500.0, 500.0)
    outputs = {}
    for number, key in enumerate(sorted(candidates)):
        processor.input(f"before{number}", before_top.begin_shapes_rec(indices[id(before), key]))
        processor.input(f"after{number}", after_top.begin_shapes_rec(indices[id(after), key]))
        outputs[key] = pya.Region()
        processor.output(f"xor{number}", outputs[key])
        processor.queue(f"_output(xor{number}, before{number} ^ after{number})")
    processor.execute("mask layer XOR")
    for key, region in outputs.items():
        count = region.merged().count()
        print(f"mask layers: {label(key)}, {mask_group(key)}, {count} polygons differ ({candidates[key]})")
        if count:
            differences[key] = count

# TABLE
# The drawn shapes of every named layer are listed, equal or not, with any other layer/datatype
# that differs.
rows = sorted(set(DRAWN) | set(differences))
table_path = os.environ.get("MASK_TABLE", "")
if table_path:
    os.makedirs(os.path.dirname(table_path) or ".", exist_ok=True)
    with open(table_path, "w") as table:
        table.write(f".. Generated by scripts/mask_layers.py (make check-mask-layers) from {before_path} and {after_path}.\n\n")
        table.write(f".. list-table:: Layers of {before_top.name} that differ between the two GDS files\n")
        table.write("   :header-rows: 1\n\n")
        table.write("   * - Layer\n     - GDS layer/datatype\n     - Masks\n     - Differing polygons\n")
        for key in rows:
            count = differences.get(key, 0)
            table.write(f"   * - {layer_name(key) or 'unnamed'}\n     - {key[0]}/{key[1]}\n"
                        f"     - {'metal-only' if mask_group(key) == 'metal' else 'base'}\n"
                        f"     - {count if count else 'equal'}\n")
        others = len(keys) - len([key for key in keys if key in rows])
        table.write(f"\nThe other {others} layer/datatypes of either file are equal. Text labels are not compared.\n")
    print(f"mask layers: table written to {table_path}")

base = [key for key in differences if mask_group(key) == "base"]
metal = [key for key in differences if mask_group(key) == "metal"]


def listed(group):
    return ", ".join(f"{label(key)} {differences[key]}" for key in group)


if base:
    finish("FAIL", f"{len(base)} base layers differ: {listed(base)}"
           + (f"; metal-only layers differing: {listed(metal)}" if metal else ""))
if metal:
    finish("PASS", f"{len(metal)} metal-only layers differ: {listed(metal)}; no base layer differs")
finish("PASS", f"no layer differs between {before_path} and {after_path}")
