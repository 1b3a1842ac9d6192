#!/usr/bin/env python3
"""Turn output ports of a flat netlist into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]

    for port in args.ports:
        # Drop the port from the module's list
        names = re.findall(r"[\w\\\[\]$.]+", header.split("(", 1)[1])
        if port not in names:
            sys.exit(f"remove_ports: port {port} is not in the module's list")
        kept = [name for name in names if name != port]
        header = header.split("(", 1)[0] + "(" + ",\n    ".join(kept)

        # Declare it as a wire
        body, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{re.escape(port)};",
                              lambda match: f"wire{match.group(1) or ''} {port};", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
        print(f"remove_ports: {port} is now an internal wire")

    open(args.output, "w").write(header + body)


if __name__ == "__main__":
    main()
