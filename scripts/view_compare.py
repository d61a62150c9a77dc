#!/usr/bin/env python3
# ============================================================================
# view_compare.py: band view against layout, path by path
# ============================================================================

import argparse
import sys


def read_table(path):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"view: FAIL {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"view: FAIL unreadable line in {path}: {line}")
        port, kind, slack, arrival, endpoint = fields
        table[(port, kind)] = (float(slack), float(arrival), endpoint)
    if not table:
        sys.exit(f"view: FAIL no paths in {path}")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    arguments = parser.parse_args()

    view = read_table(arguments.view)
    layout = read_table(arguments.layout)
    if set(view) != set(layout):
        sys.exit(f"view: FAIL the two sides timed different paths: {sorted(set(view) ^ set(layout))}")

    # Input paths end inside the view at its pin and in the layout at the
    # register, so slack is compared. Output arrival is the clock-to-out.
    worst = 0.0
    print(f"view: {arguments.corner} {'port':<14} {'check':<10} {'view':>9} {'layout':>9} {'diff':>8}  (ns)")
    for key in sorted(view):
        port, kind = key
        figure = "slack" if kind in ("setup", "hold") else "clock-to-out"
        column = 0 if figure == "slack" else 1
        first, second = view[key][column], layout[key][column]
        difference = first - second
        worst = max(worst, abs(difference))
        verdict = "FAIL" if abs(difference) > arguments.tolerance else "ok"
        print(f"view: {arguments.corner} {port:<14} {kind:<10} {first:9.4f} {second:9.4f} {difference:+8.4f}"
              f"  {figure} {verdict}")

    if worst > arguments.tolerance:
        print(f"view: FAIL {arguments.corner} worst difference {worst:.4f} ns over {arguments.tolerance} ns")
        sys.exit(1)
    print(f"view: PASS {arguments.corner} worst difference {worst:.4f} ns (at most {arguments.tolerance} ns)")


if __name__ == "__main__":
    main()
