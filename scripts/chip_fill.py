# ============================================================================
# chip_fill.py: front-end and metal fill of the sealed chip
# ============================================================================

import sys
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db


def fail(message):
    print(f"chip_fill: error: {message}", file=sys.stderr, flush=True)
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


input_path = argument("input")
output_path = argument("output")
threads = int(argument("threads", "4"))
tile_um = float(argument("tile", "400"))

# A metal-only change fills only the layers that it changed (layers=Metal2,
# Via1 names are skipped) and takes the fill of every other layer, the
# front-end fill included, unchanged from the earlier release (previous=GDS)
refill = argument("layers", "all")
previous_path = argument("previous", "")
if refill != "all" and not previous_path:
    fail("layers= needs previous= with the earlier release's filled GDS")
refill = None if refill == "all" else set(refill.split(","))

# ----------------------------------------------------------------------------
# Fill rules (SG13G2 Layout Rules, 5.6, 5.9, 5.18, 5.23 and 5.26)
# ----------------------------------------------------------------------------

# Metal fill squares: layer, clearance to the same layer (MFil.c, TMnFil.c),
# clearance to TRANS (MFil.d, TMnFil.d), fill space (MFil.b, TMnFil.b), least
# width (MFil.a1, TMnFil.a), square and gap of the grid, all in um. Squares
# stay within the largest fill width (MFil.a2 5 um, TMnFil.a1 10 um).
#                name         layer  clear  trans  space  width  square  gap
METAL_FILL = [
    ("Metal1",        8,   0.42,  1.0,   0.42,  1.0,   3.0,    2.0),
    ("Metal2",       10,   0.42,  1.0,   0.42,  1.0,   4.0,    1.2),
    ("Metal3",       30,   0.42,  1.0,   0.42,  1.0,   4.0,    1.2),
    ("Metal4",       50,   0.42,  1.0,   0.42,  1.0,   3.0,    1.5),
    ("Metal5",       67,   0.42,  1.0,   0.42,  1.0,   3.0,    1.5),
    ("TopMetal1",   126,   3.0,   4.9,   3.0,   5.0,   8.0,    5.0),
    ("TopMetal2",   134,   3.0,   4.9,   3.0,   5.0,   8.0,    5.0),
]

# Activ squares of 3.4 um on a 5 um pitch, with a GatPoly bar in every
# vertical channel between them. The bar keeps 0.4 um from both squares
# because no rule places GatPoly:filler beside Activ:filler.
ACTIV = 1
GATPOLY = 5
ACTIV_SQUARE = 3.4
FRONT_PITCH = 5.0
GATPOLY_BAR = (3.8, 0.0, 4.6, 3.4)
ACTIV_WIDTH = 1.0      # AFil.a1
ACTIV_SPACE = 0.42     # AFil.b
GATPOLY_WIDTH = 0.7    # GFil.b
GATPOLY_SPACE = 0.8    # GFil.c

# Front-end fill keeps this far from every placed cell's outline and from the
# front-end layers of the seal ring and the top cell, the largest of AFil.c,
# AFil.d, AFil.i, GFil.d and GFil.e. No device layer may lie over a cell.
FRONT_CLEAR = 1.5
FRONT_TRANS = 1.1      # AFil.e, GFil.f

# Activ, GatPoly, Cont, nSD, nSD:block, pSD, NWell, nBuLay, SalBlock, PWell:block
FRONT_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (31, 0), (32, 0), (28, 0), (46, 21)]

# Fill pieces cut by a 45 degree edge are dropped, and the rest snapped to
# the drawing grid (3.1), so every clearance gets one grid step more. The
# opening that enforces the least width is clipped to its input again,
# because it squares off the small 45 degree cuts that it erodes.
GRID = 0.005

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
PIN_DATATYPE = 2
SLIT_DATATYPE = 24
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
DIE_BOUNDARY = (189, 4)
VIA_CELL_PREFIX = "VIA_"
SRAM_CELL_PREFIX = "RM_IHPSG13"
SEAL_RING_CELL = "sealring"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

