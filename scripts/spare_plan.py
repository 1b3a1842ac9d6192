#!/usr/bin/env python3
"""Plan the spare-cell clusters in the free sites of a routed layout"""

import argparse
import os
import re
import sys

# numpy picks each sort kernel by the processor, and its x86-64-v3 (AVX2) and AVX-512 kernels
# put rows at equal distance from a cluster centre in different orders, which moves spare cells
# between rows. The plan is made with the x86-64-v3 kernels, the level that synthesis and the
# router need anyway, so that every build machine gives the same plan; the release layouts were
# planned with them.
NUMPY_KERNELS = "X86_V3"
NUMPY_KERNELS_OFF = ("X86_V4", "AVX512_ICL", "AVX512_SPR")
os.environ.pop("NPY_DISABLE_CPU_FEATURES", None)
os.environ["NPY_ENABLE_CPU_FEATURES"] = NUMPY_KERNELS

import numpy as np  # noqa: E402 (after the kernel level is set)


def fail(message):
    sys.exit(f"spare_plan: FAIL, {message}")


def check_kernels(features):
    """Stop unless numpy runs its x86-64-v3 kernels and none above; features: name to enabled"""
    if not features.get(NUMPY_KERNELS):
        fail(f"numpy {np.__version__} does not run its {NUMPY_KERNELS} kernels on this machine")
    above = [name for name in NUMPY_KERNELS_OFF if features.get(name)]
    if above:
        fail(f"numpy {np.__version__} runs kernels above {NUMPY_KERNELS}: {' '.join(above)}")


def numpy_features():
    try:
        from numpy._core._multiarray_umath import __cpu_features__
    except ImportError:
        fail(f"numpy {np.__version__} does not tell which kernels it runs")
    return __cpu_features__


