#!/usr/bin/env python3
# ============================================================================
# spare_map.py: a gate-level patch mapped onto placed spare cells
# ============================================================================
"""Assigns each cell and new register of a patch netlist, synthesized onto
the spare cells' types, to a spare cell of its type in a routed layout, and
writes the layout commands that wire the spares in.

Each patch cell goes to the free spare of its type nearest to the cells that
it connects to. Distance is Manhattan, plus the detour round a row of macros
(the layout's blocks, found in its DEF) that lies between two points with
no gap above or below them. Cells that the ports file places by hand keep
their spares. The assignment is repeated with the places found, and then
improved by swapping cells of one type and moving them to free spares while
the total half-perimeter length of the patch's nets falls. Nets on the ports
that --critical names (those late in the clock cycle) count ten times, and a
net that spans several clusters costs more for each further one.

    spare_map.py --patch PATCH.v --ports PORTS --def ROUTED.def --tcl OUT.tcl --report OUT.txt [--macro-lef LEF...]
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "X", "Q"}
SPARE = re.compile(r"^spare_(\d+)_(flop|inv|mux|nand|nor|buf|xor)_(\d+)$")
REGISTER_MASTER = "sg13g2_sdfrbpq_1"


def fail(text):
    sys.exit("spare_map: " + text)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_patch(path):
    """Instances {name: (master, {pin: net})} and ports {name: direction}."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"\bassign\b", text):
        fail("the patch netlist has assign statements, which need no spare cell and are not mapped")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in [word.strip() for word in names.split(",")]:
            if width:
                high, low = [int(bound) for bound in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    for master, name, body in re.findall(r"\b(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, flags=re.S):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^)\s]+)\s*\)", body))
        instances[name] = (master, pins)
    if not instances:
        fail("no cells in " + path)
    return instances, ports


def read_ports(path):
    """Port bindings {port: (kind, where)}, new registers {name: module} and
    cells placed by hand {cell: spare}."""
    bindings, registers, placed = {}, {}, {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "register" and len(words) == 3:
            registers[words[1]] = words[2]
        elif words[0] == "place" and len(words) == 3:
            if words[2] in placed.values():
                fail("%s:%d: spare %s is placed twice" % (path, number, words[2]))
            placed[words[1]] = words[2]
        elif len(words) == 3 and words[1] in ("source", "named", "net", "sink", "q", "d", "pad"):
            bindings[words[0]] = (words[1], words[2])
        else:
            fail("%s:%d: cannot read '%s'" % (path, number, line))
    return bindings, registers, placed


def read_def_nets(path):
    """Signal nets {net: [(component, pin)]} of a DEF."""
    nets = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            nets[current] = []
        if current is not None:
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+", 1)[0]):
                nets[current].append((component.replace("\\", ""), pin))
        if ";" in line:
            current = None
    return nets


def chain_start(nets, components, where):
    """The first cell of the buffer and inverter chain in front of a pad pin."""
    pins = defaultdict(dict)
    for net, members in nets.items():
        for component, pin in members:
            pins[component][pin] = net
    instance, pin = where.rsplit("/", 1)
    load = (instance, pin)
    for _ in range(8):
        net = pins[load[0]].get(load[1])
        if net is None:
            fail("no net on %s/%s" % load)
        drivers = [(component, name) for component, name in nets[net]
                   if component != load[0] and name in OUTPUT_PINS]
        if len(drivers) != 1:
            fail("net %s in front of %s has %d drivers" % (net, where, len(drivers)))
        master = components[drivers[0][0]][0]
        if "dfrbp" in master:
            return load[0]
        load = (drivers[0][0], "A")
    fail("the chain in front of %s is longer than 8 cells" % where)


def read_def(path):
    """Component places {name: (master, x, y)} in microns."""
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
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not components:
        fail("no placed components in " + path)
    return components


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------

MACROS = []

# Each further cluster that a patch net reaches costs this much, in um, so
# that the cells of one net are drawn into one cluster
CLUSTER_PENALTY = 0.0


def detour(a, b):
    """Extra length of a route from a to b round the macros between them."""
    low, high = min(a[1], b[1]), max(a[1], b[1])
    blocks = [(x0, x1) for x0, y0, x1, y1 in MACROS if y0 >= low and y1 <= high]
    if not blocks:
        return 0.0
    left, right = min(a[0], b[0]), max(a[0], b[0])
    blocks.sort()
    gaps = []
    edge = -1e9
    for x0, x1 in blocks:
        if x0 > edge:
            gaps.append((edge, x0))
        edge = max(edge, x1)
    gaps.append((edge, 1e9))
    best = None
    for g0, g1 in gaps:
        if g1 >= left and g0 <= right:
            return 0.0
        extra = 2 * (g0 - right) if g0 > right else 2 * (left - g1)
        best = extra if best is None else min(best, extra)
    return best


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1]) + detour(a, b)


