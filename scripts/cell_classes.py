#!/usr/bin/env python3
# Placed cells by class
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = [
    "logic", "flip-flop", "latch", "clock gate", "register file", "clock tree", "H-tree", "hold",
    "repair", "port buffer", "tap and end cap", "tie", "filler and decap", "other",
]

# Masters first, then the names that the layout scripts and the router give
MASTER_RULES = [
    (r"^(FILLER|DECAP)", "filler and decap"),
    (r"^TAPCELL", "tap and end cap"),
    (r"^TIE(HI|LO)", "tie"),
    (r"^fakeregfile_", "register file"),
]
NAME_RULES = [
    (r"^htree_", "H-tree"),
    (r"^(clkbuf_|clkload|macro_clock_buffer_)|_clk_buffer\d*$", "clock tree"),
    (r"^hold\d", "hold"),
    (r"^(rebuffer|load_slew|wire|split|max_cap|max_length|remap|gate_clone|place)\d", "repair"),
    (r"^(input|output)\d|^scan_(in|out)_buffer_\d", "port buffer"),
]
SEQUENTIAL_RULES = [
    (r"^(S?DFF|SDF|ASYNC_DFF)", "flip-flop"),
    (r"^(DHL|DLL)", "latch"),
    (r"^ICG", "clock gate"),
]
SYNTHESIZED_NAME = re.compile(r"[.\\/]|^_")
COMPONENT = re.compile(r"^-\s+(\S+)\s+([^\s+;]\S*)(.*)$", re.S)


class InputError(Exception):
    pass


def read_components(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}") from None
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise InputError(f"{path}: no DESIGN line or no COMPONENTS section")
    declared = int(section[1])
    components = []
    for number, statement in enumerate(section[2].split(";")):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise InputError(f"{path}: component {number + 1} cannot be read: '{statement[:60]}'")
        name, master, rest = match.groups()
        status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)", rest)
        components.append((name.replace("\\", ""), master, status[1] if status else "UNPLACED"))
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return design[1], components


def classify(name, master, blocks):
    if master in blocks:
        return None
    for pattern, label in MASTER_RULES:
        if re.search(pattern, master):
            return label
    for pattern, label in NAME_RULES:
        if re.search(pattern, name):
            return label
    for pattern, label in SEQUENTIAL_RULES:
        if re.search(pattern, master):
            return label
    if SYNTHESIZED_NAME.search(name):
        return "logic"
    return "other"


def count_level(path, blocks):
    design, components = read_components(path)
    counts = Counter()
    examples = defaultdict(list)
    hardened = Counter()
    unplaced = 0
    for name, master, status in components:
        if status == "UNPLACED":
            unplaced += 1
            continue
        label = classify(name, master, blocks)
        if label is None:
            hardened[master] += 1
            continue
        counts[label] += 1
        if label == "other" and len(examples[master]) < 3:
            examples[master].append(name)
    return design, counts, examples, hardened, unplaced


def main():
    parser = argparse.ArgumentParser(description="Count placed cells by class at both levels")
    parser.add_argument("--slice", required=True, help="routed slice DEF")
    parser.add_argument("--top", required=True, help="routed top DEF")
    parser.add_argument("--slice-cell", default="c2c_slice", help="master of the hardened slice at the top")
    parser.add_argument("--slices", type=int, default=6, help="slices in the block")
    options = parser.parse_args()

    levels = {}
    for level, path in (("slice", options.slice), ("top", options.top)):
        print(f"cell-classes: reading {level} {path}")
        try:
            levels[level] = count_level(path, {options.slice_cell})
        except InputError as error:
            print(f"cell-classes: FAIL: {error}")
            return 1

    slice_design, slice_counts = levels["slice"][0], levels["slice"][1]
    top_design, top_counts, _, hardened, _ = levels["top"]
    if hardened.get(options.slice_cell, 0) != options.slices:
        print(f"cell-classes: FAIL: {top_design} holds {hardened.get(options.slice_cell, 0)} instances of "
              f"{options.slice_cell}, expected {options.slices}")
        return 1

    block = f"block ({options.slices} x slice + top)"
    print(f"cell-classes: {'class':<18} {slice_design:>10} {top_design:>10} {block:>26}")
    totals = Counter()
    for label in CLASSES:
        row = (slice_counts[label], top_counts[label], options.slices * slice_counts[label] + top_counts[label])
        for index, value in enumerate(row):
            totals[index] += value
        print(f"cell-classes: {label:<18} {row[0]:>10,} {row[1]:>10,} {row[2]:>26,}")
    print(f"cell-classes: {'total':<18} {totals[0]:>10,} {totals[1]:>10,} {totals[2]:>26,}")
    fill = "filler and decap"
    print(f"cell-classes: {'total without fill':<18} {totals[0] - slice_counts[fill]:>10,} "
          f"{totals[1] - top_counts[fill]:>10,} {totals[2] - options.slices * slice_counts[fill] - top_counts[fill]:>26,}")

    for level, (design, counts, examples, found, unplaced) in levels.items():
        if unplaced:
            print(f"cell-classes: {design}: {unplaced} unplaced components left out")
        for master, names in sorted(examples.items()):
            print(f"cell-classes: {design}: other: {master}, for example {', '.join(names)}")
        if counts["other"]:
            print(f"cell-classes: {design}: {counts['other']} cells in no class")
    print("cell-classes: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
