#!/usr/bin/env python3
"""GDS layers changed between two layouts"""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

LIST_LIMIT = 10


class CannotJudge(Exception):
    pass


def progress(start, text):
    print(f"[{time.monotonic() - start:7.1f} s] {text}", flush=True)


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotJudge(f"cannot read layer names from {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        source = (properties.findtext("source") or "").split("@")[0].strip()
        name = (properties.findtext("name") or "").strip()
        layer, _, datatype = source.partition("/")
        if layer.isdigit() and datatype.isdigit() and name:
            names[(int(layer), int(datatype))] = name
    if not names:
        raise CannotJudge(f"no layer names in {path}")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CannotJudge(f"no such file: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotJudge(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotJudge(f"no top cell {top_name} in {path}")
    return layout, top


def layer_index(layout, layer):
    return layout.find_layer(layer[0], layer[1])


def used_layers(layout, top):
    cells = [top.cell_index()] + list(top.called_cells())
    used = set()
    for index in layout.layer_indexes():
        if any(not layout.cell(cell).shapes(index).is_empty() for cell in cells):
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


def instance_key(layout, instance):
    trans = instance.cplx_trans
    array = None
    if instance.is_regular_array():
        array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    return (layout.cell(instance.cell_index).name, trans.is_mirror(), round(trans.angle, 6),
            round(trans.mag, 9), trans.disp.x, trans.disp.y, array)


def describe_key(key, dbu):
    name, mirror, angle, magnification, x, y, array = key
    text = f"{name} at ({x * dbu:.3f}, {y * dbu:.3f}) r{angle:g}{' mirrored' if mirror else ''}"
    if magnification != 1:
        text += f" x{magnification:g}"
    if array:
        text += f" array {array[4]}x{array[5]}"
    return text


def instance_box(cell, index, key):
    box = cell.bbox_per_layer(index) if index is not None else db.Box()
    if box.empty():
        return box
    _, mirror, angle, magnification, x, y, array = key
    placed = box.transformed(db.ICplxTrans(magnification, angle, mirror, x, y))
    if array:
        ax, ay, bx, by, na, nb = array
        placed += placed.moved((na - 1) * ax + (nb - 1) * bx, (na - 1) * ay + (nb - 1) * by)
    return placed


def instances(layout, cell):
    return Counter(instance_key(layout, instance) for instance in cell.each_inst())


def multiplicity(layout, top):
    counts = defaultdict(int)
    counts[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        weight = counts.get(index, 0)
        if not weight:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            counts[instance.cell_index] += weight * size
    return counts


def shape_count(layout, index, weights):
    if index is None:
        return 0
    return sum(layout.cell(cell).shapes(index).size() * weight for cell, weight in weights.items())


def own_region(cell, index):
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


def own_texts(cell, index):
    if index is None:
        return set()
    return {(text.string, text.x, text.y) for text in db.Texts(cell.shapes(index)).each()}


def flat_window(layout, top, index, window):
    if index is None:
        return db.Region(), set()
    region = db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)) & window
    texts = db.Texts(db.RecursiveShapeIterator(layout, top, index, window, False)).interacting(window)
    return region, {(text.string, text.x, text.y) for text in texts.each()}


def flat_full(layout, top, index, store):
    if index is None:
        return db.Region(), set()
    region = db.Region(db.RecursiveShapeIterator(layout, top, index), store)
    texts = db.Texts(db.RecursiveShapeIterator(layout, top, index))
    return region, {(text.string, text.x, text.y) for text in texts.each()}


def compare(args, start):
    names = read_layer_names(args.layers)
    progress(start, f"read {len(names)} layer names from {args.layers}")

    sides = []
    for path in (args.before, args.after):
        layout, top = read_layout(path, args.top)
        progress(start, f"read {path}: {layout.cells()} cells, {top.child_instances()} instances in {args.top}")
        sides.append((layout, top))
    (before, top_before), (after, top_after) = sides
    if before.dbu != after.dbu:
        raise CannotJudge(f"database units differ: {before.dbu} and {after.dbu}")
    dbu = before.dbu

    # Name every layer in use
    layers = sorted(used_layers(before, top_before) | used_layers(after, top_after))
    unnamed = [layer for layer in layers if layer not in names]
    if unnamed:
        listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
        raise CannotJudge(f"layers without a name in {args.layers}: {listed}")
    progress(start, f"{len(layers)} layers in use, all named")

    # Compare the instances of the top cell
    instances_before = instances(before, top_before)
    instances_after = instances(after, top_after)
    removed = instances_before - instances_after
    added = instances_after - instances_before
    progress(start, f"instances of {args.top}: {sum(added.values())} added, {sum(removed.values())} removed")

    # Compare the child cells present in both
    cells_before = {before.cell(index).name: before.cell(index) for index in top_before.called_cells()}
    cells_after = {after.cell(index).name: after.cell(index) for index in top_after.called_cells()}
    cell_changes = {}
    for name in sorted(cells_before.keys() & cells_after.keys()):
        cell_before, cell_after = cells_before[name], cells_after[name]
        changed = set()
        for layer in layers:
            index_before, index_after = layer_index(before, layer), layer_index(after, layer)
            if not (own_region(cell_before, index_before) ^ own_region(cell_after, index_after)).is_empty():
                changed.add(layer)
            elif own_texts(cell_before, index_before) != own_texts(cell_after, index_after):
                changed.add(layer)
        children_before, children_after = instances(before, cell_before), instances(after, cell_after)
        if children_before != children_after:
            for key in (children_before - children_after) + (children_after - children_before):
                for layout in (before, after):
                    child = layout.cell(key[0])
                    if child is None:
                        continue
                    for layer in layers:
                        index = layer_index(layout, layer)
                        if index is not None and not child.bbox_per_layer(index).empty():
                            changed.add(layer)
        if changed:
            cell_changes[name] = changed
    only_before = sorted(cells_before.keys() - cells_after.keys())
    only_after = sorted(cells_after.keys() - cells_before.keys())
    progress(start, f"child cells: {len(cells_before.keys() & cells_after.keys())} in both, "
                    f"{len(cell_changes)} differ, {len(only_before)} only before, {len(only_after)} only after")

    # Compare each layer, the whole hierarchy flattened
    weights_before, weights_after = multiplicity(before, top_before), multiplicity(after, top_after)
    changed_keys = [(before, key) for key in removed] + [(after, key) for key in added]
    store = None
    rows = []
    for layer in layers:
        index_before, index_after = layer_index(before, layer), layer_index(after, layer)
        top_xor = own_region(top_before, index_before) ^ own_region(top_after, index_after)
        text_change = own_texts(top_before, index_before) ^ own_texts(top_after, index_after)

        # Gather the places where the flattened layer can differ
        touching = 0
        window = top_xor.dup()
        for _, x, y in text_change:
            window.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
        for layout, key in changed_keys:
            box = instance_box(layout.cell(key[0]), layer_index(layout, layer), key)
            if not box.empty():
                touching += 1
                window.insert(box)
        in_cells = sorted(name for name, changed in cell_changes.items() if layer in changed)

        # Flatten the whole chip where a changed child cell is placed, else only the changed places
        if in_cells:
            if store is None:
                store = db.DeepShapeStore()
                store.threads = args.threads
            region_before, texts_before = flat_full(before, top_before, index_before, store)
            region_after, texts_after = flat_full(after, top_after, index_after, store)
        elif not window.is_empty():
            window.merge()
            region_before, texts_before = flat_window(before, top_before, index_before, window)
            region_after, texts_after = flat_window(after, top_after, index_after, window)
        else:
            region_before, texts_before = db.Region(), set()
            region_after, texts_after = db.Region(), set()

        # Judge the layer
        flat_xor = region_before ^ region_after
        flat_area = flat_xor.area() * dbu * dbu
        changed = not flat_xor.is_empty() or texts_before != texts_after
        row = {
            "layer": layer,
            "name": names[layer],
            "top_before": top_before.shapes(index_before).size() if index_before is not None else 0,
            "top_after": top_after.shapes(index_after).size() if index_after is not None else 0,
            "flat_before": shape_count(before, index_before, weights_before),
            "flat_after": shape_count(after, index_after, weights_after),
            "top_area": top_xor.area() * dbu * dbu,
            "instances": touching,
            "cells": in_cells,
            "flat_area": flat_area,
            "text_change": texts_before != texts_after,
            "changed": changed,
        }
        rows.append(row)
        progress(start, f"{layer[0]}/{layer[1]} {names[layer]}: top XOR {row['top_area']:.3f} um2, "
                        f"{touching} changed instances, {len(in_cells)} changed cells, "
                        f"XOR {flat_area:.3f} um2, {'changed' if changed else 'unchanged'}")

    return {
        "dbu": dbu, "rows": rows, "added": added, "removed": removed,
        "cell_changes": cell_changes, "only_before": only_before, "only_after": only_after,
        "names": names,
    }


def align(table):
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table]


