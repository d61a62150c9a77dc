# ============================================================================
# ring_picture.py: picture of the core ring's upper metals in a window of a GDS
# ============================================================================
#
#   klayout -b -r scripts/ring_picture.py -rd gds=CHIP.gds -rd png=OUT.png \
#       -rd box=X1,Y1,X2,Y2 [-rd size=PIXELS]
#
# Draws only TopMetal1 (126/0), TopVia2 (133/0) and TopMetal2 (134/0) of
# the top cell and everything below it, in the window BOX (um), so that the
# ring's sides and their spacing can be seen. The picture is SIZE pixels
# wide (default 800), with a height in the window's proportion.

import sys

try:
    import pya as db
    import pya as lay
except ImportError:
    import klayout.db as db
    import klayout.lay as lay

LAYERS = [((126, 0), "TopMetal1", 0x3070d0), ((134, 0), "TopMetal2", 0xd08030),
          ((133, 0), "TopVia2", 0x202020)]


def fail(text):
    print(f"ring_picture: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def argument(name, default=None):
    if name in globals():
        return str(globals()[name])
    if default is None:
        fail(f"missing {name}=VALUE")
    return default


gds, png = argument("gds"), argument("png")
try:
    x1, y1, x2, y2 = (float(v) for v in argument("box").split(","))
    width = int(argument("size", "800"))
except ValueError:
    fail("box is X1,Y1,X2,Y2 in um and size a whole number")
if x2 <= x1 or y2 <= y1 or width < 50:
    fail("empty window or too small a picture")
height = max(50, round(width * (y2 - y1) / (x2 - x1)))

view = lay.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
for (layer, datatype), name, colour in LAYERS:
    if layout.find_layer(layer, datatype) is None:
        fail(f"the GDS has no {name} ({layer}/{datatype})")
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name == "TopVia2" else 5
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(db.DBox(x1, y1, x2, y2))
view.save_image(png, width, height)
print(f"ring_picture: {png}, {width} x {height} pixels, window {x1},{y1} to {x2},{y2} um of {gds}")
