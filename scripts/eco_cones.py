#!/usr/bin/env python3
# ============================================================================
# eco_cones.py: changed logic cones between two synthesized netlists
# ============================================================================
"""Finds the sink pins whose logic cone differs between two netlists of one
top, and writes the layout commands that copy the new cones into a routed
database.

A cone is the combinational logic in front of a sink pin (a register or
macro input, or an output port) back to its sources (register and macro
outputs, input ports and constants). Synthesis keeps the sources' instance
and pin names but not the structure between them, so each cone is
simulated with the Liberty functions of its cells on the same random
values of the sources in both netlists. A sink whose values differ, whose
cone reads another set of sources (a decode that random values seldom
reach, such as one register address, shows only there), or that only the
new netlist has, is changed. A sink whose values agree but whose
sources differ is then proved equal or different by the SMT solver z3,
since synthesis may read a source redundantly in one netlist. Sinks named
by --prove go to z3 even where values and sources agree, since a change
that only one address of many bits reaches escapes random values. Equal
values with equal sources do not prove equal logic: the sign-off's
equivalence check of the finished layout against the new netlist does.

    eco_cones.py --old OLD.v --new NEW.v --lib LIB... --report R.txt --tcl ECO.tcl [--prove REGEX]
"""

import argparse
import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# ----------------------------------------------------------------------------


BRACE = re.compile(r"[{}]")
FUNCTIONS = {}
PATTERNS = 256
MASK = (1 << PATTERNS) - 1


def python_function(text):
    """A Liberty function as a Python expression over pin values held as bit masks."""
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)\s*'", r"!\1", text)
    text = re.sub(r"(?<=[A-Za-z0-9_)])\s+(?=[A-Za-z_(!])", "&", text.strip())
    text = text.replace("*", "&").replace("+", "|").replace("!", "~")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
    return "(" + text + ") & MASK"


