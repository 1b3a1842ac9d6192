#!/usr/bin/env python3
"""Spare cells of a layout by function and cluster"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

SPARE_NAME = re.compile(r"spare_(c[0-9]{3})_([A-Za-z0-9_]+)$")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
SIDEWAYS = {"E", "W", "FE", "FW"}
# Component options other than placement, with the number of values each takes
OPTION_VALUES = {"EEQMASTER": 1, "SOURCE": 1, "WEIGHT": 1, "REGION": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}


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
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {"class": "", "size": None}
            elif macro is None:
                continue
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


def function_of(master):
    name = master[len("sg13g2_"):] if master.startswith("sg13g2_") else master
    return re.sub(r"_[0-9]+$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, once per file")
    parser.add_argument("--mix", required=True, help="functions that every cluster holds, comma-separated")
    parser.add_argument("--max-distance", type=float, default=150.0, help="um, Manhattan")
    parser.add_argument("--report", help="file that receives the report")
    args = parser.parse_args()
    report = Report(args.report)
    mix = [function for function in args.mix.split(",") if function]
    if not mix:
        return report.close(False, "empty --mix")

    # Read cell sizes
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

    # Sort components and find each cell's centre
    unknown = Counter()
    unplaced = []
    fill = 0
    macros = 0
    design_names = []
    design_centres = []
    spares = defaultdict(list)
    misnamed = []
    for name, master, placement in components:
        cell = masters.get(master)
        if cell is None or cell["size"] is None:
            unknown[master] += 1
            continue
        if cell["class"].startswith("BLOCK"):
            macros += 1
            continue
        if FILL_MASTER.match(master):
            fill += 1
            continue
        if placement is None:
            unplaced.append(name)
            continue
        x, y, orientation = placement
        width, height = cell["size"]
        if orientation in SIDEWAYS:
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)
        plain = re.sub(r"\\(.)", r"\1", name)
        if plain.startswith("spare_"):
            match = SPARE_NAME.match(plain)
            if not match:
                misnamed.append(name)
                continue
            spares[match.group(1)].append((function_of(master), centre))
        else:
            design_names.append(name)
            design_centres.append(centre)
    spare_count = sum(len(cells) for cells in spares.values())
    report.say(f"{len(design_names)} design cells, {spare_count} spare cells, {fill} fill and decap cells, "
               f"{macros} block macros")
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

    # Count spares by function
    by_function = Counter(function for cells in spares.values() for function, _ in cells)
    report.say("")
    report.say(f"{'function':<14} {'spares':>7}")
    for function, count in sorted(by_function.items(), key=lambda item: (item[0] not in mix, item[0])):
        report.say(f"{function:<14} {count:>7}{'' if function in mix else '  (not in the mix)'}")
    report.say(f"{'total':<14} {spare_count:>7}")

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
    design_cells = len(design_names)
    standard_cells = design_cells + spare_count
    report.say("")
    report.say(f"{spare_count} spare cells in {len(names)} clusters, {100 * spare_count / standard_cells:.2f}% "
               f"of the {standard_cells} standard cells that are not fill")
    if lacking:
        failures.append(f"{len(lacking)} clusters lack a function of the mix ({' '.join(lacking[:8])})")

    # Find the design cell farthest from its nearest cluster
    if design_cells:
        cells = np.array(design_centres)
        clusters = np.array(places)
        nearest = np.empty(design_cells)
        which = np.empty(design_cells, dtype=int)
        for start in range(0, design_cells, 8192):
            block = cells[start:start + 8192]
            distance = (np.abs(block[:, 0:1] - clusters[None, :, 0]) + np.abs(block[:, 1:2] - clusters[None, :, 1]))
            which[start:start + len(block)] = distance.argmin(axis=1)
            nearest[start:start + len(block)] = distance.min(axis=1)
        worst = int(nearest.argmax())
        farthest = nearest[worst]
        over = int((nearest > args.max_distance).sum())
        cluster = names[which[worst]]
        report.say(f"farthest design cell {design_names[worst]} at ({cells[worst, 0]:.1f}, {cells[worst, 1]:.1f}) um, "
                   f"{farthest:.1f} um from {cluster} at ({places[which[worst]][0]:.1f}, {places[which[worst]][1]:.1f}) um")
        report.say(f"{over} design cells more than {args.max_distance:g} um from every cluster, "
                   f"median distance {np.median(nearest):.1f} um")
        if farthest > args.max_distance:
            failures.append(f"farthest design cell {farthest:.1f} um from a cluster, over {args.max_distance:g} um")
    else:
        failures.append("no design cells")
        farthest = 0.0

    if failures:
        return report.close(False, "; ".join(failures))
    return report.close(True, f"{spare_count} spare cells in {len(names)} clusters, every cluster holds the mix, "
                              f"farthest design cell {farthest:.1f} um from a cluster (limit {args.max_distance:g} um)")


if __name__ == "__main__":
    sys.exit(main())
