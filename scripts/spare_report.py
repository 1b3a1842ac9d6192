#!/usr/bin/env python3
"""Spare cells of a layout: use, clusters and reach by function"""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

SPARE_NAME = re.compile(r"spare_(c[0-9]{3})_([A-Za-z0-9_]+)$")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_")
TIE_FUNCTIONS = {"tiehi", "tielo"}
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
SIDEWAYS = {"E", "W", "FE", "FW"}
# Component options other than placement, with the number of values each takes
OPTION_VALUES = {"EEQMASTER": 1, "SOURCE": 1, "WEIGHT": 1, "REGION": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}
BASELINE_COLUMNS = ["function", "reach_um", "cell", "x_um", "y_um", "nearest_spare"]
# Reaches are written to the nanometre, so a difference below half of one is rounding
ROUNDING = 0.0005


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def close(self, passed, reason):
        self.say(f"spare_report: {'PASS' if passed else 'FAIL'}, {reason}")
        if self.path:
            os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")
        return 0 if passed else 1


def read_lef(path, masters):
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                pin = None
                masters[macro] = {"class": "", "size": None, "inputs": set(), "outputs": set()}
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None:
                if words[0] == "DIRECTION" and len(words) > 1:
                    pin["direction"] = words[1].rstrip(";")
                elif words[0] == "USE" and len(words) > 1:
                    pin["use"] = words[1].rstrip(";")
                elif words[0] == "END" and words[1:] == [pin["name"]]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] == "INPUT":
                            masters[macro]["inputs"].add(pin["name"])
                        elif pin["direction"] in ("OUTPUT", "INOUT"):
                            masters[macro]["outputs"].add(pin["name"])
                    pin = None
            elif words[0] == "CLASS" and not masters[macro]["class"]:
                masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                masters[macro]["size"] = (float(words[1]), float(words[3].rstrip(";")))
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None


def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("no '- name master'")
    name, master = tokens[1], tokens[2]
    placement = None
    index = 3
    try:
        while index < len(tokens):
            if tokens[index] != "+":
                raise ValueError(f"'{tokens[index]}' where '+' was expected")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] not in ORIENTATIONS:
                    raise ValueError(f"placement '{' '.join(tokens[index:index + 5])}'")
                placement = (int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4])
                index += 5
            elif keyword == "UNPLACED":
                placement = None
            elif keyword in OPTION_VALUES:
                index += OPTION_VALUES[keyword]
            elif keyword == "HALO":
                index += 5 if tokens[index] == "SOFT" else 4
            elif keyword == "PROPERTY":
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise ValueError(f"unknown option '+ {keyword}'")
    except IndexError:
        raise ValueError("statement ends early") from None
    if index != len(tokens):
        raise ValueError("statement ends early")
    return name, master, placement


def read_components(path):
    units = None
    declared = None
    components = []
    problems = []
    statement = []
    start_line = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = int(words[3])
                elif words and words[0] == "COMPONENTS":
                    if len(words) < 3 or not words[1].isdigit() or words[2] != ";":
                        problems.append(f"line {number}: '{line.strip()}'")
                        declared = -1
                    else:
                        declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    problems.append(f"line {start_line}: statement without ';'")
                return units, declared, components, problems
            for word in words:
                if not statement:
                    start_line = number
                if word == ";":
                    try:
                        components.append(parse_component(statement))
                    except ValueError as error:
                        problems.append(f"line {start_line}: {error}: {' '.join(statement)[:120]}")
                    statement = []
                else:
                    statement.append(word)
    if declared is not None:
        problems.append("no END COMPONENTS")
    return units, declared, components, problems


def parse_connections(tokens):
    connections = []
    index = 0
    while index < len(tokens):
        group = tokens[index:index + 4]
        if len(group) < 4 or group[0] != "(" or group[3] != ")":
            raise ValueError(f"connection '{' '.join(group)}'")
        connections.append((group[1], group[2]))
        index += 4
    return connections