def read_liberty(paths):
    """Returns {cell: {pin: direction}}, the set of sequential cells and bus widths."""
    cells = {}
    sequential = set()
    for path in paths:
        text = open(path, errors="replace").read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            for brace in BRACE.finditer(text, start):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    break
            body = text[start:brace.start()]
            pins = {}
            functions = {}
            for group in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                rest = body[group.end():group.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(input|output|inout)", rest)
                pin = re.sub(r"\[.*", "", group.group(2))
                if direction and pin not in pins:
                    pins[pin] = direction.group(1)
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]+)\"", rest)
                if function and direction and direction.group(1) == "output":
                    functions[pin] = function.group(1)
            cells[name] = pins
            FUNCTIONS[name] = functions
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
               "clock_gating_integrated_cell" in body:
                sequential.add(name)
    return cells, sequential


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01]+|\d+|\[|\]|:|\(|\)|\{|\}|,|;|\.|=|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: ports, instances and the nets on their pins, bit by bit."""

    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}   # name -> (cell, {pin bit: net})
        self.parse(tokens(open(path).read()))

    def parse(self, items):
        index = 0
        count = len(items)
        while index < count:
            word = items[index]
            if word in ("input", "output", "wire"):
                index += 1
                high = low = None
                if items[index] == "[":
                    high, low = int(items[index + 1]), int(items[index + 3])
                    index += 5
                while items[index] != ";":
                    if items[index] != ",":
                        name = clean(items[index])
                        bits = [name] if high is None else \
                            ["%s[%d]" % (name, bit) for bit in range(max(high, low), min(high, low) - 1, -1)]
                        if high is not None:
                            self.widths[name] = (high, low)
                        if word == "input":
                            self.inputs += bits
                        elif word == "output":
                            self.outputs += bits
                    index += 1
                index += 1
            elif word == "assign":
                sys.exit("eco_cones: assign statements are not read")
            elif word in ("module", "endmodule"):
                while word == "module" and items[index] != ";":
                    index += 1
                index += 1
            elif re.match(r"[A-Za-z_]", word) and index + 2 < count and items[index + 2] == "(":
                cell, name = word, clean(items[index + 1])
                index += 3
                pins = {}
                while items[index] != ")":
                    if items[index] == ".":
                        pin = items[index + 1]
                        index += 3
                        expression = []
                        depth = 1
                        while True:
                            item = items[index]
                            if item == "(":
                                depth += 1
                            elif item == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            expression.append(item)
                            index += 1
                        index += 1
                        bits = self.bits(expression)
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for position, net in enumerate(reversed(bits)):
                                pins["%s[%d]" % (pin, position)] = net
                    else:
                        index += 1
                index += 2
                self.instances[name] = (cell, pins)
            else:
                index += 1

    def bits(self, expression):
        """Nets of a pin expression, most significant first."""
        if not expression:
            return []
        if expression[0] == "{":
            parts = []
            current = []
            for item in expression[1:-1]:
                if item == ",":
                    parts.append(current)
                    current = []
                else:
                    current.append(item)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        if re.match(r"\d+'[bB]", expression[0]):
            value = expression[0].split("'")[1][1:]
            return ["1'b" + digit for digit in value]
        name = clean(expression[0])
        if len(expression) == 4 and expression[1] == "[":
            return ["%s[%s]" % (name, expression[2])]
        if name in self.widths:
            high, low = self.widths[name]
            return ["%s[%d]" % (name, bit) for bit in range(max(high, low), min(high, low) - 1, -1)]
        return [name]


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------


class Cones:
    """Drivers, sinks and cone signatures of one netlist."""

    def __init__(self, netlist, cells, sequential):
        self.netlist = netlist
        self.cells = cells
        self.sequential = sequential
        self.driver = {}
        for name, (cell, pins) in netlist.instances.items():
            directions = cells.get(cell)
            if directions is None:
                sys.exit("eco_cones: no Liberty cell %s (%s)" % (cell, name))
            for pin, net in pins.items():
                if directions.get(re.sub(r"\[.*", "", pin)) == "output":
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.sink_nets = None
        self.support_memo = {}

    def combinational(self, name):
        cell = self.netlist.instances[name][0]
        return cell.startswith("sg13g2_") and cell not in self.sequential and \
            not cell.startswith("sg13g2_IOPad")

    def inputs_of(self, name):
        cell, pins = self.netlist.instances[name]
        directions = self.cells[cell]
        return sorted((pin, net) for pin, net in pins.items()
                      if directions.get(re.sub(r"\[.*", "", pin)) != "output")

    def value(self, net):
        """Random values of a net for the patterns, the same for a source in both netlists."""
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'b"):
            result = MASK if net.endswith("1") else 0
        elif net in self.driver and self.combinational(self.driver[net][0]):
            name, pin = self.driver[net]
            cell = self.netlist.instances[name][0]
            function = FUNCTIONS[cell].get(pin)
            if function is None:
                sys.exit("eco_cones: no function for %s/%s" % (cell, pin))
            values = {inner: self.value(source) for inner, source in self.inputs_of(name)}
            result = eval(python_function(function), {"MASK": MASK}, {"v": values})
        else:
            source = "%s/%s" % self.driver[net] if net in self.driver else "port:" + net
            result = random.Random(source).getrandbits(PATTERNS)
        self.memo[net] = result
        return result

    def support(self, net):
        """The sources that a net's cone reads."""
        if net in self.support_memo:
            return self.support_memo[net]
        if net.startswith("1'b"):
            result = frozenset()
        elif net in self.driver and self.combinational(self.driver[net][0]):
            result = frozenset().union(*[self.support(source) for _, source in self.inputs_of(self.driver[net][0])])
        else:
            result = frozenset(["%s/%s" % self.driver[net] if net in self.driver else "port:" + net])
        self.support_memo[net] = result
        return result

    def sinks(self):
        """Every boundary input pin and output port, with its net."""
        if self.sink_nets is not None:
            return self.sink_nets
        result = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if self.combinational(name):
                continue
            for pin, net in self.inputs_of(name):
                result["%s/%s" % (name, pin)] = net
        for port in self.netlist.outputs:
            result["port:" + port] = port
        self.sink_nets = result
        return result

    def cone(self, net, found):
        """Combinational instances in front of a net, sources excluded."""
        if net not in self.driver:
            return
        name = self.driver[net][0]
        if not self.combinational(name) or name in found:
            return
        found.add(name)
        for _, source in self.inputs_of(name):
            self.cone(source, found)

    def sources(self, instances):
        """Nets read by the instances that come from outside them."""
        inside = set()
        for name in instances:
            for pin, net in self.netlist.instances[name][1].items():
                if self.cells[self.netlist.instances[name][0]].get(re.sub(r"\[.*", "", pin)) == "output":
                    inside.add(net)
        result = set()
        for name in instances:
            for _, net in self.inputs_of(name):
                if net not in inside and not net.startswith("1'b"):
                    result.add(net)
        return result


# ----------------------------------------------------------------------------
# Layout commands
# ----------------------------------------------------------------------------


def smt_name(prefix, net):
    return "|%s%s|" % (prefix, net.replace("|", "_"))


