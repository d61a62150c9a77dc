# ============================================================================
# spef_totals.py: net capacitance with and without fill compared
# ============================================================================

import argparse
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


def fail(message):
    print(f"fill: FAIL {message}", flush=True)
    sys.exit(1)


# Total capacitance of every D_NET in pF, by its name with SPEF escapes
# removed, as the timer names it
def read_totals(path):
    names = {}
    totals = {}
    scale = None
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in UNITS:
                    fail(f"{path}: unparsed line {line.strip()}")
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                if len(words) != 3:
                    fail(f"{path}: unparsed line {line.strip()}")
                name = names.get(words[1], words[1]).replace("\\", "")
                totals[name] = float(words[2])
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                else:
                    section = None
    if scale is None:
        fail(f"{path}: no *C_UNIT")
    if not totals:
        fail(f"{path}: no *D_NET")
    return {net: value * scale for net, value in totals.items()}


parser = argparse.ArgumentParser()
parser.add_argument("--pair", nargs=3, action="append", required=True,
                    metavar=("LEVEL", "PLAIN", "FILLED"),
                    help="level (chip, or a band instance) and its two SPEF files")
parser.add_argument("--paths", help="lines of corner, mode, side and net of the worst paths")
parser.add_argument("--top", type=int, default=3)
arguments = parser.parse_args()

cache = {}


def totals(path):
    if path not in cache:
        cache[path] = read_totals(path)
    return cache[path]


# ----------------------------------------------------------------------------
# Totals by level
# ----------------------------------------------------------------------------

levels = {}
failed = []
for level, plain_path, filled_path in arguments.pair:
    plain = totals(plain_path)
    filled = totals(filled_path)
    if set(plain) != set(filled):
        fail(f"{level}: {len(set(plain) ^ set(filled))} nets in one SPEF only")
    levels[level] = (plain, filled)

    rises = {net: filled[net] - plain[net] for net in plain}
    risen = sum(1 for delta in rises.values() if delta > 1e-9)
    fallen = sum(1 for delta in rises.values() if delta < -1e-9)
    plain_sum = sum(plain.values())
    filled_sum = sum(filled.values())
    shares = sorted(rises[net] / plain[net] for net in plain if plain[net] > 0)
    median = 100.0 * shares[len(shares) // 2] if shares else 0.0
    print(f"fill: capacitance {level:8s} plain {plain_sum:9.3f} pF filled {filled_sum:9.3f} pF "
          f"{100.0 * (filled_sum / plain_sum - 1.0):+6.2f} %, {len(plain)} nets, {risen} risen, "
          f"{fallen} fallen, median {median:+.1f} %", flush=True)
    for net in sorted(rises, key=rises.get, reverse=True)[:min(arguments.top, risen)]:
        print(f"fill: capacitance {level:8s} most {net} {1e3 * plain[net]:.2f} fF to "
              f"{1e3 * filled[net]:.2f} fF", flush=True)
    if filled_sum <= plain_sum:
        failed.append(level)

# ----------------------------------------------------------------------------
# Nets of the worst paths
# ----------------------------------------------------------------------------

# A net inside a band copy is named by the copy's instance, then its own name
if arguments.paths:
    paths = {}
    with open(arguments.paths) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                fail(f"{arguments.paths}: unparsed line {line.strip()}")
            corner, mode, side, net = words
            paths.setdefault((corner, mode, side), []).append(net)
    for (corner, mode, side), nets in paths.items():
        values = {}
        for net in nets:
            level, _, local = net.partition("/")
            if level not in levels or not local:
                level, local = "chip", net
            plain, filled = levels[level]
            if local not in plain:
                fail(f"{corner} {mode} {side}: net {net} not in the {level} SPEF")
            values[net] = (plain[local], filled[local])
        plain_sum = sum(plain for plain, _ in values.values())
        filled_sum = sum(filled for _, filled in values.values())
        print(f"fill: {corner} {mode} {side} worst path {len(nets)} nets, {1e3 * plain_sum:.2f} fF plain, "
              f"{1e3 * filled_sum:.2f} fF filled ({100.0 * (filled_sum / plain_sum - 1.0):+.1f} %)",
              flush=True)
        rises = sorted(values, key=lambda net: values[net][1] - values[net][0], reverse=True)
        for net in rises[:3]:
            plain, filled = values[net]
            print(f"fill: {corner} {mode} {side} worst path net {net} {1e3 * plain:.2f} fF to "
                  f"{1e3 * filled:.2f} fF", flush=True)

if failed:
    fail(f"the filled extraction holds no more capacitance than the plain one: {' '.join(failed)}")