def read_connections(path):
    """Port directions from PINS and each net's pins from NETS"""
    ports = {}
    nets = []
    problems = []
    declared = {}
    section = None
    statement = []
    header = True
    start_line = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if words and words[0] in ("PINS", "NETS") and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1]) if words[1].isdigit() else -1
                    statement = []
                continue
            if section == "PINS":
                words = line.split()
                if words[:2] == ["END", "PINS"]:
                    section = None
                    continue
                for word in words:
                    if not statement:
                        start_line = number
                    if word != ";":
                        statement.append(word)
                        continue
                    if len(statement) < 2 or statement[0] != "-":
                        problems.append(f"line {start_line}: pin statement '{' '.join(statement)[:80]}'")
                    else:
                        direction = "INPUT"
                        if "DIRECTION" in statement:
                            position = statement.index("DIRECTION") + 1
                            direction = statement[position] if position < len(statement) else ""
                        ports[statement[1]] = direction
                    statement = []
                continue

            # Read each net's pins and skip its wiring up to the closing ';'
            if header:
                words = line.split()
                if words[:2] == ["END", "NETS"]:
                    if statement:
                        problems.append(f"line {start_line}: net statement without ';'")
                    return ports, nets, declared, problems
                if not statement:
                    if not words:
                        continue
                    if words[0] != "-" or len(words) < 2:
                        problems.append(f"line {number}: '{line.strip()[:80]}' where a net was expected")
                        continue
                    start_line = number
                for word in words:
                    if word in ("+", ";"):
                        try:
                            nets.append((statement[1], parse_connections(statement[2:])))
                        except ValueError as error:
                            problems.append(f"line {start_line}: net {statement[1]}: {error}")
                        statement = []
                        header = word == ";" or line.rstrip().endswith(";")
                        break
                    statement.append(word)
            elif line.rstrip().endswith(";"):
                header = True
    if section == "NETS":
        problems.append("no END NETS")
    return ports, nets, declared, problems


