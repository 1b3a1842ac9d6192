#!/usr/bin/env python3
"""Splice routes of changed nets from a scratch routing DEF into a layout DEF"""

import argparse
import re
import sys

ALLOWED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}
ALLOWED_VIAS = re.compile(r"^Via[123]_\w+$")


def fail(message):
    print(f"splice_routes: FAIL, {message}")
    sys.exit(1)


def read_nets(path):
    """Return the lines of a DEF, the NETS section's bounds and each net's statement"""
    with open(path) as source:
        lines = source.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    nets = {}
    order = []
    current = None
    for i in range(start + 1, end):
        line = lines[i]
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1)
            nets[current] = []
            order.append(current)
        if current is None:
            fail(f"{path} line {i + 1} lies outside a net")
        nets[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return lines, start, end, nets, order


def routing(statement, path, name):
    """Split a net's statement into its head and its routing, without the closing semicolon"""
    text = "\n".join(statement).rstrip()
    if not text.endswith(";"):
        fail(f"net {name} in {path} does not end with a semicolon")
    text = text[:-1].rstrip()
    at = text.find("+ ROUTED")
    if at < 0:
        return text, ""
    head, routes = text[:at].rstrip(), text[at:]
    if re.search(r"\+ (?!ROUTED)", routes):
        fail(f"net {name} in {path} has attributes after its routing")
    return head, routes


def check_region(routes, name, region):
    """Keep every point of a route inside the region whose 1.2 wiring the router saw"""
    x0, y0, x1, y1 = region
    x = y = None
    for point in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", routes):
        x = int(point[0]) if point[0] != "*" else x
        y = int(point[1]) if point[1] != "*" else y
        if x is None or y is None:
            fail(f"net {name} has a route point that cannot be read")
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            fail(f"net {name} is routed at ({x}, {y}), outside the region {region}")


def check_layers(routes, name):
    """Allow only Metal1 to Metal4 and the vias between them"""
    for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", routes):
        if layer not in ALLOWED_LAYERS:
            fail(f"net {name} is routed on {layer}")
    for token in re.findall(r"\)\s+(\S+)", routes):
        if token in ("RECT", "NEW", "(") or token.startswith("("):
            continue
        if not ALLOWED_VIAS.match(token):
            fail(f"net {name} uses via {token}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF with the fix's connections")
    parser.add_argument("--routes", required=True, help="scratch DEF with the changed nets routed")
    parser.add_argument("--changed", required=True, help="changed nets, as the connect stage lists them")
    parser.add_argument("--region", required=True, help="file with the region's corners in DEF units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        region = [int(value) for value in open(args.region).read().split()]
    except (OSError, ValueError) as error:
        fail(f"cannot read the region from {args.region}: {error}")
    if len(region) != 4:
        fail(f"{args.region} does not hold four corners")

    changed = {}
    with open(args.changed) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in ("new", "reroute", "branch"):
                fail(f"{args.changed} line {number} not understood: {line.strip()}")
            changed[fields[0]] = fields[1]
    if not changed:
        fail(f"{args.changed} lists no net")
    print(f"splice_routes: {len(changed)} changed nets")

    lines, start, end, nets, order = read_nets(args.layout)
    _, _, _, scratch, _ = read_nets(args.routes)

    for name, kind in sorted(changed.items()):
        if name not in nets:
            fail(f"net {name} is missing from {args.layout}")
        if name not in scratch:
            fail(f"net {name} is missing from {args.routes}")
        head, old = routing(nets[name], args.layout, name)
        _, new = routing(scratch[name], args.routes, name)
        if not new:
            fail(f"net {name} has no route in {args.routes}")
        check_layers(new, name)
        check_region(new, name, region)
        if kind == "branch":
            if not old:
                fail(f"branch net {name} has lost its wiring in {args.layout}")
            text = old + "\n      NEW " + new[len("+ ROUTED "):]
            head = head + "\n      " + text
        else:
            if old:
                fail(f"{kind} net {name} still has wiring in {args.layout}")
            head = head + "\n      " + new
        nets[name] = (head + " ;").split("\n")
        segments = len(re.findall(r"(?:ROUTED|NEW) ", new))
        print(f"splice_routes: {name} {kind}, {segments} route segments added")

    body = [line for name in order for line in nets[name]]
    with open(args.out, "w") as target:
        target.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"splice_routes: PASS, wrote {args.out}")


if __name__ == "__main__":
    main()
