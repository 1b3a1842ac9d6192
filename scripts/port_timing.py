#!/usr/bin/env python3
"""Port timing of the hand-off Liberty against the port budgets"""

import argparse
import bisect
import re
import sys
import tomllib

# fabric_clk runs at half the core clock
CORE_PERIOD = 7.1428

# Interface, clock, input and output delay outside the block (ns), load (pF)
INTERFACES = [
    ("samples", "s_axis_", "core_clk", 2.5, 2.5, 0.010),
    ("soft bits", "m_axis_", "core_clk", 3.6, 3.6, 0.020),
    ("configuration", "s_axil_", "fabric_clk", 7.0, 7.0, 0.010),
]
SETUP_UNCERTAINTY = 0.21
HOLD_UNCERTAINTY = 0.05
CLOCK_SLEW = 0.08
DATA_SLEW = 0.10


def parse_groups(text):
    """Nested Liberty groups as (name, argument, attributes, children)."""
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^;]*)\)\s*;|(\}))',
                       re.S)
    root = ("library", "", {}, [])
    stack = [root]
    position = text.index("{") + 1
    while stack and position < len(text):
        match = token.match(text, position)
        if not match:
            rest = text[position:].strip()
            if not rest:
                break
            raise ValueError(f"cannot read the Liberty near: {rest[:60]!r}")
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6)
        else:
            stack.pop()
    return root


def numbers(field):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", field)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    weight = (point - low) / (high - low)
    return values[index - 1] + weight * (values[index] - values[index - 1])


def table_value(group, templates, first, second):
    """Value of a one- or two-axis table at the given points."""
    name, template, attributes, _ = group
    values = numbers(attributes["values"])
    axes = templates[template]
    variables = [axes.get("variable_1", ""), axes.get("variable_2", "")]
    index_1 = numbers(axes.get("index_1", "0"))
    index_2 = numbers(axes.get("index_2", "0")) if "index_2" in axes else [0.0]
    # Capacitance axes take the load, transition axes the slew
    points = [second if "capacitance" in variables[0] else first,
              second if "capacitance" in variables[1] else first]
    if "constrained_pin_transition" in variables[1]:
        points = [first, DATA_SLEW]
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    column = [interpolate(index_2, row, points[1]) for row in rows]
    return interpolate(index_1, column, points[0])


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = parse_groups(text)
    templates = {}
    cell = None
    for group in root[3]:
        if group[0] == "lu_table_template":
            templates[group[1]] = group[2]
        elif group[0] == "cell":
            cell = group
    if cell is None:
        raise ValueError(f"{path} holds no cell")
    # Bus members stand one level down
    members = []
    for group in cell[3]:
        if group[0] == "pin":
            members.append(group)
        elif group[0] == "bus":
            members += [pin for pin in group[3] if pin[0] == "pin"]
    pins = {}
    for pin in members:
        arcs = []
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            for table in timing[3]:
                arcs.append((timing[2].get("related_pin"), timing[2].get("timing_type"), table))
        pins[pin[1]] = (pin[2].get("direction"), arcs)
    return templates, pins


def worst(templates, pins, prefix, kind, tables, load):
    best = None
    for name, (_, arcs) in pins.items():
        if not name.startswith(prefix):
            continue
        for related, timing_type, table in arcs:
            if timing_type == kind and table[0] in tables:
                value = table_value(table, templates, CLOCK_SLEW, load)
                if best is None or value > best[0]:
                    best = (value, name, related)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libs", nargs="+", metavar="CORNER=LIB", help="for example slow=build/.../spume_msd_slow.lib")
    parser.add_argument("--config", default="signoff/spume_msd.toml",
                        help="sign-off configuration whose unread inputs and constant outputs need no arcs")
    parser.add_argument("--core-period", type=float, default=CORE_PERIOD, help="ns, of a speed grade")
    args = parser.parse_args()
    period = {"core_clk": args.core_period, "fabric_clk": 2 * args.core_period}

    # Reserved and constant bits have no arcs by design
    # The allowances may stand in a file that the configuration includes.
    exempt = set()
    files = [args.config]
    while files:
        with open(files.pop(), "rb") as handle:
            config = tomllib.load(handle)
        include = config.get("include", [])
        files.extend([include] if isinstance(include, str) else include)
        exempt |= {name for allow in config.get("allow", []) if allow["what"] in ("unread_input", "constant_output")
                   for name in allow["names"]}

    failures = 0
    print(f"{'interface':<14} {'corner':<6} {'insertion':>9} {'setup':>7} {'hold':>7} {'clk->out':>8} "
          f"{'setup need':>10} {'budget':>7} {'hold need':>9} {'budget':>7} {'out need':>8} {'budget':>7}  result")
    for item in args.libs:
        corner, _, path = item.partition("=")
        print(f"Reading {path} as the {corner} corner", file=sys.stderr)
        templates, pins = read_liberty(path)
        for label, prefix, clock, input_delay, output_delay, load in INTERFACES:
            insertion = worst(templates, pins, clock, "max_clock_tree_path", ("cell_rise", "cell_fall"), 0.0)
            setup = worst(templates, pins, prefix, "setup_rising", ("rise_constraint", "fall_constraint"), 0.0)
            hold = worst(templates, pins, prefix, "hold_rising", ("rise_constraint", "fall_constraint"), 0.0)
            output = worst(templates, pins, prefix, "rising_edge", ("cell_rise", "cell_fall"), load)
            # Every port of the interface must have its arcs
            bare = []
            for name, (direction, arcs) in pins.items():
                if not name.startswith(prefix) or name in exempt:
                    continue
                kinds = {timing_type for _, timing_type, _ in arcs}
                needed = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
                if not needed <= kinds:
                    bare.append(name)
            if bare:
                print(f"{label:<14} {corner:<6} ports without their arcs: {' '.join(sorted(bare))}")
                failures += 1
            if None in (insertion, setup, hold, output):
                print(f"{label:<14} {corner:<6} missing arcs in the Liberty")
                failures += 1
                continue
            # The budgets count from the mean clock arrival at the registers,
            # which lies one insertion delay after the clock pin
            input_need = setup[0] + insertion[0]
            input_budget = period[clock] - input_delay - SETUP_UNCERTAINTY
            output_need = output[0] - insertion[0]
            output_budget = period[clock] - output_delay - SETUP_UNCERTAINTY
            # The neighbours may change an input at the clock edge itself
            hold_need = hold[0] - insertion[0]
            hold_budget = -HOLD_UNCERTAINTY
            passed = input_need <= input_budget and output_need <= output_budget and hold_need <= hold_budget
            failures += not passed
            print(f"{label:<14} {corner:<6} {insertion[0]:9.3f} {setup[0]:7.3f} {hold[0]:7.3f} {output[0]:8.3f} "
                  f"{input_need:10.3f} {input_budget:7.3f} {hold_need:9.3f} {hold_budget:7.3f} "
                  f"{output_need:8.3f} {output_budget:7.3f}  {'PASS' if passed else 'FAIL'} "
                  f"(inputs {setup[1]}, {hold[1]}; output {output[1]})")
    print(f"port timing: {'FAIL' if failures else 'PASS'}, {failures} interface corners over budget or unread")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
