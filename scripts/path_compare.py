#!/usr/bin/env python3
"""Compare one timing path, stage by stage, between two path_sessions.tcl logs.

Prints an RST table of the data path's stages found in both reports: cell,
slew and delay at each pin in each session, and their differences, then the
sums. Instance names are compared without the prefix given by --strip, so a
flat report (u_band0/...) lines up with the band's own.
"""

import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def stages(path, strip):
    """Pins of the data path (launch clock pin to the end) with cell, slew and delay."""
    rows = []
    text = open(path, encoding="utf-8").read()
    if "data arrival time" not in text:
        sys.exit(f"path_compare: no path report in {path}")
    body = text[:text.index("data arrival time")]
    started = False
    for line in body.splitlines():
        match = ROW.match(line)
        if not match:
            continue
        slew, delay, _time, _edge, pin, cell = match.groups()
        if pin.startswith(strip):
            pin = pin[len(strip):]
        if pin.endswith("/CLK"):
            started = True
            rows = []
        if started:
            rows.append((pin, cell or "", float(slew), float(delay)))
    if not rows:
        sys.exit(f"path_compare: no data path read in {path}")
    return rows


def slack(path):
    match = re.search(r"^path: \S+ slack (-?[\d.]+)", open(path, encoding="utf-8").read(), re.M)
    if not match:
        sys.exit(f"path_compare: no slack line in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--names", nargs=2, default=["first", "second"])
    parser.add_argument("--strip", nargs=2, default=["", ""], help="instance prefix to remove in each log")
    args = parser.parse_args()
    first = stages(args.first, args.strip[0])
    second = {pin: (cell, slew, delay) for pin, cell, slew, delay in stages(args.second, args.strip[1])}
    a, b = args.names
    header = ["Pin", "Cell", f"Slew {a}", f"Slew {b}", f"Delay {a}", f"Delay {b}", "Change"]
    lines = []
    total_a = total_b = 0.0
    missing = 0
    for pin, cell, slew, delay in first:
        if pin not in second:
            missing += 1
            continue
        other = second[pin]
        total_a += delay
        total_b += other[2]
        lines.append([pin[-48:], cell, f"{slew:.4f}", f"{other[1]:.4f}", f"{delay:.4f}", f"{other[2]:.4f}",
                      f"{other[2] - delay:+.4f}"])
    lines.append(["data path", "", "", "", f"{total_a:.4f}", f"{total_b:.4f}", f"{total_b - total_a:+.4f}"])
    lines.append(["slack", "", "", "", f"{slack(args.first):+.4f}", f"{slack(args.second):+.4f}",
                  f"{slack(args.second) - slack(args.first):+.4f}"])
    widths = [max(len(row[i]) for row in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in lines:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    if missing:
        print(f"\n{missing} stages of the first report are not in the second.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
