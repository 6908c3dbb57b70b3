#!/usr/bin/env python3
"""Layout targets that sign-off does not measure."""

import argparse
import os
import re
import sys
import tomllib

CELL_LEFS = "asap7sc7p5t_28_{}_1x_220121a.lef"
MACRO_LEFS = ("fakeregfile_128x64", "fakeregfile_64x64")

# Fillers and decaps are CORE SPACER in the kit, taps CORE WELLTAP
EXCLUDED_CLASSES = ("CORE SPACER", "CORE WELLTAP")


class Report:
    def __init__(self):
        self.failures = 0

    def figure(self, name, value, limit, ok, note=""):
        verdict = "PASS" if ok else "FAIL"
        print(f"figure: {name} {value} (limit {limit}) {verdict}" + (f" {note}" if note else ""))
        if not ok:
            self.failures += 1

    def unmeasured(self, name, limit, reason):
        print(f"figure: {name} unmeasured (limit {limit}) FAIL {reason}")
        self.failures += 1


def read_lefs(paths):
    """Size and class of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END" and words[1:2] == [site]:
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;").strip()
                elif name and words[0] == "SIZE" and masters[name]["size"] is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters, sites


def read_def(path):
    """Design name, units, rows and placed components of a DEF."""
    with open(path) as handle:
        text = handle.read()
    design = {"name": re.search(r"^DESIGN (\S+)", text, re.M).group(1)}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design["die"] = tuple(int(value) / design["units"] for value in die.groups()) if die else None

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = match.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        rows.append({"site": site, "x": x, "y": y, "count_x": count_x, "count_y": count_y,
                     "step_x": step_x, "step_y": step_y})
    design["rows"] = rows

    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "xy": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "orient": placed.group(3) if placed else None,
        }
    design["components"] = components
    return design


def percent(value):
    return f"{100 * value:.2f}%"


def core_box(design, sites):
    """Core outline from the rows, in microns."""
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        width, height = sites[row["site"]]
        right = row["x"] / units + (row["count_x"] - 1) * row["step_x"] / units + width
        top = row["y"] / units + (row["count_y"] - 1) * row["step_y"] / units + height
        boxes.append((row["x"] / units, row["y"] / units, right, top))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def tally(design, masters, hold_prefix):
    """Areas and counts of one level's own cells."""
    hold_name = re.compile(re.escape(hold_prefix) + r"\d+$")
    counts = {"cells": 0, "slvt": 0, "excluded": {}, "missing": set(), "hold": 0}
    areas = {"cells": 0.0, "macros": 0.0, "hold": 0.0}
    blocks = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            counts["missing"].add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        kind = master["class"] or ""
        if kind in EXCLUDED_CLASSES:
            counts["excluded"][kind] = counts["excluded"].get(kind, 0) + 1
            continue
        if kind.startswith("BLOCK"):
            areas["macros"] += area
            blocks[component["master"]] = blocks.get(component["master"], 0) + 1
            continue
        counts["cells"] += 1
        areas["cells"] += area
        if component["master"].endswith("_SL"):
            counts["slvt"] += 1
        if hold_name.match(name):
            counts["hold"] += 1
            areas["hold"] += area
    return counts, areas, blocks


def box_of(component, size, units):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / units for value in component["xy"])
    return (x, y, x + width, y + height)


def channels(design, masters, slice_master, spine_prefix, report, limit):
    """Gaps between facing edges of neighbouring slices, the spine's left out."""
    units = design["units"]
    components = design["components"]
    if slice_master not in masters or masters[slice_master]["size"] is None:
        report.unmeasured("channel_top", f"at most {limit} um", f"no abstract of {slice_master} was read")
        return
    size = masters[slice_master]["size"]
    slices = {name: box_of(c, size, units) for name, c in components.items()
              if c["master"] == slice_master and c["xy"] is not None}
    if len(slices) < 2:
        report.unmeasured("channel_top", f"at most {limit} um", f"{len(slices)} placed instances of {slice_master}")
        return
    print(f"check_targets: {len(slices)} slices: " + ", ".join(
        f"{name} at x {box[0]:.3f} to {box[2]:.3f}" for name, box in sorted(slices.items(), key=lambda s: s[1][0])))

    # Find neighbours that face each other across a gap with no slice in it
    gaps = []
    for first, a in slices.items():
        for second, b in slices.items():
            if first == second:
                continue
            if b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1]):
                low, high = max(a[1], b[1]), min(a[3], b[3])
                area = (a[2], low, b[0], high)
            elif b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0]):
                low, high = max(a[0], b[0]), min(a[2], b[2])
                area = (low, a[3], high, b[1])
            else:
                continue
            between = [n for n, c in slices.items() if n not in (first, second)
                       and c[0] < area[2] and area[0] < c[2] and c[1] < area[3] and area[1] < c[3]]
            if not between:
                gaps.append((first, second, area))
    if not gaps:
        report.unmeasured("channel_top", f"at most {limit} um", "no neighbouring slices")
        return

    # Tell the spine's gap by where the spine's cells sit
    spine_points = []
    for name, component in components.items():
        if name.startswith(spine_prefix) and component["xy"] is not None:
            spine_points.append((component["xy"][0] / units, component["xy"][1] / units))
    if not spine_points:
        report.unmeasured("channel_top", f"at most {limit} um", f"no placed cells named {spine_prefix}*")
        return
    plain = []
    for first, second, area in gaps:
        inside = sum(1 for x, y in spine_points if area[0] <= x < area[2] and area[1] <= y < area[3])
        width = area[2] - area[0] if slices[second][0] >= slices[first][2] else area[3] - area[1]
        if 2 * inside > len(spine_points):
            print(f"check_targets: spine between {first} and {second}, {width:.3f} um "
                  f"({inside} of {len(spine_points)} spine cells), not a plain channel")
        else:
            plain.append((first, second, width, inside))
    if len(plain) == len(gaps):
        report.unmeasured("channel_top", f"at most {limit} um", "no gap holds most of the spine's cells")
        return
    if not plain:
        report.unmeasured("channel_top", f"at most {limit} um", "no plain channel between slices")
        return
    for first, second, width, inside in sorted(plain, key=lambda p: slices[p[0]][0]):
        note = f"({inside} spine cells in it)" if inside else ""
        report.figure(f"channel_top_{first}_{second}", f"{width:.3f} um", f"at most {limit} um",
                      width <= limit + 1e-6, note)


