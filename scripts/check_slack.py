#!/usr/bin/env python3
# Placed slack of both levels against the open items
#
# Reads the slice placement's slack lines and the placed top's interface lines,
# timed with the latencies of its clock trees, and fails on any negative slack
# whose key is not listed in tb/pending. A missing log, or a log without
# the expected lines, fails too.
import argparse
import functools
import re
import sys
from pathlib import Path

SLICE_LINE = re.compile(r"^place: repair_timing\s+(\S+)\s+WNS\s+(-?[\d.]+) ps")
TOP_INTERFACES = 9
TOP_LINE = re.compile(r"^place-check: (.+?)\s+(\d+) ends\s+max\s+(-?[\d.]+|none)(?: ps)?\s+min\s+(-?[\d.]+|none)")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def slice_figures(log):
    figures = {}
    for line in log.read_text().splitlines():
        match = SLICE_LINE.match(line)
        if match:
            figures[f"slack_place_slice_{match[1]}_setup"] = float(match[2])
    return figures


def top_figures(log, level="top"):
    figures = {}
    interfaces = set()
    for line in log.read_text().splitlines():
        match = TOP_LINE.match(line)
        if match:
            interfaces.add(match[1].strip())
            name = match[1].strip().replace(" ", "_").lower()
            for kind, value in (("setup", match[3]), ("hold", match[4])):
                if value != "none":
                    figures[f"slack_place_{level}_{name}_{kind}"] = float(value)
    if len(interfaces) < TOP_INTERFACES:
        print(f"check_slack: FAIL: {log} reports {len(interfaces)} interfaces of the top, expected {TOP_INTERFACES}")
        return None
    return figures


def main():
    parser = argparse.ArgumentParser(description="Placed slack of both levels against the open items")
    parser.add_argument("slice_log", nargs="?", default="build/c2c_slice/3_place.log")
    parser.add_argument("top_log", nargs="?", default="build/place_check/top_slack.log")
    parser.add_argument("pending", nargs="?", default="tb/pending")
    parser.add_argument("--level", default="top", help="name of the block in the figures' keys (top, top8)")
    arguments = parser.parse_args()
    slice_log = Path(arguments.slice_log)
    top_log = Path(arguments.top_log)
    pending = pending_keys(Path(arguments.pending))
    failed = 0
    read_top = functools.partial(top_figures, level=arguments.level)
    for log, read, expected in ((slice_log, slice_figures, 3), (top_log, read_top, 9)):
        if not log.exists():
            print(f"check_slack: FAIL: {log} is missing")
            failed += 1
            continue
        figures = read(log)
        if figures is None:
            failed += 1
            continue
        if len(figures) < expected:
            print(f"check_slack: FAIL: {log} gives {len(figures)} slack figures, expected at least {expected}")
            failed += 1
        for key, value in sorted(figures.items()):
            if value >= 0 and key in pending:
                print(f"check_slack: pass: {key} {value:+.1f} ps (listed in tb/pending, which can close it)")
            elif value >= 0:
                print(f"check_slack: pass: {key} {value:+.1f} ps")
            elif key in pending:
                print(f"check_slack: open: {key} {value:+.1f} ps (listed in tb/pending)")
            else:
                print(f"check_slack: FAIL: {key} {value:+.1f} ps, not listed in tb/pending")
                failed += 1
    print(f"check_slack: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
