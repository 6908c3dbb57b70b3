# GDS against its LEF abstract

import argparse
import os
import re
import sys

import klayout.db as db


def lef_outline(lef_path, macro):
    """Return (origin_x, origin_y, width, height) in um of MACRO in the LEF."""
    text = open(lef_path).read()
    match = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"{lef_path}: no MACRO block")
    if match.group(1) != macro:
        raise ValueError(f"{lef_path}: MACRO {match.group(1)}, expected {macro}")
    body = match.group(2)
    size = re.search(r"^\s*SIZE\s+([-0-9.eE]+)\s+BY\s+([-0-9.eE]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{lef_path}: MACRO {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s*;", body, re.M)
    origin_x, origin_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return origin_x, origin_y, float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser(description="Compare a GDS's top cell and extent with a LEF abstract")
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("cell", help="expected top cell and LEF macro name")
    parser.add_argument("--instances", metavar="CELL=COUNT", action="append", default=[],
                        help="a cell that must be placed COUNT times in the top cell")
    args = parser.parse_args()

    failures = []
    if not os.path.isfile(args.gds):
        print(f"check-gds: FAIL: {args.gds} is missing")
        sys.exit(1)
    print(f"check-gds: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"check-gds: top cells {tops}, database unit {layout.dbu} um")
    if tops != [args.cell]:
        failures.append(f"top cells are {tops}, expected exactly [{args.cell!r}]")

    try:
        origin_x, origin_y, width, height = lef_outline(args.lef, args.cell)
    except (OSError, ValueError) as error:
        failures.append(str(error))
        origin_x = None
    if origin_x is not None:
        # LEF places the macro's lower left corner at minus its ORIGIN
        expected = db.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y)
        print(f"check-gds: LEF SIZE {width:g} BY {height:g}, ORIGIN {origin_x:g} {origin_y:g}")
        top = layout.cell(args.cell) if layout.has_cell(args.cell) else None
        if top is None:
            failures.append(f"no cell {args.cell} in the GDS")
        else:
            box = top.dbbox()
            print(f"check-gds: GDS extent {box.left:g} {box.bottom:g} {box.right:g} {box.top:g}")
            tolerance = layout.dbu / 2
            for name, got, want in (("left", box.left, expected.left), ("bottom", box.bottom, expected.bottom),
                                    ("right", box.right, expected.right), ("top", box.top, expected.top)):
                if abs(got - want) > tolerance:
                    failures.append(f"GDS {name} edge at {got:g} um, the LEF gives {want:g} um")

    for entry in args.instances:
        name, _, count = entry.partition("=")
        placed = 0
        if layout.has_cell(args.cell) and layout.has_cell(name):
            child = layout.cell(name).cell_index()
            for instance in layout.cell(args.cell).each_inst():
                if instance.cell_index == child:
                    placed += instance.size()
        print(f"check-gds: {placed} instances of {name} in {args.cell}")
        if placed != int(count):
            failures.append(f"{placed} instances of {name} in {args.cell}, expected {count}")
        if layout.has_cell(name) and layout.cell(name).bbox().empty():
            failures.append(f"cell {name} is empty")

    for failure in failures:
        print(f"check-gds: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"check-gds: PASS: {args.gds} has top cell {args.cell} on the LEF's outline")


if __name__ == "__main__":
    main()
