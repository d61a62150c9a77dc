# ============================================================================
# fill_extract.py: metal fill of the chip GDS, per layout database
# ============================================================================

import os
import re
import sys
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db


def fail(message):
    print(f"fill_extract: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def argument(name, default=None):
    if name in globals():
        return str(globals()[name])
    for word in sys.argv[1:]:
        if word.startswith(name + "="):
            return word.split("=", 1)[1]
    if default is None:
        fail(f"missing {name}=VALUE")
    return default


gds_path = argument("gds")
routed_path = argument("routed")
band_path = argument("band_gds")
def_path = argument("def")
output_dir = argument("output")
band_cell = argument("band", "cmc_band")
margin_um = float(argument("margin", "5.0"))

# ----------------------------------------------------------------------------
# Fill layers (GDS layer, datatype 22) by their names in the database
# ----------------------------------------------------------------------------

FILL_DATATYPE = 22
PIN_DATATYPE = 2
SEAL_RING_CELL = "sealring"
METAL_LAYERS = [
    ("Metal1",      8),
    ("Metal2",     10),
    ("Metal3",     30),
    ("Metal4",     50),
    ("Metal5",     67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]

# DEF orientation of a placed block and the same placement as a GDS rotation
# code and mirror flag
ORIENTATIONS = {
    "N":  (0, False),
    "W":  (1, False),
    "S":  (2, False),
    "E":  (3, False),
    "FS": (0, True),
    "FE": (1, True),
    "FN": (2, True),
    "FW": (3, True),
}

# ----------------------------------------------------------------------------
# Band placements from the chip DEF
# ----------------------------------------------------------------------------

start = time.time()
placement = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(band_cell) +
                       r"\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
die_area = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
def_units = None
die = None
bands = {}
with open(def_path) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        match = die_area.match(line)
        if match:
            die = tuple(int(value) for value in match.groups())
        match = placement.match(line)
        if match:
            name, x, y, orient = match.groups()
            bands[name] = (int(x), int(y), orient)
        if line.startswith("END COMPONENTS"):
            break
if def_units is None or die is None:
    fail(f"no UNITS or DIEAREA in {def_path}")
if not bands:
    fail(f"no {band_cell} instance in {def_path}")

# ----------------------------------------------------------------------------
# Fill squares
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_path} has {len(tops)} top cells, expected one")
top = tops[0]

# Database units must match so that boxes pass over unscaled
if abs(layout.dbu * def_units - 1.0) > 1e-9:
    fail(f"GDS unit {layout.dbu} um does not match DEF's {def_units} per um")
die_box = db.Box(*die)

# Fill below the top cell would be repeated in every copy of its cell
fill = {}
for name, layer in METAL_LAYERS:
    index = layout.find_layer(layer, FILL_DATATYPE)
    region = db.Region()
    if index is not None:
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty():
                fail(f"cell {cell.name} holds fill on {layer}/{FILL_DATATYPE}")
        region.insert(top.shapes(index))
    fill[name] = region & db.Region(die_box)
print(f"fill_extract: read {gds_path} (top {top.name}) in {time.time() - start:.0f} s", flush=True)

# ----------------------------------------------------------------------------
# Routed layouts
# ----------------------------------------------------------------------------

# Fill keeps its spacing only to the wires of the GDS it was drawn into, so
# that GDS must hold the metal of both routed levels unchanged


def same_metal(name, filled_cell, other_path):
    other = db.Layout()
    other.read(other_path)
    if len(other.top_cells()) != 1:
        fail(f"{other_path} has {len(other.top_cells())} top cells, expected one")
    other_cell = other.top_cells()[0]
    for layer_name, layer in METAL_LAYERS:
        for datatype in (0, PIN_DATATYPE):
            here = layout.find_layer(layer, datatype)
            there = other.find_layer(layer, datatype)
            drawn = db.Region(filled_cell.shapes(here)) if here is not None else db.Region()
            routed = db.Region(other_cell.shapes(there)) if there is not None else db.Region()
            if not (drawn ^ routed).is_empty():
                fail(f"{name} {layer_name} {layer}/{datatype} in {gds_path} differs from {other_path}")
    placed = sum(1 for instance in filled_cell.each_inst() if instance.cell.name != SEAL_RING_CELL)
    if placed != other_cell.child_instances():
        fail(f"{name} has {placed} instances in {gds_path}, {other_cell.child_instances()} in {other_path}")
    print(f"fill_extract: {name} metal and instances equal to {other_path}", flush=True)


band = layout.cell(band_cell)
if band is None:
    fail(f"no cell {band_cell} in {gds_path}")
same_metal(top.name, top, routed_path)
same_metal(band_cell, band, band_path)

# ----------------------------------------------------------------------------
# Band copies
# ----------------------------------------------------------------------------

# Each DEF placement is matched to a GDS instance of the band cell, whose
# transformation takes the band's own coordinates to the chip's
outline = band.bbox()
instances = [instance.cplx_trans for instance in top.each_inst() if instance.cell_index == band.cell_index()]
transforms = {}
for name, (x, y, orient) in sorted(bands.items()):
    if orient not in ORIENTATIONS:
        fail(f"{name} has orientation {orient}")
    rotation, mirror = ORIENTATIONS[orient]
    shape = db.ICplxTrans(1.0, 90.0 * rotation, mirror, 0, 0)
    placed = outline.transformed(shape)
    wanted = db.ICplxTrans(db.Vector(x - placed.left, y - placed.bottom)) * shape
    found = [trans for trans in instances if str(trans) == str(wanted)]
    if len(found) != 1:
        fail(f"{name} ({orient} at {x} {y}) matches {len(found)} GDS instances of {band_cell}")
    transforms[name] = wanted
    print(f"fill_extract: {name} {orient} at ({x} {y}) is GDS instance {wanted}", flush=True)
if len(transforms) != len(instances):
    fail(f"{len(instances)} GDS instances of {band_cell}, {len(transforms)} in the DEF")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Squares cut by a keep-out are written as the rectangles that make them up
def write_boxes(path, regions):
    count = 0
    with open(path, "w") as sink:
        for name, _ in METAL_LAYERS:
            for polygon in regions[name].each():
                pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids()
                for piece in pieces:
                    if not piece.is_box():
                        fail(f"fill on {name} at {piece.bbox()} is not rectilinear")
                    box = piece.bbox()
                    sink.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    count += 1
    return count


def report(label, regions, area):
    for name, _ in METAL_LAYERS:
        region = regions[name]
        print(f"fill_extract: {label:8s} {name:10s} {region.count():8d} squares "
              f"{100.0 * region.area() / area:6.2f} % of the area", flush=True)


os.makedirs(output_dir, exist_ok=True)
count = write_boxes(os.path.join(output_dir, "chip.fill"), fill)
report("chip", fill, die_box.area())
print(f"fill_extract: chip {count} rectangles", flush=True)

# Squares within reach of the band's edge count for its wires, so the window
# is the band outline grown by the margin
margin = int(round(margin_um / layout.dbu))
for name, trans in sorted(transforms.items()):
    window = db.Region(outline.enlarged(margin, margin).transformed(trans))
    inverse = trans.inverted()
    local = {layer: fill[layer].interacting(window).transformed(inverse) for layer, _ in METAL_LAYERS}
    count = write_boxes(os.path.join(output_dir, f"{name}.fill"), local)
    report(name, local, outline.area())
    print(f"fill_extract: {name} {count} rectangles", flush=True)
print(f"fill_extract: done in {time.time() - start:.0f} s", flush=True)
