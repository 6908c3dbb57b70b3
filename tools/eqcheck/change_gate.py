#!/usr/bin/env python3
"""Write a copy of a netlist with one gate changed, as a bad input for the equivalence check."""

import argparse
import re
import sys

# Same pins, another function
SWAPS = {"OR2x2": "AND2x2", "AND2x2": "OR2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_regs", help="part of the instance name to look for")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"^(\s*)(" + "|".join(SWAPS) + r")(_ASAP7_75t_[A-Z]+)(\s+(\S+)\s*\()", re.M)
    for match in pattern.finditer(text):
        if args.instance in match.group(5):
            new_cell = SWAPS[match.group(2)]
            changed = match.group(1) + new_cell + match.group(3) + match.group(4)
            text = text[:match.start()] + changed + text[match.end():]
            open(args.output, "w").write(text)
            print(f"change_gate: {match.group(5)} {match.group(2)}{match.group(3)} -> {new_cell}{match.group(3)}")
            return
    sys.exit(f"change_gate: no gate to change in an instance named *{args.instance}*")


if __name__ == "__main__":
    main()