def write_report(args, result, seconds):
    lines = [
        f"GDS layer comparison of {args.top}",
        f"before: {args.before}",
        f"after: {args.after}",
        f"layer names: {args.layers}",
        "",
        "Layers",
        "A layer has changed where the XOR of the flattened layouts is not empty or a text differs.",
        "Top shapes are the top cell's own. Flat shapes count every placed copy.",
        "",
    ]
    header = ("layer", "name", "top before", "top after", "flat before", "flat after",
              "top XOR um2", "instances", "cells", "XOR um2", "changed")
    table = [header]
    for row in result["rows"]:
        table.append((
            f"{row['layer'][0]}/{row['layer'][1]}", row["name"], str(row["top_before"]), str(row["top_after"]),
            str(row["flat_before"]), str(row["flat_after"]), f"{row['top_area']:.3f}", str(row["instances"]),
            str(len(row["cells"])), f"{row['flat_area']:.3f}" + (" +text" if row["text_change"] else ""),
            "yes" if row["changed"] else "no",
        ))
    lines += align(table)

    # List the changed layers
    changed = [row for row in result["rows"] if row["changed"]]
    lines += ["", "Changed layers"]
    lines += [f"{row['name']} ({row['layer'][0]}/{row['layer'][1]})" for row in changed] or ["none"]

    # List the instances by cell
    dbu = result["dbu"]
    added, removed = result["added"], result["removed"]
    lines += [
        "", f"Instances of {args.top}",
        "An instance is its cell and placement. A GDS holds no instance names, so a moved or",
        "resized instance shows as one removal and one addition.",
        "",
    ]
    by_cell = defaultdict(lambda: [0, 0])
    for key, count in added.items():
        by_cell[key[0]][0] += count
    for key, count in removed.items():
        by_cell[key[0]][1] += count
    if by_cell:
        table = [("cell", "added", "removed")]
        table += [(name, *map(str, counts)) for name, counts in sorted(by_cell.items())]
        lines += align(table)
    else:
        lines.append("none added or removed")
    for title, entries in (
        ("Added", [(key[0], describe_key(key, dbu)) for key in sorted(added.elements())]),
        ("Removed", [(key[0], describe_key(key, dbu)) for key in sorted(removed.elements())]),
    ):
        if not entries:
            continue
        lines += ["", f"{title} ({len(entries)}, at most {LIST_LIMIT} of each cell)"]
        listed = Counter()
        for name, text in entries:
            listed[name] += 1
            if listed[name] <= LIST_LIMIT:
                lines.append(text)
            elif listed[name] == LIST_LIMIT + 1:
                lines.append(f"{name}: {sum(1 for entry in entries if entry[0] == name) - LIST_LIMIT} more")

    # List the child cells
    lines += ["", "Child cells whose content differs"]
    for name, layers in sorted(result["cell_changes"].items()):
        lines.append(f"{name}: {', '.join(result['names'][layer] for layer in sorted(layers))}")
    if not result["cell_changes"]:
        lines.append("none")
    for title, names in (("Child cells only before", result["only_before"]),
                         ("Child cells only after", result["only_after"])):
        if names:
            lines += ["", title] + names

    lines += ["", f"gds_layers: {len(changed)} of {len(result['rows'])} layers changed, "
                  f"comparison complete in {seconds:.1f} s"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the later release")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--layers", help="KLayout layer properties of the kit, which name every layer",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--report", help="file that receives the report")
    parser.add_argument("--threads", type=int, default=4, help="threads for a full-chip XOR")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        result = compare(args, start)
        lines = write_report(args, result, time.monotonic() - start)
        status = 0
    except CannotJudge as error:
        lines = [f"gds_layers: FAIL, {error}"]
        status = 1
    except Exception as error:
        lines = [f"gds_layers: FAIL, {type(error).__name__}: {error}"]
        status = 1

    # Write the report on failure too, so that no earlier report is left in its place
    print("\n".join(lines), file=sys.stderr if status else sys.stdout)
    if args.report:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"gds_layers: FAIL, cannot write {args.report}: {error}", file=sys.stderr)
            return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
