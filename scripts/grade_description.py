#!/usr/bin/env python3
"""Write and check the design description of a speed grade

The grade's description is the 1.3 copy's with the two clocks' periods and targets changed,
and nothing else: the same RTL, bench entry, bench files, cases and model.
"""

import argparse
import copy
import json
import sys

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the grade's description")
    write.add_argument("--start", required=True, help="design description of the 1.3 copy")
    write.add_argument("--core-period", type=float, required=True)
    write.add_argument("--out", required=True)
    check = commands.add_parser("check", help="fail on any difference but the clocks")
    check.add_argument("--start", required=True)
    check.add_argument("--core-period", type=float, required=True)
    check.add_argument("description")
    drop = commands.add_parser("drop-plusargs", help="write a copy without one bench plusargs entry, to see the check fail")
    drop.add_argument("--index", type=int, default=0)
    drop.add_argument("--out", required=True)
    drop.add_argument("description")
    args = parser.parse_args()

    if args.command == "drop-plusargs":
        with open(args.description) as handle:
            design = json.load(handle)
        removed = design["bench"]["plusargs"].pop(args.index)
        with open(args.out, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"grade_description: wrote {args.out} without the plusargs entry {removed!r}")
        return 0

    with open(args.start) as handle:
        wanted = graded(json.load(handle), args.core_period)
    if args.command == "write":
        with open(args.out, "w") as handle:
            json.dump(wanted, handle, indent=2)
            handle.write("\n")
        print(f"grade_description: wrote {args.out} from {args.start} with core_clk at {args.core_period:g} ns")
        return 0

    try:
        with open(args.description) as handle:
            found = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"grade_description: FAIL, {args.description} unreadable: {error}")
        return 1
    problems = differences(wanted, found)
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"grade_description: FAIL, {args.description} differs from {args.start} beyond the clocks "
              f"in {len(problems)} places")
        return 1
    print(f"grade_description: PASS, {args.description} is {args.start} with core_clk at {args.core_period:g} ns "
          f"and fabric_clk at {2 * args.core_period:g} ns, bench entry and files unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
