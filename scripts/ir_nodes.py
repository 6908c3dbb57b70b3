#!/usr/bin/env python3
# Worst nodes and via stack currents of a static drop run
#
# Reads the voltage and current tables that the drop analysis writes for one
# rail (NET.voltage.csv, NET.current.csv) and prints the worst instance pins,
# the current through each via layer within a radius of the worst one, and how
# the current along M5 gathers at the worst pin's height.
import argparse
import collections
import csv
import math
import sys
from pathlib import Path

VIAS = [("M5", "M6"), ("M6", "M7"), ("M7", "M8"), ("M8", "M9")]


def fail(message):
    print(f"ir_nodes: FAIL: {message}")
    sys.exit(1)


def read_voltages(path, supply, net):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unknown header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line {row}")
            drop = volts if net == "VSS" else supply - volts
            rows.append((drop, row[0], row[2], x, y))
    if not rows:
        fail(f"{path} lists no pin")
    rows.sort(reverse=True)
    return rows


def read_currents(path):
    segments = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or header[6] != "Current":
            fail(f"{path}: unknown header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 abs(float(row[6]))))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line {row}")
    if not segments:
        fail(f"{path} lists no segment")
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="run folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--radius", type=float, default=5.0)
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    # Worst pins
    voltages = read_voltages(args.folder / f"{args.net}.voltage.csv", args.supply, args.net)
    print(f"ir_nodes: {args.folder} {args.net}")
    for drop, instance, layer, x, y in voltages[: args.worst]:
        print(f"  worst pin {drop * 1e3:7.2f} mV ({100 * drop / args.supply:.3f}%) {instance} on {layer} at ({x:.3f}, {y:.3f})")
    _, worst_instance, _, worst_x, worst_y = voltages[0]

    # Via stacks near the worst pin
    segments = read_currents(args.folder / f"{args.net}.current.csv")
    near = collections.defaultdict(list)
    for lower, x0, y0, upper, x1, y1, current in segments:
        if (lower, upper) in VIAS and math.hypot(x0 - worst_x, y0 - worst_y) <= args.radius:
            near[(lower, upper)].append(current)
    for lower, upper in VIAS:
        currents = near[(lower, upper)]
        if currents:
            print(f"  {lower}-{upper} vias within {args.radius:g} um: {len(currents):4d}, "
                  f"{sum(currents) * 1e3:7.3f} mA in all, at most {max(currents) * 1e3:.3f} mA")
        else:
            print(f"  {lower}-{upper} vias within {args.radius:g} um: none")

    # M5 current at the worst pin's height against elsewhere
    at_height = []
    elsewhere = []
    for lower, x0, y0, upper, x1, y1, current in segments:
        if lower == upper == "M5" and abs(x0 - worst_x) <= 100:
            ends = (abs(y0 - worst_y) < 1e-3) or (abs(y1 - worst_y) < 1e-3)
            (at_height if ends else elsewhere).append(current)
    if at_height:
        print(f"  M5 segments ending at y = {worst_y:.3f} within 100 um: {len(at_height)}, "
              f"mean {1e3 * sum(at_height) / len(at_height):.4f} mA, at most {1e3 * max(at_height):.4f} mA")
    else:
        print(f"  M5 segments ending at y = {worst_y:.3f} within 100 um: none")
    if elsewhere:
        print(f"  M5 segments elsewhere within 100 um: {len(elsewhere)}, "
              f"mean {1e3 * sum(elsewhere) / len(elsewhere):.4f} mA, at most {1e3 * max(elsewhere):.4f} mA")


if __name__ == "__main__":
    main()
