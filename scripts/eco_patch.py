#!/usr/bin/env python3
"""Functional ECO patch"""

import argparse
import re
import sys
from collections import defaultdict

import numpy

SEQUENTIAL = re.compile(r"^(sg13g2_s?dfr|sg13g2_dll|sg13g2_dlh|sg13g2_slgcp|sg13g2_lgcp|RM_IHPSG13)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK", "GATE_N"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

sys.setrecursionlimit(100000)


def read_library(liberty_files):
    """Pin directions and output functions of every cell."""
    directions = {}
    functions = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1).split("[")[0]
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = text
    return directions, functions


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[(){},;.:\[\]]")
    position = 0
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token
        position = match.end()


class Netlist:
    """A flat gate-level netlist: ports, and instances with their pin connections."""

    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        stream = list(tokens(open(path).read()))
        index = 0
        widths = {}

        def expand(name):
            if name in widths:
                msb, lsb = widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]

        while index < len(stream):
            token = stream[index]
            if token in ("input", "output", "wire"):
                index += 1
                width = None
                if stream[index] == "[":
                    width = (int(stream[index + 1]), int(stream[index + 3]))
                    index += 5
                names = []
                while stream[index] != ";":
                    if stream[index] != ",":
                        names.append(stream[index])
                    index += 1
                for name in names:
                    if width:
                        widths[name] = width
                    if token == "input":
                        self.inputs.update(expand(name))
                    elif token == "output":
                        self.outputs.update(expand(name))
                index += 1
                continue
            if token in ("module", "endmodule", "assign"):
                if token == "assign":
                    raise ValueError("assign statements are not supported")
                while token != "endmodule" and stream[index] != ";":
                    index += 1
                index += 1
                continue
            master = token
            name = stream[index + 1]
            index += 3
            pins = {}
            while stream[index] != ")":
                if stream[index] == ",":
                    index += 1
                    continue
                assert stream[index] == ".", (master, name, stream[index:index + 5])
                pin = stream[index + 1]
                index += 3
                nets = []
                depth = 0
                while True:
                    item = stream[index]
                    if item == "(":
                        depth += 1
                    elif item == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif item not in ("{", "}", ","):
                        nets.extend(expand(item))
                    index += 1
                index += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            index += 2
            self.cells[name] = (master, pins)

    def index(self, directions):
        self.driver = {}
        self.loads = defaultdict(list)
        for net in self.inputs:
            self.driver[net] = ("port", net)
        for name, (master, pins) in self.cells.items():
            cell_directions = directions.get(master, {})
            for pin, net in pins.items():
                direction = cell_directions.get(pin.split("[")[0])
                if direction is None:
                    raise KeyError(f"no direction for {master}/{pin}")
                if direction == "output":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.inputs_of = {}
        for name, (master, pins) in self.cells.items():
            cell_directions = directions[master]
            self.inputs_of[name] = sorted((pin, net) for pin, net in pins.items()
                                          if cell_directions[pin.split("[")[0]] != "output")


def base_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