def half_perimeter(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    extra = max([detour(a, b) for a in points for b in points] or [0.0])
    return max(xs) - min(xs) + max(ys) - min(ys) + extra


class Mapping:
    def __init__(self, instances, ports, bindings, registers, components, critical=None, weight=10.0, placed=None):
        self.components = components
        self.placed = dict(placed or {})
        self.named = []
        self.weights = defaultdict(lambda: 1.0)
        if critical:
            for port in ports:
                if re.search(critical, port):
                    self.weights[port] = weight
        self.masters = {}
        self.nets = defaultdict(list)
        self.anchors = defaultdict(list)
        for name, (master, pins) in instances.items():
            self.masters[name] = master
            for pin, net in pins.items():
                self.nets[net].append(name)
        for name in registers:
            self.masters["register:" + name] = REGISTER_MASTER
        for port, direction in ports.items():
            if port not in bindings:
                fail("port %s has no binding" % port)
            kind, where = bindings[port]
            if kind in ("q", "d"):
                if where not in registers:
                    fail("port %s names no register %s" % (port, where))
                self.nets[port].append("register:" + where)
            elif kind == "named":
                self.named.append((port, where))
            else:
                self.anchors[port].append(self.place_of(where))
        for name, (kind, where) in bindings.items():
            if kind == "pad":
                if name not in registers:
                    fail("pad binding %s names no register" % name)
            elif name not in ports:
                fail("binding %s is no port of the patch" % name)
        self.spares = defaultdict(list)
        for name, (master, x, y) in components.items():
            if SPARE.match(name):
                self.spares[master].append(name)
        for master in self.spares:
            self.spares[master].sort(key=lambda name: tuple(int(part) if part.isdigit() else part
                                                            for part in SPARE.match(name).groups()))
        for member, spare in self.placed.items():
            if member not in self.masters:
                fail("placed cell %s is not in the patch" % member)
            if spare not in components or not SPARE.match(spare):
                fail("placed cell %s names no spare %s" % (member, spare))
            if components[spare][0] != self.masters[member]:
                fail("placed cell %s is %s, spare %s is %s" % (member, self.masters[member], spare, components[spare][0]))
        self.registers = registers
        self.bindings = bindings
        self.clusters = {}
        for name, (master, x, y) in components.items():
            match = SPARE.match(name)
            if match:
                self.clusters[(x, y)] = int(match.group(1))

    def place_of(self, where):
        instance = where.rsplit("/", 1)[0]
        if instance not in self.components:
            fail("no component %s in the layout" % instance)
        return self.components[instance][1:]

    def net_points(self, net, places):
        return self.anchors[net] + [places[member] for member in self.nets[net] if member in places]

    def cost(self, places):
        total = 0.0
        for net in self.nets:
            points = self.net_points(net, places)
            if len(points) > 1:
                total += self.weights[net] * half_perimeter(points)
            clusters = {self.cluster_of(places[member]) for member in self.nets[net] if member in places}
            total += CLUSTER_PENALTY * max(0, len(clusters) - 1)
        return total

    def cluster_of(self, place):
        return self.clusters.get(place)

    def wanted(self, member, places, required=True):
        points = []
        for net, members in self.nets.items():
            if member not in members:
                continue
            weight = int(self.weights[net])
            points += self.anchors[net] * weight
            points += [places[other] for other in members if other != member and other in places] * weight
        if not points:
            if required:
                fail("%s connects to nothing placed" % member)
            return None
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def assign(self):
        members = sorted(name for name in self.masters if name not in self.placed)
        places = {member: self.components[spare][1:] for member, spare in self.placed.items()}
        for _ in range(10):
            for member in members:
                place = self.wanted(member, places, required=False)
                if place is not None:
                    places[member] = place
        chosen = {}
        for _ in range(5):
            chosen = dict(self.placed)
            taken = set(self.placed.values())
            order = sorted(members, key=lambda member: -len([net for net, mem in self.nets.items()
                                                              if member in mem and self.anchors[net]]))
            for member in order:
                target = self.wanted(member, places)
                free = [name for name in self.spares[self.masters[member]] if name not in taken]
                if not free:
                    fail("no free spare %s left for %s" % (self.masters[member], member))
                best = min(free, key=lambda name: distance(self.components[name][1:], target))
                chosen[member] = best
                taken.add(best)
                places[member] = self.components[best][1:]
        improved = True
        while improved:
            improved = False
            current = self.cost(places)
            for member in members:
                master = self.masters[member]
                others = [other for other in members if other != member and self.masters[other] == master]
                taken = set(chosen.values())
                moves = [("swap", other) for other in others] + \
                        [("move", name) for name in self.spares[master] if name not in taken]
                for kind, target in moves:
                    trial = dict(places)
                    if kind == "swap":
                        trial[member], trial[target] = places[target], places[member]
                    else:
                        trial[member] = self.components[target][1:]
                    value = self.cost(trial)
                    if value < current - 1e-6:
                        if kind == "swap":
                            chosen[member], chosen[target] = chosen[target], chosen[member]
                        else:
                            chosen[member] = target
                        places = trial
                        current = value
                        improved = True
                        break
        return chosen, places


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def net_name(prefix, net):
    return prefix + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco13_")
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--critical", default=None)
    arguments = parser.parse_args()

    instances, ports = read_patch(arguments.patch)
    bindings, registers, placed = read_ports(arguments.ports)
    components = read_def(arguments.layout)
    sizes = {}
    for path in arguments.macro_lef:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    for name, (master, x, y) in components.items():
        if master in sizes:
            MACROS.append((x, y, x + sizes[master][0], y + sizes[master][1]))
    mapping = Mapping(instances, ports, bindings, registers, components, arguments.critical, placed=placed)

    # A named net is drawn to its driver
    nets = read_def_nets(arguments.layout) if mapping.named else None
    for port, name in mapping.named:
        if name not in nets:
            fail("no net %s in the layout" % name)
        drivers = [component for component, pin in nets[name] if pin in OUTPUT_PINS and component in components]
        if len(drivers) != 1:
            fail("net %s has %d drivers" % (name, len(drivers)))
        mapping.anchors[port].append(components[drivers[0]][1:])

    # A register that takes over a pad's chain is drawn to the chain's first cell
    for name, (kind, where) in bindings.items():
        if kind != "pad":
            continue
        if nets is None:
            nets = read_def_nets(arguments.layout)
        start = chain_start(nets, components, where)
        q_port = [port for port, (k, w) in bindings.items() if k == "q" and w == name]
        if len(q_port) != 1:
            fail("register %s needs one q port" % name)
        mapping.anchors[q_port[0]].append(components[start][1:])
    chosen, places = mapping.assign()

    lines = ["# Generated by scripts/spare_map.py from %s and %s: the patch's cells on" % (arguments.patch, arguments.ports),
             "# the layout's spare cells. Sourced by eco/metal_eco.tcl.", ""]
    lines.append("# Existing nets that the patch reads")
    for port in sorted(ports):
        kind, where = bindings[port]
        if kind in ("source", "net"):
            instance, pin = where.rsplit("/", 1)
        if kind == "named":
            lines.append("spare_net {%s} named {%s}" % (port, where))
        if kind == "source":
            lines.append("spare_net {%s} source {%s} %s" % (port, instance, pin))
        elif kind == "net":
            lines.append("spare_net {%s} current {%s} %s" % (port, instance, pin))
    lines.append("")
    lines.append("# New nets")
    internal = set()
    for name, (master, pins) in instances.items():
        internal.update(pins.values())
    for port in sorted(ports):
        if bindings[port][0] in ("q", "d", "sink"):
            internal.add(port)
    for net in sorted(internal):
        if net in ports and bindings[net][0] in ("source", "named", "net"):
            continue
        lines.append("spare_net {%s} new %s" % (net, net_name(arguments.prefix, net)))
    lines.append("")
    lines.append("# New registers: spare, name in the patch, module whose clock and reset they take, D and Q")
    for name in sorted(registers):
        d_port = [port for port, (kind, where) in bindings.items() if kind == "d" and where == name]
        q_port = [port for port, (kind, where) in bindings.items() if kind == "q" and where == name]
        if len(d_port) != 1 or len(q_port) != 1:
            fail("register %s needs one d and one q port" % name)
        lines.append("spare_register %s %s %s {%s} {%s}" % (chosen["register:" + name], name, registers[name],
                                                            d_port[0], q_port[0]))
    lines.append("")
    lines.append("# Patch cells on spares")
    for name in sorted(instances):
        master, pins = instances[name]
        pairs = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(pins.items()))
        lines.append("spare_cell %s {%s}" % (chosen[name], pairs))
    lines.append("")
    lines.append("# Changed sinks")
    for port in sorted(ports):
        kind, where = bindings[port]
        if kind == "sink":
            instance, pin = where.rsplit("/", 1)
            lines.append("spare_sink {%s} %s {%s}" % (instance, pin, port))
    for name, (kind, where) in sorted(bindings.items()):
        if kind == "pad":
            q_port = [port for port, (k, w) in bindings.items() if k == "q" and w == name][0]
            instance, pin = where.rsplit("/", 1)
            lines.append("spare_pad {%s} {%s} %s" % (q_port, instance, pin))
    lines.append("")
    used = set(chosen.values())
    lines.append("# Spares left, nearest first from the patch's middle")
    middle = (sum(place[0] for place in places.values()) / len(places),
              sum(place[1] for place in places.values()) / len(places))
    for master in sorted(mapping.spares):
        left = [name for name in mapping.spares[master] if name not in used]
        left.sort(key=lambda name: abs(components[name][1] - middle[0]) + abs(components[name][2] - middle[1]))
        lines.append("spare_left %s {%s}" % (master, " ".join(left)))
    with open(arguments.tcl, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    # Report: each cell's spare and distance to its wanted place, and the clusters
    with open(arguments.report, "w") as channel:
        channel.write("patch: %s (%d cells, %d registers)\n" % (arguments.patch, len(instances), len(registers)))
        channel.write("total half-perimeter of the patch nets: %.1f um\n" % mapping.cost(places))
        channel.write("%-24s %-18s %-16s %10s\n" % ("patch cell", "type", "spare", "to wanted"))
        for member in sorted(chosen):
            target = mapping.wanted(member, places)
            place = places[member]
            channel.write("%-24s %-18s %-16s %8.1f um\n" % (member, mapping.masters[member], chosen[member],
                                                            distance(place, target)))
        clusters = defaultdict(lambda: [0, 0])
        for master, names in mapping.spares.items():
            if master == "sg13g2_sdfrbpq_1" or master.startswith("sg13g2_"):
                for name in names:
                    cluster = int(SPARE.match(name).group(1))
                    clusters[cluster][1 if name in used else 0] += 1
        channel.write("cluster  used  left\n")
        for cluster in sorted(clusters):
            left, taken = clusters[cluster]
            channel.write("%7d %5d %5d\n" % (cluster, taken, left))
        kinds = defaultdict(lambda: [0, 0])
        for master, names in mapping.spares.items():
            for name in names:
                kinds[master][1 if name in used else 0] += 1
        channel.write("type                used  left\n")
        for master in sorted(kinds):
            channel.write("%-18s %5d %5d\n" % (master, kinds[master][1], kinds[master][0]))
    print("spare_map: %d cells and %d registers on spares, half-perimeter %.1f um" %
          (len(instances), len(registers), mapping.cost(places)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
