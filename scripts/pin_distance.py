#!/usr/bin/env python3
# ============================================================================
# pin_distance.py: clock pad to band pin distances in the chip
# ============================================================================

import argparse
import re
import sys

# Clock pins of each band and the chip port that feeds them
PAIRS = [("core_clk", "core_clk")] + [(f"adc{band}_clk", "adc_clk") for band in range(4)]
BANDS = [f"u_band{band}" for band in range(4)]


def fail(message):
    print(f"figures: FAIL layout {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    scale = float(units.group(1))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, orient)

    # Top-level pins at the centre of their first port shape
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no PINS section")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and shape and place:
            x1, y1, x2, y2 = (int(value) for value in shape.groups())
            x, y = (int(value) for value in place.groups())
            pins[name.group(1)] = ((x + (x1 + x2) / 2) / scale, (y + (y1 + y2) / 2) / scale)
    return components, pins


def read_lef(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    block = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not block:
        fail(f"{path} has no macro {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    if not size:
        fail(f"{path} gives no size for {macro}")

    # Pin at the centre of the bounding box of its port rectangles
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", block.group(1), re.M | re.S):
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", match.group(2))]
        if rects:
            left = min(min(rect[0], rect[2]) for rect in rects)
            right = max(max(rect[0], rect[2]) for rect in rects)
            bottom = min(min(rect[1], rect[3]) for rect in rects)
            top = max(max(rect[1], rect[3]) for rect in rects)
            pins[match.group(1)] = ((left + right) / 2, (bottom + top) / 2)
    return (float(size.group(1)), float(size.group(2))), pins


# A point of the macro in chip coordinates. The placement point is the
# lower-left corner of the placed outline.
def place(point, size, origin, orient):
    x, y = point
    width, height = size
    local = {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }
    if orient not in local:
        fail(f"unknown orientation {orient}")
    return origin[0] + local[orient][0], origin[1] + local[orient][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed chip DEF")
    parser.add_argument("--lef", required=True, help="band abstract holding its pin shapes")
    arguments = parser.parse_args()

    components, chip_pins = read_def(arguments.def_path)
    size, band_pins = None, None
    for band in BANDS:
        if band not in components:
            fail(f"no instance {band} in {arguments.def_path}")
        master = components[band][0]
        if band_pins is None:
            size, band_pins = read_lef(arguments.lef, master)

    for port, pin in PAIRS:
        if port not in chip_pins:
            fail(f"no pin {port} in {arguments.def_path}")
        if pin not in band_pins:
            fail(f"no pin {pin} on the band in {arguments.lef}")

    # Each sample clock feeds its own band alone
    for port, pin in PAIRS:
        bands = BANDS if port == "core_clk" else [f"u_band{port[3]}"]
        pad_x, pad_y = chip_pins[port]
        for band in bands:
            _, x, y, orient = components[band]
            pin_x, pin_y = place(band_pins[pin], size, (x, y), orient)
            distance = abs(pin_x - pad_x) + abs(pin_y - pad_y)
            print(f"figures: layout M14 {band}/{pin} from pad {port} ({pad_x:.2f}, {pad_y:.2f})"
                  f" to pin ({pin_x:.2f}, {pin_y:.2f}) distance {distance:.1f} um")
    print("figures: PASS layout")


if __name__ == "__main__":
    main()
