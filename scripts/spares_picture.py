#!/usr/bin/env python3
# ============================================================================
# spares_picture.py: the spine's spare cells, used and left, as a PNG
# ============================================================================
"""Draws the band of the chip that holds the spare clusters: the SRAM macros
in grey, every other placed cell as a faint dot, the spare cells that a
metal-only ECO left unused in blue, the spares that it wired in red and the
spare buffers and inverters that its stage and rounds took in orange. Each cluster gets a tick mark
under it, counted from the left in the bottom row and again in the top row.

    spares_picture.py --def ROUTED.def --spares SPARES.tcl [--stage-report STAGE.txt ...]
                      [--macro-lef LEF...] --output OUT.png [--scale UM_PER_PIXEL]
"""

import argparse
import re
import struct
import sys
import zlib

SPARE = re.compile(r"^spare_(\d+)_(flop|inv|mux|nand|nor|buf|xor)_(\d+)$")


def fail(text):
    sys.exit("spares_picture: " + text)


def read_def(path):
    units = 1000.0
    components = {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                                int(match.group(4)) / units)
    if not components:
        fail("no placed components in " + path)
    return components


def used_spares(spares_path, stage_report):
    used = set()
    for line in open(spares_path):
        words = line.split()
        if len(words) > 1 and words[0] in ("spare_cell", "spare_register"):
            used.add(words[1])
    if not used:
        fail("no spare_cell or spare_register line in " + spares_path)
    buffers = set()
    for path in stage_report or []:
        for line in open(path):
            if "behind spare" in line:
                buffers.update(re.findall(r"spare_\d+_(?:buf|inv)_\d+", line))
    return used, buffers


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as channel:
        channel.write(b"\x89PNG\r\n\x1a\n")
        channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        channel.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        channel.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--stage-report", nargs="*", default=[])
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=2.0)
    arguments = parser.parse_args()

    components = read_def(arguments.layout)
    used, buffers = used_spares(arguments.spares, arguments.stage_report)
    spares = {name: place for name, place in components.items() if SPARE.match(name)}
    if not spares:
        fail("no spare cells in " + arguments.layout)
    missing = (used | buffers) - set(spares)
    if missing:
        fail("spares named by the ECO are not in the layout: " + ", ".join(sorted(missing)))
    sizes = {}
    for path in arguments.macro_lef:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))

    xs = [place[1] for place in spares.values()]
    ys = [place[2] for place in spares.values()]
    x0, x1 = min(xs) - 60, max(xs) + 60
    y0, y1 = min(ys) - 60, max(ys) + 60
    scale = arguments.scale
    width, height = int((x1 - x0) / scale) + 1, int((y1 - y0) / scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def put(x, y, colour):
        column, row = int((x - x0) / scale), height - 1 - int((y - y0) / scale)
        if 0 <= column < width and 0 <= row < height:
            at = (row * width + column) * 3
            pixels[at:at + 3] = bytes(colour)

    def box(xa, ya, xb, yb, colour):
        step = scale / 2
        y = max(ya, y0)
        while y <= min(yb, y1):
            x = max(xa, x0)
            while x <= min(xb, x1):
                put(x, y, colour)
                x += step
            y += step

    for name, (master, x, y) in components.items():
        if master in sizes:
            box(x, y, x + sizes[master][0], y + sizes[master][1], (200, 200, 200))
    for name, (master, x, y) in components.items():
        if master not in sizes and not SPARE.match(name) and x0 <= x <= x1 and y0 <= y <= y1:
            put(x, y, (225, 225, 225))
    counts = {"used": 0, "buffer": 0, "left": 0}
    for name, (master, x, y) in sorted(spares.items(), key=lambda item: item[0] in used or item[0] in buffers):
        if name in used:
            colour, kind = (220, 30, 30), "used"
        elif name in buffers:
            colour, kind = (240, 140, 0), "buffer"
        else:
            colour, kind = (40, 80, 220), "left"
        counts[kind] += 1
        box(x - 2.5, y - 2.5, x + 2.5, y + 2.5, colour)
    clusters = {}
    for name, (master, x, y) in spares.items():
        clusters.setdefault(int(SPARE.match(name).group(1)), []).append((x, y))
    for number, places in clusters.items():
        cx = sum(place[0] for place in places) / len(places)
        cy = min(place[1] for place in places)
        box(cx - 1, cy - 30, cx + 1, cy - 14, (0, 0, 0))
    write_png(arguments.output, width, height, pixels)
    print("spares_picture: %s, %d x %d pixels, %d spares wired, %d spare buffers, %d left, %d clusters"
          % (arguments.output, width, height, counts["used"], counts["buffer"], counts["left"], len(clusters)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
