#!/usr/bin/env python3
"""Write and check the design description of a speed grade

The grade's description is the 1.3 copy's with the two clocks' periods and targets changed,
and nothing else: the same RTL, bench entry, bench files, cases and model.
"""

import argparse
import copy
import json
import re
import sys
import tomllib

CLOCKS = {"core_clk": 1, "fabric_clk": 2}


def graded(start, core_period):
    """The start description with core_clk at core_period and fabric_clk at twice it"""
    design = copy.deepcopy(start)
    ports = [clock.get("port") for clock in design.get("clocks", [])]
    if sorted(ports) != sorted(CLOCKS):
        sys.exit(f"grade_description: FAIL, the start description's clocks are {ports}, not {sorted(CLOCKS)}")
    for clock in design["clocks"]:
        period = round(CLOCKS[clock["port"]] * core_period, 6)
        clock["period_ns"] = period
        clock["target_ns"] = period
    return design


def differences(wanted, found, path=""):
    """Every key path at which two descriptions differ"""
    if isinstance(wanted, dict) and isinstance(found, dict):
        out = []
        for key in sorted(set(wanted) | set(found)):
            if key not in found:
                out.append(f"{path}/{key}: missing")
            elif key not in wanted:
                out.append(f"{path}/{key}: not in the 1.3 copy's description")
            else:
                out.extend(differences(wanted[key], found[key], f"{path}/{key}"))
        return out
    if isinstance(wanted, list) and isinstance(found, list):
        if len(wanted) != len(found):
            return [f"{path}: {len(found)} entries, the 1.3 copy's has {len(wanted)}"]
        out = []
        for index, (one, other) in enumerate(zip(wanted, found)):
            out.extend(differences(one, other, f"{path}[{index}]"))
        return out
    if wanted != found or type(wanted) is not type(found):
        return [f"{path}: {found!r}, wanted {wanted!r}"]
    return []


def limit_periods(path):
    """Period of each functional clock in a limits file"""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    periods = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if clock.get("name") in CLOCKS and "func" in clock.get("modes", ["func"]):
            periods.setdefault(clock["name"], float(clock["period_ns"]))
    if sorted(periods) != sorted(CLOCKS):
        sys.exit(f"grade_description: FAIL, {path} gives periods for {sorted(periods)}, not {sorted(CLOCKS)}")
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the grade's description")
    write.add_argument("--start", required=True, help="design description of the 1.3 copy")
    write.add_argument("--core-period", type=float, required=True)
    write.add_argument("--out", required=True)
    check = commands.add_parser("check", help="fail on any difference from the start but the clocks' periods and "
                                              "targets, and on periods other than the limits'")
    check.add_argument("--start", required=True)
    check.add_argument("--limits", required=True, help="the grade's limits file, which gives the periods")
    check.add_argument("description")
    bad = commands.add_parser("bad", help="write a damaged copy, to see the check fail")
    bad.add_argument("--kind", choices=["plusargs", "seconds", "period"], required=True)
    bad.add_argument("--out", required=True)
    bad.add_argument("description")
    args = parser.parse_args()

    if args.command == "bad":
        with open(args.description) as handle:
            design = json.load(handle)
        if args.kind == "plusargs":
            what = f"without the plusargs entry {design['bench']['plusargs'].pop(0)!r}"
        elif args.kind == "seconds":
            design["bench"]["seconds"] += 1
            what = f"with the bench's seconds at {design['bench']['seconds']}"
        else:
            design["clocks"][1]["period_ns"] = design["clocks"][1]["target_ns"] = 12.0
            what = f"with {design['clocks'][1]['port']} at 12 ns"
        with open(args.out, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"grade_description: wrote {args.out} {what}")
        return 0

    with open(args.start) as handle:
        start = json.load(handle)
    if args.command == "write":
        with open(args.out, "w") as handle:
            json.dump(graded(start, args.core_period), handle, indent=2)
            handle.write("\n")
        print(f"grade_description: wrote {args.out} from {args.start} with core_clk at {args.core_period:g} ns")
        return 0

    periods = limit_periods(args.limits)
    try:
        with open(args.description) as handle:
            found = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"grade_description: FAIL, {args.description} unreadable: {error}")
        return 1
    # Every difference from the 1.3 copy's description must be a clock's period or target
    problems = []
    for problem in differences(start, found):
        if not re.match(r"/clocks\[\d+\]/(period_ns|target_ns): ", problem):
            problems.append(problem)
    # and those must be the grade's limits
    for index, clock in enumerate(found.get("clocks", [])):
        wanted = periods.get(clock.get("port"))
        for key in ("period_ns", "target_ns"):
            if wanted is None or clock.get(key) != wanted:
                problems.append(f"/clocks[{index}]/{key}: {clock.get(key)!r}, the limits give {wanted!r}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"grade_description: FAIL, {args.description} differs from {args.start} beyond the clocks' periods "
              f"and targets, or from the periods of {args.limits}, in {len(problems)} places")
        return 1
    print(f"grade_description: PASS, {args.description} is {args.start} with "
          + ", ".join(f"{port} at {period:g} ns" for port, period in sorted(periods.items()))
          + f" as {args.limits} gives; RTL, bench entry, bench files, cases and model named as in the 1.3 copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
