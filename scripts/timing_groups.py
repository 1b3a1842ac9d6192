#!/usr/bin/env python3
"""Failing setup ends grouped by unit, with the worst slack and count of each"""

import argparse
import re
import sys

# Unit of an end point, by the instance name; the first match counts
UNITS = [
    ("pre-stage", r"^u_search[./]u_prestage[./]"),
    ("lanes", r"^u_search[./](?:u_lane|g_lane)"),
    ("issue", r"^u_search[./]"),
    ("list insertion", r"^u_insert[./]"),
    ("list store", r"^u_lstore"),
    ("derotator and tracker", r"^u_(?:derot|track)[./]"),
    ("gain estimator", r"^u_gain[./]"),
    ("LLR unit", r"^u_llr[./]"),
    ("register file", r"^u_regs[./]"),
    ("input and buffer", r"^u_(?:input|ebuf)"),
]


def unit_of(start, end):
    """Ports where a path starts or ends at one (no pin name), SRAM reads where it starts at a memory"""
    if "/" not in start or "/" not in end:
        return "ports"
    if re.search(r"u_ram_\d[./][^/]*/A_DOUT", start) or re.search(r"u_ram_\d[./][^/]*/A_CLK", start):
        return "SRAM reads"
    for name, pattern in UNITS:
        if re.match(pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ends", help="setup_ends.tsv of a stage: slack, start, end")
    args = parser.parse_args()
    groups = {}
    count = 0
    with open(args.ends) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"timing_groups: FAIL, unparsed line {number} of {args.ends}: {line.strip()}")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            unit = unit_of(start, end)
            worst, total, ends = groups.get(unit, (0.0, 0.0, 0))
            groups[unit] = (min(worst, slack), total + slack, ends + 1)
            count += 1
    print(f"{'unit':<24} {'ends':>6} {'worst ns':>9} {'total ns':>9}")
    for unit, (worst, total, ends) in sorted(groups.items(), key=lambda item: item[1][0]):
        print(f"{unit:<24} {ends:6d} {worst:9.3f} {total:9.3f}")
    print(f"{'all':<24} {count:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