def smt_function(text, inputs):
    """A Liberty function as an SMT-LIB term over the input terms."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']", text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        item = take()
        if item == "!":
            term = "(not %s)" % primary()
        elif item == "(":
            term = expression()
            take()
        else:
            term = inputs[item]
        while peek() == "'":
            take()
            term = "(not %s)" % term
        return term

    def product():
        term = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^", "'")):
            if peek() in ("*", "&"):
                take()
            term = "(and %s %s)" % (term, primary())
        return term

    def xor():
        term = product()
        while peek() == "^":
            take()
            term = "(xor %s %s)" % (term, product())
        return term

    def expression():
        term = xor()
        while peek() in ("+", "|"):
            take()
            term = "(or %s %s)" % (term, xor())
        return term

    return expression()


def smt_cone(cones, prefix, net, lines, defined):
    """Defines a net's cone, shared sources named alike in both netlists."""
    if net in defined:
        return defined[net]
    if net.startswith("1'b"):
        term = "true" if net.endswith("1") else "false"
    elif net in cones.driver and cones.combinational(cones.driver[net][0]):
        name, pin = cones.driver[net]
        cell = cones.netlist.instances[name][0]
        inputs = {inner: smt_cone(cones, prefix, source, lines, defined)
                  for inner, source in cones.inputs_of(name)}
        term = smt_name(prefix, net)
        lines.append("(define-fun %s () Bool %s)" % (term, smt_function(FUNCTIONS[cell][pin], inputs)))
    else:
        source = "%s/%s" % cones.driver[net] if net in cones.driver else "port:" + net
        term = smt_name("source:", source)
        if term not in SMT_SOURCES:
            SMT_SOURCES.add(term)
            lines.append("(declare-const %s Bool)" % term)
    defined[net] = term
    return term


SMT_SOURCES = set()


def prove_equal(old, new, pairs, folder):
    """Runs z3 on each (sink, old net, new net); returns the sinks that differ."""
    import subprocess
    lines = []
    old_defined, new_defined = {}, {}
    checks = []
    for sink, old_net, new_net in pairs:
        old_term = smt_cone(old, "old:", old_net, lines, old_defined)
        new_term = smt_cone(new, "new:", new_net, lines, new_defined)
        checks.append((sink, old_term, new_term))
    for sink, old_term, new_term in checks:
        lines += ["(push 1)", "(assert (not (= %s %s)))" % (old_term, new_term), "(check-sat)", "(pop 1)"]
    path = folder + "/equal.smt2"
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    answers = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=1800).stdout.split()
    if len(answers) != len(checks) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit("eco_cones: z3 gave %d answers for %d checks: %s" % (len(answers), len(checks), answers[:5]))
    return [sink for (sink, _, _), answer in zip(checks, answers) if answer == "sat"], checks, answers


def tcl_name(name):
    return "{" + name + "}"


def sibling_of(new, name, old_names):
    """A register of the same module on the same clock and reset nets in the new netlist."""
    pins = new.netlist.instances[name][1]
    module = name.split(".")[0]
    for other in sorted(old_names):
        if other == name or not other.startswith(module + ".") or new.combinational(other):
            continue
        other_pins = new.netlist.instances[other][1]
        if other_pins.get("CLK") == pins.get("CLK") and other_pins.get("RESET_B") == pins.get("RESET_B"):
            return other
    sys.exit("eco_cones: no register of %s shares the clock and reset of %s" % (module, name))