def read_lef(paths):
    sizes = {}
    inputs = {}
    for path in paths:
        macro = None
        pin = None
        direction = None
        use = "SIGNAL"
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    inputs[macro] = []
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if direction == "INPUT" and use in ("SIGNAL", "CLOCK"):
                        inputs[macro].append(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, inputs


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        site, x, y, orient, count, step = match.groups()
        rows.append((int(x), int(y), orient, int(count), int(step)))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section or not rows:
        fail(f"{path} has no COMPONENTS or ROW section")
    components = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            fail(f"unparsed component: {entry[:100]}")
        name, master, status, x, y, orient = match.groups()
        components.append((name, master, int(x), int(y), orient, status))
    if len(components) != int(section.group(1)):
        fail(f"{len(components)} components read, the section says {section.group(1)}")
    blockages = []
    section = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(2).split(";"):
            if "PLACEMENT" not in entry:
                continue
            match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not match:
                fail(f"unparsed blockage: {' '.join(entry.split())}")
            blockages.append(tuple(int(value) for value in match.groups()))
    # Metal1 wires and Via1 landings of the signal routes, which a cell placed under them would block
    wires = []
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if section:
        point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
        for match in re.finditer(r"(?:ROUTED|NEW) (Metal1|Metal2)(?: \d+)? " + point + r"(?: " + point + r")?(?: (Via1\S*))?",
                                 section.group(1)):
            layer, x0, y0, x1, y1, via = match.groups()
            x0, y0 = int(x0), int(y0)
            if layer == "Metal1" and x1 is not None:
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                wires.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif layer == "Metal1" or via:
                wires.append((x0, y0, x0, y0))
    return dbu, rows, components, blockages, wires


def main():
    check_kernels(numpy_features())
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout to add spares to")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mix", required=True, help="master:count,... of one cluster")
    parser.add_argument("--tie", required=True, help="tie cell master and pin, as MASTER:PIN")
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--pitch", type=float, required=True, help="row pitch of the staggered grid, um")
    parser.add_argument("--max-distance", type=float, required=True, help="Manhattan reach of a cluster, um")
    parser.add_argument("--reach", type=float, default=60.0, help="farthest site from its centre that a cluster takes, um")
    parser.add_argument("--edge", type=float, default=40.0, help="least distance of a centre from the east and west core edges, um")
    parser.add_argument("--max-added", type=int, default=10, help="clusters that may be added off the grid")
    parser.add_argument("--double", default="", help="units whose clusters hold the mix twice")
    parser.add_argument("--double-share", type=float, default=0.1)
    parser.add_argument("--over-placed", action="store_true",
                        help="take sites that movable cells hold, for a placement that legalizes round the spares")
    parser.add_argument("--by-function", action="store_true",
                        help="add clusters until every cell lies within --max-distance of a spare of each function, "
                             "not only of a cluster centre")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, inputs = read_lef(args.lef)
    dbu, rows, components, blockages, wires = read_def(args.def_path)
    mix = []
    for item in args.mix.split(","):
        master, count = item.split(":")
        if master not in sizes:
            fail(f"{master} is not in the LEF")
        mix.append((master, int(count)))
    tie_master, tie_pin = args.tie.split(":")
    print(f"spare_plan: {len(components)} components, {len(rows)} rows, {dbu} units a micron", flush=True)

    # Mark the sites that cells of the layout hold; fill is taken out by the stage
    rows.sort(key=lambda row: row[1])
    row_y = np.array([row[1] for row in rows])
    row_height = round(sizes[tie_master][1] * dbu)
    used = [np.zeros(row[3], dtype=bool) for row in rows]
    cells = []
    unit_points = {}
    for name, master, x, y, orient, status in components:
        if master not in sizes:
            fail(f"{master} of {name} is not in the LEF")
        if master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        movable = args.over_placed and status == "PLACED" and not master.startswith("RM_")
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x1 = x + round(width * dbu)
        y1 = y + round(height * dbu)
        for index in np.nonzero((row_y < y1) & (row_y + row_height > y))[0]:
            row_x, _, _, count, step = rows[index]
            first = max(0, (x - row_x) // step)
            last = min(count, -(-(x1 - row_x) // step))
            if last > first and not movable:
                used[index][first:last] = True
        if master.startswith("RM_"):
            continue
        cells.append(((x + x1) / 2 / dbu, (y + y1) / 2 / dbu))
        unit = name.split(".")[0].lstrip("\\")
        if "." in name:
            unit_points.setdefault(unit, []).append(((x + x1) / 2 / dbu, (y + y1) / 2 / dbu))
    cells = np.array(cells)

    # Keep out of placement blockages, partial ones too, where the placer's check takes no fixed cell
    for x, y, x1, y1 in blockages:
        for index in np.nonzero((row_y < y1) & (row_y + row_height > y))[0]:
            row_x, _, _, count, step = rows[index]
            first = max(0, (x - row_x) // step)
            last = min(count, -(-(x1 - row_x) // step))
            if last > first:
                used[index][first:last] = True
    print(f"spare_plan: {len(cells)} standard cells of the layout", flush=True)

    # Mark the free sites that signal wiring on Metal1 crosses
    # A spare placed there would make the router move those wires, and every net moved counts
    # as rerouted, so such sites are taken only where a cluster finds no other.
    wired = [np.zeros(row[3], dtype=bool) for row in rows]
    for x, y, x1, y1 in wires:
        for index in np.nonzero((row_y <= y1) & (row_y + row_height >= y))[0]:
            row_x, _, _, count, step = rows[index]
            first = max(0, (x - row_x) // step - 1)
            last = min(count, (x1 - row_x) // step + 2)
            if last > first:
                wired[index][first:last] = True
    print(f"spare_plan: {len(wires)} Metal1 wires and Via1 landings of signal nets, "
          f"{sum(int((w & ~u).sum()) for w, u in zip(wired, used))} free sites under them", flush=True)

    # Lay a staggered grid over the rows: rows of centres one pitch apart, centres two pitches
    # apart in a row, shifted by a pitch on every other row, so that the diamonds of Manhattan
    # radius one pitch tile the plane
    pitch = args.pitch
    left = min(row[0] for row in rows) / dbu
    right = max(row[0] + row[3] * row[4] for row in rows) / dbu
    bottom = rows[0][1] / dbu
    top = (rows[-1][1] + row_height) / dbu
    centres = []
    for j in range(int(np.ceil((top - bottom) / pitch)) + 1):
        y = min(bottom + j * pitch, top)
        x = left + (j % 2) * pitch
        while x < right + pitch:
            centres.append((min(max(x, left + args.edge), right - args.edge), y))
            x += 2 * pitch
    print(f"spare_plan: staggered grid of {len(centres)} centres at a pitch of {pitch:g} um", flush=True)

    # Find free sites nearest a point for a cell of a given width
    def take(cx, cy, width_sites):
        spot = search(cx, cy, width_sites, True)
        if spot is None:
            spot = search(cx, cy, width_sites, False)
        if spot is None:
            fail(f"no free sites near ({cx:.1f}, {cy:.1f})")
        _, index, pick = spot
        used[index][pick:pick + width_sites] = True
        row_x, ry, orient, _, step = rows[index]
        return row_x + pick * step, ry, orient

    def search(cx, cy, width_sites, avoid_wires):
        best = None
        order = np.argsort(np.abs(row_y / dbu + row_height / dbu / 2 - cy))
        for index in order[:120]:
            row_x, ry, _, count, step = rows[index]
            dy = abs(ry / dbu + row_height / dbu / 2 - cy)
            if best and dy >= best[0]:
                break
            free = ~used[index] & ~wired[index] if avoid_wires else ~used[index]
            target = int(round((cx * dbu - row_x) / step - width_sites / 2))
            reach = int(300 * dbu / step)
            low = max(0, target - reach)
            high = min(count - width_sites, target + reach)
            if high < low:
                continue
            window = np.convolve(free[low:high + width_sites].astype(int), np.ones(width_sites, dtype=int), "valid")
            starts = np.nonzero(window == width_sites)[0] + low
            if len(starts) == 0:
                continue
            pick = starts[np.argmin(np.abs(starts - target))]
            dx = abs(row_x / dbu + (pick + width_sites / 2) * step / dbu - cx)
            if best is None or dx + dy < best[0]:
                best = (dx + dy, index, pick)
        if best is None or (avoid_wires and best[0] > args.reach):
            return None
        return best

    # Place the clusters, then add one at the farthest cell until every cell is in reach
    doubled_units = [unit for unit in args.double.split(",") if unit]
    plan = []

    def place_cluster(cx, cy, copies):
        number = len(plan)
        members = []
        for master, count in sorted(mix, key=lambda item: -sizes[item[0]][0]):
            width_sites = round(sizes[master][0] * dbu / rows[0][4])
            for copy in range(count * copies):
                x, y, orient = take(cx, cy, width_sites)
                role = master.removeprefix("sg13g2_").rsplit("_", 1)[0]
                index = sum(1 for member in members if member[1] == master)
                members.append([f"spare_c{number:03d}_{role}_{index}", master, x, y, orient])
        pins = [(member[0], pin) for member in members for pin in inputs[member[1]]]
        ties = []
        width_sites = round(sizes[tie_master][0] * dbu / rows[0][4])
        for start in range(0, len(pins), args.tie_fanout):
            x, y, orient = take(cx, cy, width_sites)
            name = f"spare_c{number:03d}_tie_{len(ties)}"
            members.append([name, tie_master, x, y, orient])
            ties.append((name, pins[start:start + args.tie_fanout]))
        points = np.array([[member[2] / dbu, member[3] / dbu] for member in members])
        centre = (points.min(axis=0) + points.max(axis=0)) / 2
        plan.append({"centre": centre, "target": (cx, cy), "members": members, "ties": ties, "copies": copies})

    # Double the clusters that hold a share of a named unit's registers
    targets = np.array(centres)
    copies = np.ones(len(targets), dtype=int)
    for unit in doubled_units:
        if unit not in unit_points:
            fail(f"no registers of {unit}")
        points = np.array(unit_points[unit])
        nearest = np.argmin(np.abs(points[:, None, 0] - targets[None, :, 0])
                            + np.abs(points[:, None, 1] - targets[None, :, 1]), axis=1)
        counts = np.bincount(nearest, minlength=len(targets))
        copies[counts >= args.double_share * len(points)] = 2
    for (cx, cy), count in zip(centres, copies):
        place_cluster(cx, cy, count)
    def nearest(positions):
        return np.min(np.abs(cells[:, None, 0] - positions[None, :, 0])
                      + np.abs(cells[:, None, 1] - positions[None, :, 1]), axis=1)

    def reach():
        if not args.by_function:
            return nearest(np.array([cluster["centre"] for cluster in plan]))
        # The farthest of each cell's distances to the nearest spare of every function, centre to centre
        worst = np.zeros(len(cells))
        for master in [master for master, _ in mix] + [tie_master]:
            width, height = sizes[master]
            points = np.array([[member[2] / dbu + width / 2, member[3] / dbu + height / 2]
                               for cluster in plan for member in cluster["members"] if member[1] == master])
            worst = np.maximum(worst, nearest(points))
        return worst

    for added in range(args.max_added + 1):
        distance = reach()
        farthest = int(np.argmax(distance))
        if distance[farthest] <= args.max_distance:
            break
        if added == args.max_added:
            fail(f"a cell at ({cells[farthest][0]:.1f}, {cells[farthest][1]:.1f}) is still {distance[farthest]:.1f} um "
                 f"from a cluster after {added} added clusters")
        print(f"spare_plan: cell at ({cells[farthest][0]:.1f}, {cells[farthest][1]:.1f}) is {distance[farthest]:.1f} um "
              f"from a cluster; one is added there", flush=True)
        place_cluster(cells[farthest][0], cells[farthest][1], 1)

    # Write the plan for the layout stage
    spare_cells = []
    spare_ties = []
    for cluster in plan:
        for name, master, x, y, orient in cluster["members"]:
            spare_cells.append(f"{{{name} {master} {x} {y} {orient}}}")
        for name, pins in cluster["ties"]:
            spare_ties.append(f"{{{name} {tie_pin} {{{' '.join(f'{{{cell} {pin}}}' for cell, pin in pins)}}}}}")
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/spare_plan.py. Do not edit.\n")
        handle.write(f"set spare_cells {{{' '.join(spare_cells)}}}\n")
        handle.write(f"set spare_ties {{{' '.join(spare_ties)}}}\n")

    total = sum(len(cluster["members"]) for cluster in plan)
    with open(args.report, "w") as handle:
        handle.write(f"clusters: {len(plan)}, of which {sum(c['copies'] == 2 for c in plan)} hold the mix twice "
                     f"({', '.join(doubled_units)})\n")
        handle.write(f"spare cells: {total}, {100 * total / len(cells):.2f}% of the layout's {len(cells)} standard cells\n")
        handle.write(f"farthest standard cell from {'a spare of some function' if args.by_function else 'a cluster centre'}: "
                     f"{distance[farthest]:.1f} um\n")
        handle.write(f"{'cluster':8} {'x':>8} {'y':>8} {'cells':>6} {'copies':>6} {'shift':>7}\n")
        for number, cluster in enumerate(plan):
            cx, cy = cluster["target"]
            shift = abs(cluster["centre"][0] - cx) + abs(cluster["centre"][1] - cy)
            handle.write(f"c{number:03d}     {cluster['centre'][0]:8.1f} {cluster['centre'][1]:8.1f} "
                         f"{len(cluster['members']):6d} {cluster['copies']:6d} {shift:7.1f}\n")
    print("".join(open(args.report).readlines()[:3]), end="")
    print(f"spare_plan: wrote {args.tcl}")


if __name__ == "__main__":
    main()