class Simulation:
    """Values of every net over random patterns, with sequential cells, ports and memories as
    inputs that each netlist shares by name."""

    def __init__(self, netlist, functions, words, seed):
        self.netlist = netlist
        self.functions = functions
        self.words = words
        self.seed = seed
        self.values = {}
        self.ones = numpy.full(words, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)
        self.zeros = numpy.zeros(words, dtype=numpy.uint64)

    def leaf(self, key):
        generator = numpy.random.default_rng([self.seed] + [ord(character) for character in key])
        return generator.integers(0, numpy.iinfo(numpy.uint64).max, size=self.words, dtype=numpy.uint64,
                                  endpoint=True)

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.zeros
                stack.pop()
                continue
            if driver[0] == "port":
                self.values[current] = self.leaf("port " + current)
                stack.pop()
                continue
            _, name, pin = driver
            master = self.netlist.cells[name][0]
            if master in TIE:
                self.values[current] = self.ones if TIE[master] == "1" else self.zeros
                stack.pop()
                continue
            if SEQUENTIAL.match(master):
                self.values[current] = self.leaf(f"seq {base_name(name)} {pin}")
                stack.pop()
                continue
            missing = [source for _, source in self.netlist.inputs_of[name] if source not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                raise KeyError(f"no function for {master}/{pin}")
            scope = {input_pin: self.values[source] for input_pin, source in self.netlist.inputs_of[name]}
            if function.strip() in ("0", "1"):
                value = self.ones if function.strip() == "1" else self.zeros
            else:
                value = eval(function, {}, scope)
            self.values[current] = value
            stack.pop()
        return self.values[net]


class Support:
    """The sequential cells and ports that each net depends on, as a bit set."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.index = {}
        self.sets = {}

    def bit(self, key):
        return 1 << self.index.setdefault(key, len(self.index))

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.sets:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.sets[current] = 0
            elif driver[0] == "port":
                self.sets[current] = self.bit("port " + current)
            elif self.netlist.cells[driver[1]][0] in TIE:
                self.sets[current] = 0
            elif SEQUENTIAL.match(self.netlist.cells[driver[1]][0]):
                self.sets[current] = self.bit(f"seq {base_name(driver[1])} {driver[2]}")
            else:
                missing = [source for _, source in self.netlist.inputs_of[driver[1]] if source not in self.sets]
                if missing:
                    stack.extend(missing)
                    continue
                value = 0
                for _, source in self.netlist.inputs_of[driver[1]]:
                    value |= self.sets[source]
                self.sets[current] = value
            stack.pop()
        return self.sets[net]

    def names(self, value):
        return [key for key, position in self.index.items() if value >> position & 1]


def fingerprint(value):
    return value.tobytes()


def balanced(value, words):
    ones = int(sum(bin(int(word)).count("1") for word in value))
    return min(ones, 64 * words - ones) >= 64 * words // 64


def endpoints(netlist):
    """Each data input of a sequential cell, and each output port, with its net."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in netlist.inputs_of[name]:
            if pin in CLOCK_PINS:
                continue
            found[(base_name(name), pin)] = net
    # Scan outputs are tied low until the chains are stitched, so the layout alone drives them.
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            found[("port", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--words", type=int, default=128, help="64-bit words of random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, functions = read_library(args.liberty)
    print("eco_patch: reading the netlists", flush=True)
    new = Netlist(args.new)
    layout = Netlist(args.layout)
    for netlist in (new, layout):
        netlist.index(directions)
    if set(layout.inputs) != set(new.inputs) or set(layout.outputs) != set(new.outputs):
        sys.exit("eco_patch: FAIL, the ports differ")
    new_values = Simulation(new, functions, args.words, args.seed)
    layout_values = Simulation(layout, functions, args.words, args.seed)

    # Find the endpoints whose function changed, over the same random register and port values
    new_endpoints = endpoints(new)
    layout_endpoints = endpoints(layout)
    print(f"eco_patch: simulating {len(new_endpoints)} endpoints over {64 * args.words} patterns", flush=True)
    # An endpoint whose new cone reads a new register has changed too, even where the random
    # patterns never reach the difference. Other differences of support come from synthesis
    # alone and are left to the equivalence check of the final netlist.
    new_support = Support(new)
    layout_support = Support(layout)
    layout_support.index = new_support.index
    new_leaves = 0
    changed = []
    added = []
    layout_bases = {base_name(name) for name, (master, _) in layout.cells.items() if SEQUENTIAL.match(master)}
    for name, (master, pins) in new.cells.items():
        if SEQUENTIAL.match(master) and base_name(name) not in layout_bases:
            for pin in pins:
                if directions[master][pin.split("[")[0]] == "output":
                    new_leaves |= new_support.bit(f"seq {base_name(name)} {pin}")
    for key, net in sorted(new_endpoints.items()):
        if key not in layout_endpoints:
            added.append(key)
        elif fingerprint(new_values.of(net)) != fingerprint(layout_values.of(layout_endpoints[key])):
            changed.append(key)
        elif new_support.of(net) & new_leaves:
            changed.append(key)
    missing = [key for key in layout_endpoints if key not in new_endpoints and key[1] not in ("SCD", "SCE")
               and not key[0].startswith(("scan_lockup", "scan_in", "scan_out", "spare_"))]
    print(f"eco_patch: {len(changed)} changed endpoints, {len(added)} new ones", flush=True)

    # Map register names to the layout's instances
    layout_instances = {base_name(name): name for name, (master, _) in layout.cells.items()
                        if SEQUENTIAL.match(master)}
    new_sequential = {base_name(name): name for name, (master, _) in new.cells.items()
                      if SEQUENTIAL.match(master)}
    added_cells = sorted({new_sequential[key[0]] for key in added if key[0] != "port"})
    # Spare flip-flops of the layout have no counterpart in the RTL
    removed_registers = sorted(name for name in layout_instances if name not in new_sequential
                               and not name.startswith(("scan_lockup", "spare_")))
    if removed_registers:
        sys.exit(f"eco_patch: FAIL, registers removed: {removed_registers[:5]}")

    # Layout nets by function, where the function is not close to a constant
    for net in layout.driver:
        layout_values.of(net)
    reusable = defaultdict(list)
    for net, value in layout_values.values.items():
        driver = layout.driver.get(net)
        if driver is None or not balanced(value, args.words):
            continue
        reusable[fingerprint(value)].append(net)

    # A layout net serves only where it also reads the same registers and ports, because a
    # difference that the patterns seldom reach (a new register's rare effect) looks like none.
    def reusable_net(net):
        for candidate in reusable.get(fingerprint(new_values.of(net)), []):
            if layout_support.of(candidate) == new_support.of(net):
                return candidate
        return None

    # Copy the changed cones from the new netlist, down to nets whose function the layout has
    copied = {}
    new_nets = {}
    ties = []
    reused = set()

    def new_net(net):
        return new_nets.setdefault(net, f"{args.prefix}n{len(new_nets)}")

    def reference(net):
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_patch: FAIL, net {net} of the new netlist has no driver")
        if driver[0] == "port":
            return ["port", net]
        _, name, pin = driver
        master = new.cells[name][0]
        if master in TIE:
            tie = f"{args.prefix}tie{len(ties)}"
            ties.append((tie, master))
            return ["tie", tie, TIE[master]]
        if SEQUENTIAL.match(master):
            base = base_name(name)
            if name in added_cells:
                return ["new", new_net(net)]
            if base not in layout_instances:
                sys.exit(f"eco_patch: FAIL, {base} is not in the layout")
            return ["pin", layout_instances[base], pin]
        candidate = reusable_net(net)
        if candidate is not None:
            reused.add(candidate)
            return ["net", candidate]
        if BUFFER.match(master):
            ((_, source),) = new.inputs_of[name]
            return reference(source)
        if name not in copied:
            cell_name = f"{args.prefix}g{len(copied)}"
            copied[name] = None
            connections = [[input_pin, reference(source)] for input_pin, source in new.inputs_of[name]]
            connections.append([pin, ["new", new_net(net)]])
            copied[name] = (cell_name, master, connections)
        return ["new", new_nets[net]]

    reconnect = []
    for key in changed:
        name, pin = key
        if name == "port":
            sys.exit(f"eco_patch: FAIL, output port {pin} changed, which this script does not patch")
        cell = new_sequential[name]
        net = dict(new.inputs_of[cell])[pin]
        reconnect.append(["pin", layout_instances[name], pin, reference(net)])

    registers = []
    for cell in added_cells:
        master, pins = new.cells[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if directions[master][pin.split("[")[0]] == "output":
                connections.append([pin, ["new", new_net(net)]])
            elif pin in CLOCK_PINS:
                driver = new.driver.get(net)
                if driver is None or driver[0] != "port":
                    sys.exit(f"eco_patch: FAIL, new register {cell} is clocked by {net}, not a clock port")
                connections.append([pin, ["clock", net]])
            else:
                connections.append([pin, reference(net)])
        registers.append([cell, master, connections])

    # Predict the layout cells that the reconnection frees
    freed = set()
    loads = {net: len(layout.loads[net]) + (1 if net in layout.outputs else 0) for net in layout.driver}
    for name, pin in changed:
        loads[dict(layout.inputs_of[layout_instances[name]])[pin]] -= 1
    work = [dict(layout.inputs_of[layout_instances[name]])[pin] for name, pin in changed]
    while work:
        net = work.pop()
        if loads.get(net, 1) > 0 or net in reused:
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] != "cell" or driver[1] in freed:
            continue
        master = layout.cells[driver[1]][0]
        if SEQUENTIAL.match(master) or "clk" in net:
            continue
        freed.add(driver[1])
        for _, source in layout.inputs_of[driver[1]]:
            loads[source] -= 1
            work.append(source)

    def tcl(value):
        if isinstance(value, (list, tuple)):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        if re.search(r"[\s{}\[\]\\$\"]", text):
            return "{" + text + "}"
        return text

    cells = list(copied.values())
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py. Do not edit.\n")
        out.write(f"set eco_cells {tcl(cells)}\n")
        out.write(f"set eco_registers {tcl(registers)}\n")
        out.write(f"set eco_ties {tcl(ties)}\n")
        out.write(f"set eco_reconnect {tcl(reconnect)}\n")
        out.write(f"set eco_freed {tcl(sorted(freed))}\n")

    masters = defaultdict(int)
    for _, master, _ in cells:
        masters[master] += 1
    with open(args.report, "w") as out:
        out.write(f"patterns {64 * args.words}, seed {args.seed}\n")
        out.write(f"changed endpoints {len(changed)}\n")
        for key in changed:
            out.write(f"  changed {key[0]} {key[1]}\n")
        out.write(f"new endpoints {len(added)}\n")
        for key in added:
            out.write(f"  new {key[0]} {key[1]}\n")
        out.write(f"layout endpoints without a counterpart {len(missing)}\n")
        for key in sorted(missing)[:20]:
            out.write(f"  unmatched {key[0]} {key[1]}\n")
        out.write(f"new registers {len(registers)}\n")
        for register in registers:
            out.write(f"  register {register[0]} {register[1]}\n")
        out.write(f"copied gates {len(cells)}, ties {len(ties)}, reused layout nets {len(reused)}\n")
        for master in sorted(masters):
            out.write(f"  {master} {masters[master]}\n")
        out.write(f"layout cells freed {len(freed)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
