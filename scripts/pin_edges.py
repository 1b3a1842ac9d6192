#!/usr/bin/env python3
"""Signal pins of the abstract by edge"""

import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the block")
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
    if not size:
        print(f"pin edges: FAIL, no SIZE in {args.lef}")
        return 1
    width, height = float(size.group(1)), float(size.group(2))

    # Read each signal pin's first shape
    edges = defaultdict(list)
    unread = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)", body)
        if not shape:
            unread.append(name)
            continue
        layer = shape.group(1)
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        if x0 <= 0.0:
            edge, position = "west", (y0 + y1) / 2
        elif x1 >= width:
            edge, position = "east", (y0 + y1) / 2
        elif y0 <= 0.0:
            edge, position = "south", (x0 + x1) / 2
        elif y1 >= height:
            edge, position = "north", (x0 + x1) / 2
        else:
            unread.append(name)
            continue
        edges[edge].append((position, name, layer))

    print(f"die {width:.2f} x {height:.2f} um")
    print(f"{'edge':<6} {'pins':>5} {'from um':>9} {'to um':>9}  layers  first and last pin")
    for edge in ("west", "east", "north", "south"):
        pins = sorted(edges[edge])
        if not pins:
            print(f"{edge:<6} {0:>5}")
            continue
        layers = ",".join(sorted({layer for _, _, layer in pins}))
        print(f"{edge:<6} {len(pins):>5} {pins[0][0]:9.2f} {pins[-1][0]:9.2f}  {layers}  {pins[0][1]} ... {pins[-1][1]}")
    if unread:
        print(f"pin edges: FAIL, {len(unread)} pins off every edge or without a shape: {' '.join(unread[:8])}")
        return 1
    print(f"pin edges: {sum(len(pins) for pins in edges.values())} signal pins read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
