#!/usr/bin/env python3
# Routed slack and router faults of both levels against the open items
#
# Reads the lines that the routing scripts print after extraction and fails
# on negative slack, router violations or wiring faults whose key is not
# listed in tb/pending. A missing log, or one without those lines,
# fails too, and so does a block log that lacks a clock of one of its
# slices.
import re
import sys
from pathlib import Path

SLACK_LINE = re.compile(r"^route: extracted\s+(\S+)\s+setup WNS\s+(-?[\d.]+) ps.*hold WNS\s+(-?[\d.]+) ps")
DRC_LINE = re.compile(r"^route: (\d+) violations after detailed route")
WIRING_LINE = re.compile(r"^route: (\d+) wiring faults, (\d+) antenna violations")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def route_figures(level, log):
    figures = {}
    for line in log.read_text().splitlines():
        match = SLACK_LINE.match(line)
        if match:
            figures[f"slack_route_{level}_{match[1]}_setup"] = float(match[2])
            figures[f"slack_route_{level}_{match[1]}_hold"] = float(match[3])
        match = DRC_LINE.match(line)
        if match:
            figures[f"router_violations_{level}"] = -float(match[1])
        match = WIRING_LINE.match(line)
        if match:
            figures[f"wiring_faults_{level}"] = -float(match[1])
            figures[f"antenna_violations_{level}"] = -float(match[2])
    return figures


def main():
    arguments = sys.argv[1:]
    slices = {}
    while arguments[:1] == ["--slices"] and len(arguments) > 1:
        level, _, count = arguments[1].partition("=")
        if not count.isdigit():
            print(f"check_route: FAIL: --slices takes LEVEL=COUNT, not {arguments[1]}")
            return 2
        slices[level] = int(count)
        arguments = arguments[2:]
    if len(arguments) < 3 or len(arguments) % 2 == 0:
        print("usage: check_route.py [--slices LEVEL=COUNT ...] PENDING LEVEL LOG [LEVEL LOG ...]")
        return 2
    pending = pending_keys(Path(arguments[0]))
    failed = 0
    for level, name in zip(arguments[1::2], arguments[2::2]):
        log = Path(name)
        if not log.exists():
            print(f"check_route: FAIL: {log} is missing")
            failed += 1
            continue
        figures = route_figures(level, log)
        counts = [key for key in figures if not key.startswith("slack")]
        slacks = [key for key in figures if key.startswith("slack")]
        if len(counts) < 3 or len(slacks) < 2:
            print(f"check_route: FAIL: {log} gives {len(slacks)} slack figures and {len(counts)} counts, "
                  "expected a clock's setup and hold and the violation, wiring and antenna counts")
            failed += 1

        # A block reports the core clock and both word clocks of every slice
        if level in slices:
            clocks = ["core_clk"] + [f"phy{index}_{side}_clk" for index in range(slices[level]) for side in ("rx", "tx")]
            missing = [clock for clock in clocks if f"slack_route_{level}_{clock}_setup" not in figures
                       or f"slack_route_{level}_{clock}_hold" not in figures]
            if missing:
                print(f"check_route: FAIL: {log} gives no routed setup and hold of {len(missing)} clocks of "
                      f"{slices[level]} slices, such as {missing[0]}")
                failed += 1
        for key, value in sorted(figures.items()):
            shown = f"{value:+.1f} ps" if key.startswith("slack") else f"{-value:.0f}"
            if value >= 0:
                print(f"check_route: pass: {key} {shown}")
            elif key in pending:
                print(f"check_route: open: {key} {shown} (listed in tb/pending)")
            else:
                print(f"check_route: FAIL: {key} {shown}, not listed in tb/pending")
                failed += 1
    print(f"check_route: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
