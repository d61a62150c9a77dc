#!/usr/bin/env python3
# ============================================================================
# scan_chains.py: scan chains of a routed netlist, traced pin to pin
# ============================================================================

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:#]")
DECLARATION = re.compile(r"\b(input|output|inout)\b([^;]*);")
MODULE = re.compile(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor"}

# Cells that pass scan data on unchanged or inverted: input pin, output pin, inversion
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", 0),
    (re.compile(r"sg13g2_dlygate\w+$"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", 1),
    (re.compile(r"sg13g2_IOPadIn$"), "pad", "p2c", 0),
    (re.compile(r"sg13g2_IOPadOut\w+$"), "c2p", "pad", 0),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH_LOW = re.compile(r"sg13g2_dll\w+$")
LATCH_HIGH = re.compile(r"sg13g2_dlh\w+$")

# Cells met on the way from a clock pin back to the clock port
CLOCK_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", 0),
    (re.compile(r"sg13g2_dlygate\w+$"), "A", 0),
    (re.compile(r"sg13g2_inv_\d+$"), "A", 1),
    (re.compile(r"sg13g2_[sl]*gcp_\d+$"), "CLK", 0),
    (re.compile(r"sg13g2_IOPadIn$"), "pad", 0),
]
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")

# Times in quarter periods of core_clk: rising edges at 0 mod 4, falling at 2
# mod 4. The bench drives scan_in and samples scan_out together, a quarter
# period before each rising edge. Driven after the rising edge instead, a
# falling-edge register at the head of a chain would take the bit within the
# cycle that drove it and the chain would shift one cycle short.
QUARTERS = 4
DRIVE_TIME = 3
SAMPLE_OFFSET = 3


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def declared_bits(names_text):
    match = re.match(r"\s*(?:wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", names_text, re.S)
    msb, lsb, rest = match.groups()
    names = [name.strip() for name in rest.split(",") if name.strip()]
    result = {}
    for name in names:
        if msb is None:
            result[name] = [name]
        else:
            step = -1 if int(msb) >= int(lsb) else 1
            result[name] = ["%s[%d]" % (name, index) for index in range(int(msb), int(lsb) + step, step)]
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}


def read_directions(path, library):
    with open(path) as handle:
        text = strip_comments(handle.read())
    for match in MODULE.finditer(text):
        module = library.setdefault(match.group(1), Module(match.group(1)))
        for direction, names_text in DECLARATION.findall(match.group(2)):
            for name, bits in declared_bits(names_text).items():
                module.buses[name] = bits
                for bit in bits:
                    module.directions[bit] = direction
    return text


def expression_bits(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expression_bits(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width, value = token.split("'")
        number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
        return ["1'b%d" % ((number >> index) & 1) for index in reversed(range(int(width)))], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return ["%s[%d]" % (name, index) for index in range(first, last + step, step)], position + 5
        return ["%s[%d]" % (name, first)], position + 3
    if name in module.buses:
        return list(module.buses[name]), position
    return [name], position


def read_instances(text, library):
    for match in MODULE.finditer(text):
        module = library[match.group(1)]
        statement = []
        for token in TOKEN.findall(match.group(2)):
            if token != ";":
                statement.append(token)
                continue
            if statement and statement[0] not in KEYWORDS and statement[0] != "(":
                add_instance(statement, module, library)
            statement = []


def add_instance(tokens, module, cells):
    cell = tokens[0]
    position = 1
    if tokens[position] == "#":
        depth = 0
        position += 1
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = tokens[position]
    position += 2
    pins = {}
    while position < len(tokens) and tokens[position] == ".":
        pin = tokens[position + 1]
        bits, position = expression_bits(tokens, position + 3, module)
        position += 1
        pin_bits = cells[cell].buses.get(pin, [pin]) if cell in cells else [pin]
        if len(pin_bits) != len(bits):
            pin_bits = ["%s[%d]" % (pin, index) for index in reversed(range(len(bits)))]
        for pin_bit, net in zip(pin_bits, bits):
            pins[pin_bit] = net
        if tokens[position] == ",":
            position += 1
    index = len(module.instances)
    module.instances.append((cell, name, pins))
    directions = cells[cell].directions if cell in cells else {}
    for pin_bit, net in pins.items():
        direction = directions.get(pin_bit, "input")
        if direction in ("input", "inout"):
            module.loads.setdefault(net, []).append((index, pin_bit))
        if direction in ("output", "inout"):
            module.drivers.setdefault(net, []).append((index, pin_bit))


# ----------------------------------------------------------------------------
# Clock polarity
# ----------------------------------------------------------------------------

# Inversion between a top-level port and a net, traced back through buffers,
# inverters, clock gates and pads. A test clock mux passes the input that its
# select takes from the mode port in scan_shift. A context is a tuple of
# (module, instance index in the parent) frames, top first.
def port_inversion(library, context, net, port, mode_port=None):
    inversion = 0
    for step in range(256):
        module = context[-1][0]
        if module.directions.get(net) == "input":
            if len(context) == 1:
                if net != port:
                    raise Failure("net traced to port %s, not %s" % (net, port))
                return inversion
            net = context[-2][0].instances[context[-1][1]][2][net]
            context = context[:-1]
            continue
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            raise Failure("net %s of %s has %d drivers" % (net, module.name, len(drivers)))
        cell, name, pins = module.instances[drivers[0][0]]
        following = None
        for pattern, pin, flip in CLOCK_CELLS:
            if pattern.match(cell):
                following = pins[pin]
                inversion ^= flip
        if CLOCK_MUX.match(cell) and mode_port is not None:
            select = port_inversion(library, context, pins["S"], mode_port)
            following = pins["A0" if select else "A1"]
        if following is None:
            raise Failure("net %s of %s is driven by %s %s" % (net, module.name, cell, name))
        net = following
    raise Failure("net %s is too deep" % net)


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def next_edge(time, phase):
    time += 1
    while time % QUARTERS != phase:
        time += 1
    return time


def latch_output(time, open_phase):
    # A latch open from phase open_phase for half a period passes data at once
    # while open, and otherwise at its next opening
    offset = (time - open_phase) % QUARTERS
    if offset < QUARTERS // 2:
        return time
    return time + QUARTERS - offset


def scan_successors(library, context, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, flip = pending.pop()
        module = context[-1][0]
        if (net, flip) in seen:
            continue
        seen.add((net, flip))
        if module.directions.get(net) == "output" and net.startswith("scan_out["):
            found.append(("exit", net, flip))
        for index, pin in module.loads.get(net, []):
            cell, name, pins = module.instances[index]
            if cell in library and library[cell].instances:
                if pin.startswith("scan_in["):
                    found.append(("enter", (index, pin), flip))
                continue
            for pattern, in_pin, out_pin, inversion in PASS_CELLS:
                if pattern.match(cell) and pin == in_pin and out_pin in pins:
                    pending.append((pins[out_pin], flip ^ inversion))
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", index, flip))
            if (LATCH_LOW.match(cell) or LATCH_HIGH.match(cell)) and pin == "D":
                found.append(("latch", index, flip))
    return found


def trace_chain(library, top, in_port, out_port, clock_port, mode_port, members):
    context = ((top, None),)
    net = in_port
    inversion = 0
    time = DRIVE_TIME
    flops = latches = falling = 0
    races = []
    latch_before = None
    while True:
        successors = scan_successors(library, context, net)
        if len(successors) != 1:
            where = "/".join(frame[0].name for frame in context)
            raise Failure("net %s in %s has %d scan successors" % (net, where, len(successors)))
        kind, target, flip = successors[0]
        inversion ^= flip
        module = context[-1][0]
        if kind == "exit":
            if len(context) == 1:
                if target != out_port:
                    raise Failure("ends at port %s" % target)
                break
            parent = context[-2][0]
            net = parent.instances[context[-1][1]][2][target]
            context = context[:-1]
            continue
        if kind == "enter":
            index, pin = target
            cell = module.instances[index][0]
            context = context + ((library[cell], index),)
            net = pin
            continue
        cell, name, pins = module.instances[target]
        path = tuple(frame[1] for frame in context[1:]) + (target,)
        if path in members:
            raise Failure("%s is met twice" % name)
        members.add(path)
        if kind == "flop":
            polarity = port_inversion(library, context, pins["CLK"], clock_port, mode_port)
            time = next_edge(time, 2 * polarity)
            flops += 1
            falling += polarity

            # A latch that opens at the edge where this register captures races it
            if latch_before is not None and latch_before[1] == 2 * polarity:
                races.append("%s opens at the edge where %s captures" % (latch_before[0], name))
            latch_before = None
        else:
            gate = pins.get("GATE_N", pins.get("GATE"))
            polarity = port_inversion(library, context, gate, clock_port, mode_port)
            low_active = LATCH_LOW.match(cell) is not None
            open_phase = 2 * (polarity ^ low_active)
            time = latch_output(time, open_phase)
            latches += 1
            latch_before = (name, open_phase)
        outputs = [(pins.get("Q"), 0), (pins.get("Q_N"), 1)]
        outputs = [(net, flip) for net, flip in outputs if net is not None and net in module.loads]
        used = [(net, flip) for net, flip in outputs if scan_successors(library, context, net)]
        if len(used) != 1:
            raise Failure("%s drives %d scan paths" % (name, len(used)))
        net, flip = used[0]
        inversion ^= flip
    sample = next_edge(time - 1, SAMPLE_OFFSET)
    cycles = (sample - SAMPLE_OFFSET) // QUARTERS
    return {"flops": flops, "latches": latches, "falling": falling, "cycles": cycles, "inversion": inversion,
            "races": races}


def count_flops(library, module, spares=(), context_path=()):
    """Every flip-flop's path, and those of the flip-flops that spares names."""
    paths = set()
    spare_paths = set()
    for index, (cell, name, pins) in enumerate(module.instances):
        if cell in library and library[cell].instances:
            inner, inner_spares = count_flops(library, library[cell], spares, context_path + (index,))
            paths |= inner
            spare_paths |= inner_spares
        elif SCAN_FLOP.match(cell) or re.match(r"sg13g2_df\w+$", cell):
            paths.add(context_path + (index,))
            if any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for pattern in spares):
                spare_paths.add(context_path + (index,))
    return paths, spare_paths


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist, top level last")
    parser.add_argument("--cells", action="append", default=[], help="cell models, for pin directions")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--mode", default="test_mode")
    parser.add_argument("--args", required=True, help="plusargs file for the bench")
    parser.add_argument("--spare", action="append", default=[], help="names of spare flip-flops, which stay off the chains")
    args = parser.parse_args()

    cells = {}
    for path in args.cells:
        read_directions(path, cells)
    library = dict(cells)
    texts = [read_directions(path, library) for path in args.netlist]
    for text in texts:
        read_instances(text, library)
    if args.top not in library:
        print("scan chains: no module %s" % args.top)
        return 1

    top = library[args.top]
    members = set()
    results = []
    status = 0
    for chain in range(args.chains):
        try:
            result = trace_chain(library, top, "scan_in[%d]" % chain, "scan_out[%d]" % chain,
                                 args.clock, args.mode, members)
        except Failure as failure:
            print("chain %d: %s" % (chain, failure))
            status = 1
            continue
        results.append((chain, result))
        print("chain %d: %d flip-flops (%d on the falling edge), %d lockup latches, %d shift cycles, %s"
              % (chain, result["flops"], result["falling"], result["latches"], result["cycles"],
                 "inverted" if result["inversion"] else "not inverted"))

    # A chain shifts one cycle per flip-flop. Lockup latches are transparent
    # stages and count for nothing, so a bit lost on a rising to falling step
    # shows as a shortfall here.
    for chain, result in results:
        if result["cycles"] != result["flops"]:
            print("chain %d: %d shift cycles for %d flip-flops" % (chain, result["cycles"], result["flops"]))
            status = 1
        for race in result["races"]:
            print("chain %d: lockup latch %s" % (chain, race))
            status = 1

    # Spare flip-flops have their clock tied low and join a chain only when a
    # change takes them into use
    flops, spares = count_flops(library, top, args.spare)
    outside = len(flops - members - spares)
    if args.spare:
        print("spare flip-flops outside the chains: %d (%s)" % (len(spares - members), " ".join(args.spare)))
    print("flip-flops outside the chains: %d" % outside)
    if outside or len(results) != args.chains:
        return 1

    # Lengths go to the bench even when a count is short, so that the
    # simulation shows the lost bit too
    with open(args.args, "w") as handle:
        handle.write("+chains=%d\n" % args.chains)
        for chain, result in results:
            handle.write("+cycles_%d=%d\n" % (chain, result["cycles"]))
            handle.write("+registers_%d=%d\n" % (chain, result["flops"]))
            handle.write("+inverted_%d=%d\n" % (chain, result["inversion"]))
    return status


if __name__ == "__main__":
    sys.exit(main())