def die_figures(design, args, report):
    """Die area against the block's goal, and its ratio against the strip's."""
    limit = f"at most {args.max_die_area:.0f} um2"
    if design["die"] is None:
        report.unmeasured("die_area_top", limit, "the DEF has no rectangular DIEAREA")
        return
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    area = width * height
    report.figure("die_area_top", f"{area:.0f} um2", limit, area <= args.max_die_area,
                  f"({width:.3f} x {height:.3f} um)")
    if args.ratio_goal:
        print(f"figure: die_ratio_top {width / height:.2f}:1 (goal about {args.ratio_goal:g}:1, reported, not judged)")


def share_figures(level, counts, areas, args, report):
    report.figure(f"slvt_share_{level}", f"{percent(counts['slvt'] / counts['cells'])}",
                  f"at most {percent(args.max_slvt)}", counts["slvt"] <= args.max_slvt * counts["cells"],
                  f"({counts['slvt']} of {counts['cells']} cells)")
    report.figure(f"hold_buffer_area_{level}", f"{percent(areas['hold'] / areas['cells'])}",
                  f"under {percent(args.max_hold)}", areas["hold"] < args.max_hold * areas["cells"],
                  f"({counts['hold']} cells named {args.hold_prefix}N, {areas['hold']:.1f} of {areas['cells']:.1f} um2)")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="The specification's slice utilization of 62% is read as a ceiling for the routed slice, "
               "since the core is sized to reach it once routed; the floor keeps the slice from being "
               "oversized and matches the placement check.")
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("def_file")
    parser.add_argument("--design", help="design name that the DEF must hold, c2c_LEVEL unless given")
    parser.add_argument("--slices", type=int, default=6, help="slice instances placed in the block")
    parser.add_argument("--limits", help="sign-off limits file whose die_area_um2 goal bounds the die")
    parser.add_argument("--max-die-area", type=float, help="um2, in place of the limits file's goal")
    parser.add_argument("--ratio-goal", type=float, help="die width over height that the strip asks for, reported only")
    parser.add_argument("--slice-def", help="slice DEF whose cells count once for each slice in the block figures")
    parser.add_argument("--slice-lef", default="build/c2c_slice/c2c_slice.lef")
    parser.add_argument("--slice-master", default="c2c_slice")
    parser.add_argument("--spine-prefix", default="u_spine.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--min-utilization", type=float, default=0.50)
    parser.add_argument("--max-utilization", type=float, default=0.62)
    parser.add_argument("--max-channel", type=float, default=12.0, help="um")
    parser.add_argument("--max-slvt", type=float, default=0.28)
    parser.add_argument("--max-hold", type=float, default=0.07)
    parser.add_argument("--hold-prefix", default="hold",
                        help="name prefix of the buffers that hold repair inserts, followed by a number")
    args = parser.parse_args()
    report = Report()

    # Take the die area goal from the sign-off limits
    if args.limits and args.max_die_area is None:
        try:
            with open(args.limits, "rb") as handle:
                goals = tomllib.load(handle).get("goal", [])
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"check_targets: FAIL: cannot read {args.limits}: {error}")
            return 1
        areas = [goal.get("max") for goal in goals if goal.get("figure") == "die_area_um2"]
        if len(areas) != 1 or not isinstance(areas[0], (int, float)):
            print(f"check_targets: FAIL: {args.limits} holds {len(areas)} die_area_um2 goals with a max, expected 1")
            return 1
        args.max_die_area = float(areas[0])

    # Read the kit and the slice abstract
    lefs = [os.path.join(args.platform, "lef", CELL_LEFS.format(vt)) for vt in ("L", "R", "SL")]
    lefs += [os.path.join(args.platform, "lef", name + ".lef") for name in MACRO_LEFS]
    if args.level == "top":
        lefs.append(args.slice_lef)
    missing = [path for path in lefs + [args.def_file] + ([args.slice_def] if args.slice_def else [])
               if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"check_targets: FAIL: {path} is missing")
        print("check_targets: nothing measured, 1 failed")
        return 1
    masters, sites = read_lefs(lefs)
    print(f"check_targets: reading {args.def_file}")
    design = read_def(args.def_file)
    expected = args.design or f"c2c_{args.level}"
    if design["name"] != expected:
        report.unmeasured(f"design_{args.level}", expected, f"the DEF holds {design['name']}")

    # Tally the level's own cells
    counts, areas, blocks = tally(design, masters, args.hold_prefix)
    excluded = ", ".join(f"{n} {kind}" for kind, n in sorted(counts["excluded"].items())) or "none"
    print(f"check_targets: {counts['cells']} standard cells, {areas['cells']:.1f} um2; "
          f"left out: {excluded}; blocks: " + (", ".join(f"{n} {m}" for m, n in sorted(blocks.items())) or "none"))
    if counts["missing"]:
        report.unmeasured(f"cells_{args.level}", "every master in the LEF files",
                          f"{len(counts['missing'])} masters without a size, such as {sorted(counts['missing'])[0]}")
        print(f"check_targets: {report.failures} failed")
        return 1
    if counts["cells"] == 0:
        report.unmeasured(f"cells_{args.level}", "at least one standard cell", "no standard cells")
        print(f"check_targets: {report.failures} failed")
        return 1

    # Utilization of the slice core
    if args.level == "slice":
        limit = f"{percent(args.min_utilization)} to {percent(args.max_utilization)}"
        missing_sites = {row["site"] for row in design["rows"]} - set(sites)
        if not design["rows"] or missing_sites:
            report.unmeasured("utilization_slice", limit, "no rows, or rows of an unknown site")
        else:
            core = core_box(design, sites)
            core_area = (core[2] - core[0]) * (core[3] - core[1])
            used = areas["cells"] + areas["macros"]
            utilization = used / core_area
            report.figure("utilization_slice", percent(utilization), limit,
                          args.min_utilization <= utilization <= args.max_utilization,
                          f"({areas['cells']:.1f} um2 cells + {areas['macros']:.1f} um2 macros "
                          f"in a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core)")

    # Slice count, die and channels between the slices at the top
    if args.level == "top":
        placed = blocks.get(args.slice_master, 0)
        report.figure("slices_top", str(placed), f"exactly {args.slices}", placed == args.slices,
                      f"(placed instances of {args.slice_master})")
        if args.max_die_area:
            die_figures(design, args, report)
        channels(design, masters, args.slice_master, args.spine_prefix, report, args.max_channel)

    # Threshold share and hold buffers of the level. The specification's
    # limits are of the block's cells: the slice, a whole partition, is held
    # to them too, while the top's own few cells are only reported.
    if args.level == "top":
        print(f"figure: slvt_share_top {percent(counts['slvt'] / counts['cells'])} "
              f"(not judged alone: {counts['slvt']} of {counts['cells']} cells)")
        print(f"figure: hold_buffer_area_top {percent(areas['hold'] / areas['cells'])} "
              f"(not judged alone: {counts['hold']} cells, {areas['hold']:.1f} of {areas['cells']:.1f} um2)")
    else:
        share_figures(args.level, counts, areas, args, report)

    # Add every slice to the top's own cells for the block
    if args.level == "top":
        instances = blocks.get(args.slice_master, 0)
        if not args.slice_def:
            report.unmeasured("slvt_share_block", f"at most {percent(args.max_slvt)}", "no --slice-def given")
            report.unmeasured("hold_buffer_area_block", f"under {percent(args.max_hold)}", "no --slice-def given")
        else:
            print(f"check_targets: reading {args.slice_def} for {instances} slices")
            slice_design = read_def(args.slice_def)
            slice_counts, slice_areas, _ = tally(slice_design, masters, args.hold_prefix)
            if slice_design["name"] != args.slice_master or slice_counts["missing"] or instances == 0:
                report.unmeasured("slvt_share_block", f"at most {percent(args.max_slvt)}",
                                  f"the slice DEF holds {slice_design['name']} with "
                                  f"{len(slice_counts['missing'])} unknown masters, {instances} instances")
            else:
                block_counts = {key: counts[key] + instances * slice_counts[key] for key in ("cells", "slvt", "hold")}
                block_areas = {key: areas[key] + instances * slice_areas[key] for key in ("cells", "hold")}
                share_figures("block", block_counts, block_areas, args, report)

    print(f"check_targets: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