def function_of(master):
    name = master[len("sg13g2_"):] if master.startswith("sg13g2_") else master
    return re.sub(r"_[0-9]+$", "", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def nearest(points, targets):
    """Manhattan distance from each point to its nearest target, and that target's index"""
    distance = np.empty(len(points))
    which = np.empty(len(points), dtype=int)
    for start in range(0, len(points), 8192):
        block = points[start:start + 8192]
        span = np.abs(block[:, 0:1] - targets[None, :, 0]) + np.abs(block[:, 1:2] - targets[None, :, 1])
        which[start:start + len(block)] = span.argmin(axis=1)
        distance[start:start + len(block)] = span.min(axis=1)
    return distance, which


def read_baseline(path, mix):
    """Reach by function from a file that --baseline-out wrote, and the problems found in it"""
    figures = {}
    problems = []
    if not os.path.isfile(path):
        return figures, [f"no baseline file {path}"]
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        return figures, [f"baseline {path} unreadable: {error}"]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if len(fields) != len(BASELINE_COLUMNS):
                raise ValueError(f"{len(fields)} fields, {len(BASELINE_COLUMNS)} expected")
            reach = float(fields[1])
            if not np.isfinite(reach) or reach < 0:
                raise ValueError(f"reach '{fields[1]}'")
            float(fields[3])
            float(fields[4])
        except ValueError as error:
            problems.append(f"{path} line {number} not parsed ({error}): '{line[:80]}'")
            continue
        function = fields[0]
        if function in figures:
            problems.append(f"{path} line {number}: {function} given twice")
        elif function not in mix:
            problems.append(f"{path} line {number}: {function} is not a function of the mix")
        else:
            figures[function] = reach
    for function in mix:
        if function not in figures:
            problems.append(f"{path} gives no reach for {function}")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, once per file")
    parser.add_argument("--mix", required=True, help="functions that every cluster holds, comma-separated")
    parser.add_argument("--max-distance", type=float, default=150.0, help="um, Manhattan")
    parser.add_argument("--report", help="file that receives the report")
    parser.add_argument("--baseline", help="reach by function of an earlier release, as --baseline-out writes it")
    parser.add_argument("--baseline-out", help="file that receives this layout's reach by function")
    parser.add_argument("--baseline-command", default="scripts/spare_report.py --baseline-out",
                        help="command named in the first line of the --baseline-out file")
    parser.add_argument("--mark-used-near", metavar="PATTERN",
                        help="treat the spares of --function within --radius of a cell matching PATTERN as used")
    parser.add_argument("--function", help="function of the mix for --mark-used-near")
    parser.add_argument("--radius", type=float, help="um, Manhattan, centre to centre, for --mark-used-near")
    parser.add_argument("--mark-used", metavar="FILE", help="spare names to treat as used, one a line")
    args = parser.parse_args()
    report = Report(args.report)
    mix = [function for function in args.mix.split(",") if function]
    if not mix:
        return report.close(False, "empty --mix")
    if args.mark_used_near is not None:
        if args.function not in mix:
            return report.close(False, f"--mark-used-near needs --function, one of {','.join(mix)}")
        if args.radius is None or args.radius <= 0:
            return report.close(False, "--mark-used-near needs a positive --radius")

    # Read cell sizes and pins
    masters = {}
    for path in args.lef:
        if not os.path.isfile(path):
            return report.close(False, f"no LEF file {path}")
        before = len(masters)
        read_lef(path, masters)
        count = len(masters) - before
        report.say(f"read {path}: {count} macro{'' if count == 1 else 's'}")

    # Read components
    if not os.path.isfile(args.def_path):
        return report.close(False, f"no DEF file {args.def_path}")
    units, declared, components, problems = read_components(args.def_path)
    report.say(f"read {args.def_path}: {len(components)} components, {declared} declared, "
               f"{units} database units per um")
    if declared is None:
        return report.close(False, "no COMPONENTS section in the DEF")
    if units is None:
        return report.close(False, "no UNITS DISTANCE MICRONS in the DEF")
    for problem in problems[:10]:
        report.say(f"  unparsed: {problem}")
    if problems:
        return report.close(False, f"{len(problems)} component statements not parsed")
    if declared != len(components):
        return report.close(False, f"{len(components)} components read, {declared} declared")

    # Read ports and nets
    ports, nets, net_declared, problems = read_connections(args.def_path)
    report.say(f"read {args.def_path}: {len(ports)} pins, {net_declared.get('PINS')} declared; "
               f"{len(nets)} nets, {net_declared.get('NETS')} declared")
    for problem in problems[:10]:
        report.say(f"  unparsed: {problem}")
    if problems:
        return report.close(False, f"{len(problems)} pin or net statements not parsed")
    if "NETS" not in net_declared:
        return report.close(False, "no NETS section in the DEF")
    if net_declared["NETS"] != len(nets) or net_declared.get("PINS", 0) != len(ports):
        return report.close(False, "pins or nets read differ from the count declared")

    # Sort components and find each cell's centre
    unknown = Counter()
    unplaced = []
    skipped = Counter()
    master_of = {}
    all_names = []
    all_centres = []
    logic_names = []
    logic_centres = []
    spares = defaultdict(list)
    spare_cells = {}
    misnamed = []
    for name, master, placement in components:
        cell = masters.get(master)
        master_of[name] = master
        if cell is None or cell["size"] is None:
            unknown[master] += 1
            continue
        if cell["class"].startswith("BLOCK"):
            skipped["block macros"] += 1
            continue
        if FILL_MASTER.match(master):
            skipped["fill and decap"] += 1
            continue
        if placement is None:
            unplaced.append(name)
            continue
        x, y, orientation = placement
        width, height = cell["size"]
        if orientation in SIDEWAYS:
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)
        plain = unescape(name)
        function = function_of(master)
        if plain.startswith("spare_"):
            match = SPARE_NAME.match(plain)
            if not match:
                misnamed.append(name)
                continue
            spares[match.group(1)].append((function, centre))
            spare_cells[name] = {"function": function, "cluster": match.group(1), "centre": centre,
                                 "master": master, "used": []}
            continue
        all_names.append(plain)
        all_centres.append(centre)
        if cell["class"] != "CORE":
            skipped[f"{master} ({cell['class']})"] += 1
            continue
        if function in TIE_FUNCTIONS:
            skipped["tie cells outside the spares"] += 1
            continue
        logic_names.append(plain)
        logic_centres.append(centre)
    spare_count = len(spare_cells)
    report.say(f"{len(logic_names)} logic cells, {spare_count} spare cells, "
               + ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())))
    report.say("Logic cells are the placed cells of LEF class CORE that are not spare_*, fill, decap "
               "or tie cells (tiehi, tielo), so antenna diodes, taps and macros are left out.")
    failures = []
    if unknown:
        report.say(f"  masters without a LEF size: {', '.join(f'{master} ({count})' for master, count in unknown.most_common(8))}")
        failures.append(f"{sum(unknown.values())} components of a master without a LEF size")
    if unplaced:
        report.say(f"  unplaced: {' '.join(unplaced[:8])}")
        failures.append(f"{len(unplaced)} cells unplaced")
    if misnamed:
        report.say(f"  spare names not of the form spare_cNNN_<role>: {' '.join(misnamed[:8])}")
        failures.append(f"{len(misnamed)} spare cells with a malformed name")
    if not spare_count:
        failures.insert(0, "no spare cells")
        return report.close(False, "; ".join(failures))
    if not logic_names:
        return report.close(False, "no logic cells")

    # Find each net's drivers and each spare's nets
    def drives(instance, pin):
        if instance == "PIN":
            return ports.get(pin, "INPUT") in ("INPUT", "INOUT")
        master = masters.get(master_of.get(instance, ""))
        return master is not None and pin in master["outputs"]

    def is_tie(instance):
        return instance != "PIN" and function_of(master_of.get(instance, "")) in TIE_FUNCTIONS

    spare_pins = defaultdict(dict)
    net_pins = {}
    for net, connections in nets:
        for instance, pin in connections:
            if instance in spare_cells:
                spare_pins[instance][pin] = net
                net_pins[net] = connections
    stray = sorted({instance for connections in net_pins.values() for instance, _ in connections
                    if instance != "PIN" and instance not in master_of})
    if stray:
        failures.append(f"nets name {len(stray)} instances that are not components ({' '.join(stray[:4])})")

    # Decide which spares are in use
    report.say("")
    report.say("A spare logic cell is in use when its output is on a net with another pin, or an input is on a net")
    report.say("that is not driven by a tie cell alone. A spare tie cell is in use when its net reaches a pin")
    report.say("that is not an input of a spare cell.")
    open_inputs = []
    for name, spare in spare_cells.items():
        master = masters[spare["master"]]
        pins = spare_pins.get(name, {})
        if spare["function"] in TIE_FUNCTIONS:
            for pin in sorted(master["outputs"] & pins.keys()):
                loads = [f"{instance} {load}" for instance, load in net_pins[pins[pin]]
                         if instance not in spare_cells or load not in masters[spare_cells[instance]["master"]]["inputs"]]
                loads = [load for load in loads if load != f"{name} {pin}"]
                if loads:
                    spare["used"].append(f"{pins[pin]} reaches {loads[0]}")
            continue
        for pin in sorted(master["outputs"] & pins.keys()):
            if len(net_pins[pins[pin]]) > 1:
                spare["used"].append(f"{pin} drives {pins[pin]}")
        for pin in sorted(master["inputs"]):
            if pin not in pins:
                open_inputs.append(f"{name} {pin}")
                continue
            drivers = [(instance, load) for instance, load in net_pins[pins[pin]] if drives(instance, load)]
            if not drivers or not all(is_tie(instance) for instance, _ in drivers):
                source = " ".join(drivers[0]) if drivers else "no driver"
                spare["used"].append(f"{pin} on {pins[pin]} from {source}")
    if open_inputs:
        report.say(f"  spare inputs on no net: {', '.join(open_inputs[:8])}")
        failures.append(f"{len(open_inputs)} spare inputs on no net")

    # Mark spares as used for a trial of the reach
    if args.mark_used:
        if not os.path.isfile(args.mark_used):
            return report.close(False, f"no file {args.mark_used}")
        marked = 0
        with open(args.mark_used) as handle:
            for number, line in enumerate(handle, 1):
                name = line.split("#")[0].strip()
                if not name:
                    continue
                if name not in spare_cells:
                    return report.close(False, f"{args.mark_used} line {number}: '{name}' is not a spare cell")
                spare_cells[name]["used"].append(f"marked in {args.mark_used}")
                marked += 1
        report.say(f"{marked} spares marked as used from {args.mark_used}")
    if args.mark_used_near is not None:
        pattern = args.mark_used_near
        matching = [index for index, name in enumerate(all_names) if fnmatch.fnmatchcase(name, pattern)]
        if not matching:
            return report.close(False, f"no cell matches --mark-used-near {pattern}")
        candidates = [name for name, spare in spare_cells.items() if spare["function"] == args.function]
        distance, _ = nearest(np.array([spare_cells[name]["centre"] for name in candidates]),
                              np.array([all_centres[index] for index in matching]))
        marked = [name for name, span in zip(candidates, distance) if span <= args.radius]
        for name in marked:
            spare_cells[name]["used"].append(f"marked, within {args.radius:g} um of {pattern}")
        report.say(f"{len(marked)} {args.function} spares within {args.radius:g} um of the {len(matching)} cells "
                   f"matching {pattern} marked as used")
        if not marked:
            return report.close(False, f"--mark-used-near {pattern} marks no {args.function} spare")

    # Count spares by function and use
    by_function = Counter(spare["function"] for spare in spare_cells.values())
    used_by_function = Counter(spare["function"] for spare in spare_cells.values() if spare["used"])
    report.say("")
    report.say(f"{'function':<14} {'spares':>7} {'used':>6} {'unused':>7}")
    for function, count in sorted(by_function.items(), key=lambda item: (item[0] not in mix, item[0])):
        used = used_by_function[function]
        report.say(f"{function:<14} {count:>7} {used:>6} {count - used:>7}"
                   f"{'' if function in mix else '  (not in the mix)'}")
    used_total = sum(used_by_function.values())
    report.say(f"{'total':<14} {spare_count:>7} {used_total:>6} {spare_count - used_total:>7}")

    # List the spares in use
    report.say("")
    if used_total:
        report.say(f"{'spare in use':<26} {'function':<10} reason")
        for name in sorted(name for name, spare in spare_cells.items() if spare["used"]):
            spare = spare_cells[name]
            report.say(f"{unescape(name):<26} {spare['function']:<10} {'; '.join(spare['used'])}")
    else:
        report.say("No spare is in use.")

    # Place the clusters and check each one's mix
    report.say("")
    report.say("A cluster's place is the centre of the bounding box of its cells' centres.")
    report.say(f"{'cluster':<8} {'x um':>8} {'y um':>8} {'cells':>6}  {'mix':<7}  missing")
    names = sorted(spares)
    places = []
    lacking = []
    for cluster in names:
        cells = spares[cluster]
        xs = [centre[0] for _, centre in cells]
        ys = [centre[1] for _, centre in cells]
        place = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        places.append(place)
        present = {function for function, _ in cells}
        missing = [function for function in mix if function not in present]
        if missing:
            lacking.append(cluster)
        report.say(f"{cluster:<8} {place[0]:8.1f} {place[1]:8.1f} {len(cells):>6}  "
                   f"{f'{len(mix) - len(missing)} of {len(mix)}':<7}  {' '.join(missing) if missing else '-'}")
    standard_cells = len(all_names) + spare_count
    report.say("")
    report.say(f"{spare_count} spare cells in {len(names)} clusters, {100 * spare_count / standard_cells:.2f}% "
               f"of the {standard_cells} standard cells that are not fill")
    if lacking:
        failures.append(f"{len(lacking)} clusters lack a function of the mix ({' '.join(lacking[:8])})")

    # Find the logic cell farthest from an unused spare of each function
    cells = np.array(logic_centres)
    reach = {}
    report.say("")
    report.say("Reach of a function: the largest Manhattan distance, centre to centre, from a logic cell "
               "to the nearest unused spare of that function.")
    report.say(f"{'function':<10} {'unused':>6} {'reach um':>9} {'over':>6}  {'farthest logic cell':<52} "
               f"{'x um':>8} {'y um':>8}  nearest unused spare")
    for function in mix:
        unused = sorted(name for name, spare in spare_cells.items()
                        if spare["function"] == function and not spare["used"])
        if not unused:
            report.say(f"{function:<10} {0:>6} {'-':>9} {len(cells):>6}  no unused spare")
            failures.append(f"no unused {function} spare")
            continue
        distance, which = nearest(cells, np.array([spare_cells[name]["centre"] for name in unused]))
        worst = int(distance.argmax())
        over = int((distance > args.max_distance).sum())
        reach[function] = {"reach": round(float(distance[worst]), 3), "cell": logic_names[worst],
                           "x": cells[worst, 0], "y": cells[worst, 1], "spare": unescape(unused[which[worst]])}
        figure = reach[function]
        report.say(f"{function:<10} {len(unused):>6} {figure['reach']:9.1f} {over:>6}  {figure['cell']:<52} "
                   f"{figure['x']:8.1f} {figure['y']:8.1f}  {figure['spare']}")
    report.say(f"'over' counts the logic cells more than {args.max_distance:g} um from every unused spare of the function.")

    # Keep the reach to a cluster centre as a second figure, over every cell that is not a spare, fill or macro
    others = np.array(all_centres)
    distance, which = nearest(others, np.array(places))
    worst = int(distance.argmax())
    centre_reach = float(distance[worst])
    report.say("")
    report.say(f"farthest cell from a cluster centre (ties and diodes included): {all_names[worst]} at "
               f"({others[worst, 0]:.1f}, {others[worst, 1]:.1f}) um, {centre_reach:.1f} um from {names[which[worst]]} "
               f"at ({places[which[worst]][0]:.1f}, {places[which[worst]][1]:.1f}) um; "
               f"{int((distance > args.max_distance).sum())} cells over {args.max_distance:g} um")
    if centre_reach > args.max_distance:
        failures.append(f"farthest cell {centre_reach:.1f} um from a cluster centre, over {args.max_distance:g} um")

    # Write this layout's reach as a baseline
    if args.baseline_out:
        if len(reach) != len(mix):
            failures.append(f"no baseline written to {args.baseline_out}, a function has no unused spare")
        else:
            os.makedirs(os.path.dirname(os.path.abspath(args.baseline_out)), exist_ok=True)
            with open(args.baseline_out, "w") as handle:
                handle.write(f"# Generated by {args.baseline_command} from {args.def_path}; do not edit\n")
                handle.write("# " + "\t".join(BASELINE_COLUMNS) + "\n")
                for function in mix:
                    figure = reach[function]
                    handle.write(f"{function}\t{figure['reach']:.3f}\t{figure['cell']}\t{figure['x']:.3f}\t"
                                 f"{figure['y']:.3f}\t{figure['spare']}\n")
            report.say(f"wrote the reach by function to {args.baseline_out}")

    # Judge each function's reach, against the baseline when one is given
    report.say("")
    weaknesses = []
    if args.baseline:
        baseline, problems = read_baseline(args.baseline, mix)
        for problem in problems:
            report.say(f"  baseline: {problem}")
        failures.extend(problems)
        report.say(f"{'function':<10} {'reach um':>9} {'baseline um':>12}  verdict")
        for function in mix:
            if function not in reach or function not in baseline:
                continue
            now, before = reach[function]["reach"], baseline[function]
            if now <= args.max_distance:
                verdict = "within the limit"
            elif now > before + ROUNDING:
                verdict = f"FAIL, over {args.max_distance:g} um and worse than the baseline"
                failures.append(f"{function} reach {now:.1f} um, baseline {before:.1f} um")
            else:
                verdict = f"weakness of the baseline plan, over {args.max_distance:g} um and no worse"
                weaknesses.append(function)
            report.say(f"{function:<10} {now:9.1f} {before:12.1f}  {verdict}")
    else:
        # A run that records a baseline lists the functions over the limit instead of failing on them
        for function, figure in reach.items():
            if figure["reach"] <= args.max_distance:
                continue
            if args.baseline_out:
                report.say(f"{function} reach {figure['reach']:.1f} um, over {args.max_distance:g} um, "
                           f"recorded as a weakness of this plan")
                weaknesses.append(function)
            else:
                failures.append(f"{function} reach {figure['reach']:.1f} um, over {args.max_distance:g} um")

    if failures:
        return report.close(False, "; ".join(failures))
    summary = f"{spare_count} spare cells in {len(names)} clusters, {used_total} in use, every cluster holds the mix"
    if args.baseline:
        summary += f", no function's reach over {args.max_distance:g} um and worse than the baseline"
    elif not weaknesses:
        summary += f", reach of every function within {args.max_distance:g} um"
    if args.baseline_out:
        summary += f", reach written to {args.baseline_out}"
    if weaknesses:
        where = "on the baseline already" if args.baseline else "in the baseline written"
        summary += f"; over {args.max_distance:g} um {where}: {' '.join(weaknesses)}"
    return report.close(True, summary)


if __name__ == "__main__":
    sys.exit(main())
