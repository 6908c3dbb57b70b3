#!/usr/bin/env python3
"""Turn a difference that ABC found after merging registers into a witness of the whole miter."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cex", help="write_cex -a output: the merged design's start state, then one line of inputs a step")
    parser.add_argument("aiger", help="the miter as written, whose registers all start at 0")
    parser.add_argument("output", type=int, help="the output that ABC reports as asserted")
    parser.add_argument("witness")
    args = parser.parse_args()

    header = open(args.aiger, "rb").readline().decode().split()
    if header[0] != "aig":
        sys.exit(f"difference_trace: {args.aiger} is no binary AIGER file")
    inputs = int(header[2])
    latches = int(header[3])

    lines = [line.strip() for line in open(args.cex)
             if line.strip() and line.strip() != "." and not line.startswith("#")]
    steps = [line for line in lines[1:] if len(line) == inputs]
    if not steps or len(steps) != len(lines) - 1:
        sys.exit(f"difference_trace: {args.cex} holds no input lines of {inputs} bits")

    # Every register of the miter starts at 0, whatever the merged design kept
    with open(args.witness, "w") as witness:
        witness.write(f"1\nb{args.output}\n{'0' * latches}\n")
        witness.write("\n".join(steps) + "\n.\n")
    print(f"difference_trace: {len(steps)} steps")


if __name__ == "__main__":
    main()
