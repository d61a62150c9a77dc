# ============================================================================
# gds_layers.py: the mask layers on which two GDS files differ
# ============================================================================
#
#   klayout -b -r scripts/gds_layers.py -rd old=A.gds -rd new=B.gds -rd report=R.txt [-rd allowed=L,L]
#
# Compares every cell of the same name shape by shape, layer by layer, and
# every placement of a child cell, which counts on each layer that the child
# holds. A layer found so is then compared as a mask: the two layouts'
# merged shapes on it, flattened, are XORed, since a via placed inside a pin
# changes no Metal1. The report gives each layer and datatype with its shape
# counts and XOR area; with allowed= it fails when another mask differs.

import sys
from collections import Counter

try:
    import pya as db
except ImportError:
    import klayout.db as db

# SG13G2 layer numbers (SG13G2 Layout Rules, section 3)
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD",
         19: "Via1", 29: "Via2", 30: "Metal3", 31: "NWell", 39: "EdgeSeal", 46: "PWell", 49: "Via3",
         50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2",
         134: "TopMetal2", 160: "NoMetFiller", 189: "prBoundary", 63: "TEXT"}


def fail(text):
    print(f"gds_layers: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def argument(name, default=None):
    if name in globals():
        return str(globals()[name])
    if default is None:
        fail(f"missing {name}=VALUE")
    return default


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def cell_layers(layout, cell, memo):
    """Layers (layer, datatype) that a cell holds at any depth."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    result = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            result.add((info.layer, info.datatype))
    memo[cell.cell_index()] = result
    return result


def shapes_by_layer(layout, cell):
    result = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        result[(info.layer, info.datatype)] = Counter(str(shape) for shape in shapes.each())
    return result


def placements(layout, cell):
    result = Counter()
    for instance in cell.each_inst():
        result[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na, instance.nb,
                str(instance.a), str(instance.b))] += 1
    return result


old_path = argument("old")
new_path = argument("new")
report_path = argument("report")
allowed = argument("allowed", "")
old = read(old_path)
new = read(new_path)
old_tops = old.top_cells()
new_tops = new.top_cells()
if len(old_tops) != 1 or len(new_tops) != 1:
    fail("each GDS must have one top cell")
if old.dbu != new.dbu:
    fail("the two GDS files have other database units")

counts = Counter()
old_memo, new_memo = {}, {}
old_cells = {cell.name: cell for cell in old.each_cell()}
new_cells = {cell.name: cell for cell in new.each_cell()}
notes = []
for name in sorted(set(old_cells) | set(new_cells)):
    if name not in old_cells or name not in new_cells:
        layout, cell, memo = (new, new_cells[name], new_memo) if name in new_cells else (old, old_cells[name], old_memo)
        notes.append(f"cell {name} only in the {'new' if name in new_cells else 'old'} GDS")
        for key in cell_layers(layout, cell, memo):
            counts[key] += 1
        continue
    old_shapes = shapes_by_layer(old, old_cells[name])
    new_shapes = shapes_by_layer(new, new_cells[name])
    for key in set(old_shapes) | set(new_shapes):
        a = old_shapes.get(key, Counter())
        b = new_shapes.get(key, Counter())
        if a != b:
            counts[key] += sum(((a - b) + (b - a)).values())
    a = placements(old, old_cells[name])
    b = placements(new, new_cells[name])
    for (child, *_), number in ((a - b) + (b - a)).items():
        cell = new_cells.get(child) or old_cells.get(child)
        layout, memo = (new, new_memo) if child in new_cells else (old, old_memo)
        for key in cell_layers(layout, cell, memo):
            counts[key] += number

# Masks: the merged geometry of each candidate layer, flattened
xor_area = {}
old_top, new_top = old_tops[0], new_tops[0]
for key in sorted(counts):
    regions = []
    for layout, top in ((old, old_top), (new, new_top)):
        index = layout.find_layer(*key)
        region = db.Region()
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions.append(region)
    xor_area[key] = (regions[0] ^ regions[1]).area() * old.dbu * old.dbu

with open(report_path, "w") as channel:
    channel.write(f"old: {old_path}\nnew: {new_path}\n")
    for note in notes:
        channel.write(note + "\n")
    if not counts:
        channel.write("no layer differs\n")
    for (layer, datatype), number in sorted(counts.items()):
        verdict = "mask differs" if xor_area[(layer, datatype)] > 0 else "mask equal"
        channel.write(f"{verdict} {layer}/{datatype} {NAMES.get(layer, '?')}: {number} shapes or placements differ, "
                      f"XOR {xor_area[(layer, datatype)]:.3f} um2\n")
names = sorted({NAMES.get(layer, f"{layer}") for (layer, datatype), area in xor_area.items() if area > 0})
print("gds_layers: differing masks: " + (" ".join(names) if names else "none"), flush=True)
if allowed:
    outside = [name for name in names if name not in allowed.split(",")]
    if outside:
        fail("masks differ outside " + allowed + ": " + " ".join(outside))
