#!/usr/bin/env python3
"""Remove output ports from the top module of a flat netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")

    # Drop the ports from the header
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.port]
    missing = set(args.port) - set(names)
    if missing:
        sys.exit(f"remove_ports: {args.top} has no port {', '.join(sorted(missing))}")
    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"
    text = text[:header.start()] + new_header + text[header.end():]

    # Turn their declarations into wires
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")

    open(args.output, "w").write(text)
    print(f"remove_ports: {args.top} without {', '.join(args.port)}, {len(kept)} ports left")


if __name__ == "__main__":
    main()