def write_tcl(path, new, changed, added, old_names, prefix):
    """Commands that build the new cones in a database and hang the changed sinks on them.

    Sources are found in the database by instance and pin name (registers,
    macros and pads keep their names). A new register takes the clock and
    reset nets of a register of its module that shares them in the new
    netlist, since the database has the clock tree and reset buffers that
    synthesis lacks, so only the cones of its data pins are copied."""
    sinks = new.sinks()
    copied = [sink for sink in changed
              if sink.rsplit("/", 1)[0] not in added or sink.rsplit("/", 1)[1] == "D"]
    cone_instances = set()
    for sink in copied:
        new.cone(sinks[sink], cone_instances)
    cone_nets = set()
    for name in cone_instances:
        for pin, net in new.netlist.instances[name][1].items():
            cone_nets.add(net)
    sources = new.sources(cone_instances) | {sinks[sink] for sink in copied if sinks[sink] not in cone_nets}
    lines = ["# Generated by scripts/eco_cones.py: the changed cones, copied from the patched",
             "# netlist into the database. Sourced by eco/functional_eco.tcl.", ""]
    lines.append("# Registers that only the patched netlist has, with the register whose clock")
    lines.append("# and reset they share")
    for name in sorted(added):
        cell, pins = new.netlist.instances[name]
        lines.append("eco_register %s %s %s %s" % (cell, tcl_name(name), tcl_name(sibling_of(new, name, old_names)),
                                                   tcl_name(pins["Q"])))
    lines.append("")
    lines.append("# Sources by their drivers in the database")
    for net in sorted(sources):
        if net.startswith("1'b"):
            sys.exit("eco_cones: a cone reads a constant, which needs a tie cell: %s" % net)
        if net not in new.driver:
            sys.exit("eco_cones: a cone reads an input port, which only a pad should: %s" % net)
        name, pin = new.driver[net]
        lines.append("eco_source %s %s %s" % (tcl_name(net), tcl_name(name), pin))
    lines.append("")
    lines.append("# Nets and cells of the cones")
    internal = sorted(cone_nets - sources)
    for index, net in enumerate(internal):
        lines.append("eco_net %s %snet_%d" % (tcl_name(net), prefix, index))
    for index, name in enumerate(sorted(cone_instances)):
        cell, pins = new.netlist.instances[name]
        connections = " ".join("%s %s" % (pin, tcl_name(net)) for pin, net in sorted(pins.items()))
        lines.append("eco_cell %s %scell_%d {%s}" % (cell, prefix, index, connections))
    lines.append("")
    lines.append("# Changed sinks")
    for sink in sorted(copied):
        if sink.startswith("port:"):
            sys.exit("eco_cones: a changed output port needs its pad's input: %s" % sink)
        name, pin = sink.rsplit("/", 1)
        lines.append("eco_sink %s %s %s" % (tcl_name(name), pin, tcl_name(sinks[sink])))
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return cone_instances, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--prefix", default="eco12_")
    parser.add_argument("--prove", default=None)
    arguments = parser.parse_args()

    cells, sequential = read_liberty(arguments.lib)
    old = Cones(Netlist(arguments.old), cells, sequential)
    new = Cones(Netlist(arguments.new), cells, sequential)
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    added = sorted(set(new.netlist.instances) - set(old.netlist.instances))
    removed = sorted(set(old.netlist.instances) - set(new.netlist.instances))
    added_registers = [name for name in added if not new.combinational(name)]
    removed_registers = [name for name in removed if not old.combinational(name)]
    changed = []
    suspects = []
    for sink, net in sorted(new_sinks.items()):
        if sink not in old_sinks:
            changed.append(sink)
        elif new.value(net) != old.value(old_sinks[sink]):
            changed.append(sink)
        elif new.support(net) != old.support(old_sinks[sink]):
            suspects.append((sink, old_sinks[sink], net))
        elif arguments.prove and re.search(arguments.prove, sink):
            suspects.append((sink, old_sinks[sink], net))
    import os
    different, checks, answers = prove_equal(old, new, suspects, os.path.dirname(os.path.abspath(arguments.report)))
    changed = sorted(changed + different)
    dropped = sorted(set(old_sinks) - set(new_sinks))

    cone_instances, sources = write_tcl(arguments.tcl, new, changed, added_registers,
                                        set(old.netlist.instances), arguments.prefix)
    with open(arguments.report, "w") as channel:
        channel.write("old netlist: %s (%d instances)\n" % (arguments.old, len(old.netlist.instances)))
        channel.write("new netlist: %s (%d instances)\n" % (arguments.new, len(new.netlist.instances)))
        channel.write("sinks compared: %d\n" % len(set(old_sinks) & set(new_sinks)))
        channel.write("registers added: %d\n" % len(added_registers))
        for name in added_registers:
            channel.write("  added %s (%s)\n" % (name, new.netlist.instances[name][0]))
        channel.write("registers removed: %d\n" % len(removed_registers))
        for name in removed_registers:
            channel.write("  removed %s\n" % name)
        channel.write("sinks dropped: %d\n" % len(dropped))
        for sink in dropped:
            channel.write("  dropped %s\n" % sink)
        channel.write("sinks with equal values and other sources%s, proved by z3: %d\n" %
                      (" or named by --prove" if arguments.prove else "", len(checks)))
        for (sink, _, _), answer in zip(checks, answers):
            channel.write("  %s %s\n" % ("equal" if answer == "unsat" else "different", sink))
        channel.write("sinks changed: %d\n" % len(changed))
        for sink in changed:
            channel.write("  changed %s\n" % sink)
        channel.write("cone cells copied: %d\n" % len(cone_instances))
        kinds = defaultdict(int)
        for name in cone_instances:
            kinds[new.netlist.instances[name][0]] += 1
        for cell in sorted(kinds):
            channel.write("  %-20s %d\n" % (cell, kinds[cell]))
        channel.write("cone sources: %d\n" % len(sources))
    if removed_registers or dropped:
        print("eco_cones: the patched netlist drops registers or sinks, which this ECO does not make")
        return 1
    print("eco_cones: %d sinks changed, %d registers added, %d cone cells" %
          (len(changed), len(added_registers), len(cone_instances)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