start = time.time()
layout = db.Layout()
layout.read(input_path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{input_path} has {len(tops)} top cells, expected one")
top = tops[0]
dbu = layout.dbu
print(f"chip_fill: read {input_path} (top {top.name}) in {time.time() - start:.0f} s", flush=True)


def um(value):
    return int(round(value / dbu))


def flat(layer, datatype):
    index = layout.find_layer(layer, datatype)
    region = db.Region()
    if index is not None:
        region.insert(top.begin_shapes_rec(index))
    return region


def layer_index(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index if index is not None else layout.layer(layer, datatype)


# A second run would fill around its own fill
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == FILL_DATATYPE and not top.shapes(index).is_empty():
        fail(f"top cell already holds fill on {layout.get_info(index)}")

# ----------------------------------------------------------------------------
# Fill area and keep-outs
# ----------------------------------------------------------------------------

seal = flat(*EDGE_SEAL)
inside_seal = seal.holes()
if inside_seal.is_empty():
    fail(f"no seal ring (EdgeSeal {EDGE_SEAL[0]}/{EDGE_SEAL[1]}) in {input_path}")

# A seal ring drawn larger than the die must not carry fill past its edge
chip_area = inside_seal.area()
die_index = layout.find_layer(*DIE_BOUNDARY)
if die_index is not None and not top.shapes(die_index).is_empty():
    die = db.Region(top.shapes(die_index))
    if not (inside_seal - die).is_empty():
        print(f"chip_fill: warning: the seal ring reaches past the die {die.bbox().to_dtype(dbu)}", flush=True)
    inside_seal &= die
    chip_area = die.area()
chip_box = inside_seal.bbox()

# Placed cells by their outlines; the router's via cells hold metal only
cell_outlines = db.Region()
seal_shapes = db.Region()
placed_count = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(VIA_CELL_PREFIX):
        continue
    if name == SEAL_RING_CELL:
        for layer, datatype in FRONT_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                seal_shapes.insert(instance.cell.begin_shapes_rec(index), instance.cplx_trans)
        continue
    cell_outlines.insert(instance.bbox())
    placed_count += 1
cell_outlines.merge()

# Memories at any depth, the bands' included, get no fill on their own metal
# layers, because their timing views were made without it
memory_parts = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(SRAM_CELL_PREFIX)}
sram_cells = {index for index in memory_parts
              if not memory_parts & set(layout.cell(index).each_parent_cell())}
holds_sram = {cell.cell_index() for cell in layout.each_cell()
              if sram_cells & set(cell.called_cells())}
sram_layers = {}
sram_count = 0


def find_srams(cell, trans):
    global sram_count
    for instance in cell.each_inst():
        child = instance.cell_index
        if child not in sram_cells and child not in holds_sram:
            continue
        for element in instance.cell_inst.each_cplx_trans():
            placed = trans * element
            if child in holds_sram:
                find_srams(instance.cell, placed)
                continue
            outline = instance.cell.bbox().transformed(placed)
            sram_count += 1
            for index in layout.layer_indexes():
                if not instance.cell.bbox_per_layer(index).empty():
                    sram_layers.setdefault(layout.get_info(index).layer, db.Region()).insert(outline)


find_srams(top, db.ICplxTrans())

trans = flat(*TRANS)
print(f"chip_fill: {placed_count} placed cells, {sram_count} memories, "
      f"fill inside {chip_box.to_dtype(dbu)}", flush=True)


def grid(square, pitch):
    region = db.Region()
    x_first = chip_box.left - chip_box.left % pitch
    y_first = chip_box.bottom - chip_box.bottom % pitch
    for y in range(y_first, chip_box.top, pitch):
        for x in range(x_first, chip_box.right, pitch):
            region.insert(db.Box(x + square[0], y + square[1], x + square[2], y + square[3]))
    return region


# Tiles finish in any order on several threads, so their output is gathered
# by tile and inserted in tile order, which keeps the GDS's bytes repeatable
class FillSink(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles.setdefault((iy, ix), []).append(obj.dup())

    @property
    def region(self):
        region = db.Region()
        for key in sorted(self.tiles):
            for obj in self.tiles[key]:
                region.insert(obj)
        return region


def tiling(pitch, cut):
    # Tiles span whole grid pitches and are cut at the given place in the
    # grid's gaps, so that every square is filled by exactly one tile.
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    steps = max(1, int(tile_um / (pitch * dbu)))
    processor.tile_size(steps * pitch * dbu, steps * pitch * dbu)
    x_first = chip_box.left - chip_box.left % pitch
    y_first = chip_box.bottom - chip_box.bottom % pitch
    processor.tile_origin((x_first + cut - pitch) * dbu, (y_first + cut - pitch) * dbu)
    return processor


previous_top = None
if refill is not None:
    previous_layout = db.Layout()
    previous_layout.read(previous_path)
    if len(previous_layout.top_cells()) != 1:
        fail(f"{previous_path} has {len(previous_layout.top_cells())} top cells, expected one")
    previous_top = previous_layout.top_cells()[0]
    if previous_layout.dbu != dbu:
        fail(f"{previous_path} has another database unit")


def kept(name):
    return refill is not None and name not in refill


def previous_fill(layer):
    index = previous_layout.find_layer(layer, FILL_DATATYPE)
    region = db.Region()
    if index is not None:
        region.insert(previous_top.shapes(index))
    if region.is_empty():
        fail(f"{previous_path} has no fill on layer {layer}")
    return region


def insert_fill(name, layer, region):
    index = layer_index(layer, FILL_DATATYPE)
    top.shapes(index).insert(region)
    share = region.area() / chip_area
    print(f"chip_fill: {name:10s} {region.count():8d} shapes, {100 * share:5.2f} % of the die "
          f"({time.time() - step_start:.0f} s)", flush=True)


# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

step_start = time.time()
front_kept = kept("Activ") and kept("GatPoly")
if kept("Activ") != kept("GatPoly"):
    fail("Activ and GatPoly are filled together")
pitch = um(FRONT_PITCH)
activ_grid = grid((0, 0, um(ACTIV_SQUARE), um(ACTIV_SQUARE)), pitch)
gatpoly_grid = grid(tuple(um(value) for value in GATPOLY_BAR), pitch)
front_keepout = cell_outlines + seal_shapes
for layer, datatype in FRONT_LAYERS:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        front_keepout.insert(top.shapes(index))
front_keepout.merge()
front_blocked = flat(ACTIV, NOFILL_DATATYPE) + flat(GATPOLY, NOFILL_DATATYPE)

processor = tiling(pitch, (um(GATPOLY_BAR[2]) + pitch) // 2)
processor.tile_border(FRONT_CLEAR + GRID, FRONT_CLEAR + GRID)
processor.input("area", inside_seal)
processor.input("cells", front_keepout)
processor.input("trans", trans)
processor.input("blocked", front_blocked)
processor.input("activ_grid", activ_grid)
processor.input("gatpoly_grid", gatpoly_grid)
processor.var("clear", um(FRONT_CLEAR + GRID))
processor.var("trans_clear", um(FRONT_TRANS + GRID))
processor.var("grid", um(GRID))
processor.var("activ_half", um(ACTIV_WIDTH / 2))
processor.var("activ_space", um(ACTIV_SPACE))
processor.var("gatpoly_half", um(GATPOLY_WIDTH / 2))
processor.var("gatpoly_space", um(GATPOLY_SPACE))
activ_sink = FillSink()
gatpoly_sink = FillSink()
processor.output("activ_out", activ_sink)
processor.output("gatpoly_out", gatpoly_sink)
processor.queue("""
    var free = (area & _tile) - cells.sized(clear) - trans.sized(trans_clear) - blocked;
    var activ_raw = activ_grid & free;
    var activ = (activ_raw.sized(-activ_half).sized(activ_half) & activ_raw).rectilinear().snapped(grid, grid);
    var activ_bad = activ.space_check(activ_space).edges() + activ.width_check(2 * activ_half).edges();
    _output(activ_out, activ.not_interacting(activ_bad));
    var gatpoly_raw = gatpoly_grid & free;
    var gatpoly = (gatpoly_raw.sized(-gatpoly_half).sized(gatpoly_half) & gatpoly_raw).rectilinear().snapped(grid, grid);
    var gatpoly_bad = gatpoly.space_check(gatpoly_space).edges() + gatpoly.width_check(2 * gatpoly_half).edges();
    _output(gatpoly_out, gatpoly.not_interacting(gatpoly_bad));
""")
if front_kept:
    insert_fill("Activ kept", ACTIV, previous_fill(ACTIV))
    insert_fill("GatPoly kept", GATPOLY, previous_fill(GATPOLY))
else:
    processor.execute("front-end fill")
    insert_fill("Activ", ACTIV, activ_sink.region)
    insert_fill("GatPoly", GATPOLY, gatpoly_sink.region)

# ----------------------------------------------------------------------------
# Metal1 to TopMetal2
# ----------------------------------------------------------------------------

no_metal_fill = flat(*NO_METAL_FILLER)
empty = db.Region()
for name, layer, clear, trans_clear, space, width, square, gap in METAL_FILL:
    step_start = time.time()
    if kept(name):
        insert_fill(name + " kept", layer, previous_fill(layer))
        continue
    pitch = um(square + gap)
    metal_grid = grid((0, 0, um(square), um(square)), pitch)
    blocked = flat(layer, NOFILL_DATATYPE) + no_metal_fill + sram_layers.get(layer, empty)

    processor = tiling(pitch, um(square + gap / 2))
    border = max(clear, trans_clear) + GRID
    processor.tile_border(border, border)
    processor.input("area", inside_seal)
    for datatype in (0, PIN_DATATYPE, FILL_DATATYPE, SLIT_DATATYPE):
        index = layout.find_layer(layer, datatype)
        if index is None:
            processor.input(f"drawn{datatype}", empty)
        else:
            processor.input(f"drawn{datatype}", top.begin_shapes_rec(index))
    processor.input("trans", trans)
    processor.input("blocked", blocked)
    processor.input("metal_grid", metal_grid)
    processor.var("clear", um(clear + GRID))
    processor.var("trans_clear", um(trans_clear + GRID))
    processor.var("grid", um(GRID))
    processor.var("half", um(width / 2))
    processor.var("space", um(space))
    sink = FillSink()
    processor.output("fill_out", sink)
    processor.queue("""
        var drawn = drawn0 + drawn2 + drawn22 + drawn24;
        var free = (area & _tile) - drawn.sized(clear) - trans.sized(trans_clear) - blocked;
        var raw = metal_grid & free;
        var fill = (raw.sized(-half).sized(half) & raw).rectilinear().snapped(grid, grid);
        var bad = fill.space_check(space).edges() + fill.width_check(2 * half).edges();
        _output(fill_out, fill.not_interacting(bad));
    """)
    processor.execute(f"{name} fill")
    insert_fill(name, layer, sink.region)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

step_start = time.time()
layout.write(output_path)
print(f"chip_fill: wrote {output_path} in {time.time() - step_start:.0f} s, "
      f"{time.time() - start:.0f} s in all", flush=True)
