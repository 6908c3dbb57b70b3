#!/usr/bin/env python3
"""Top stream and PHY ports over the slice pins they connect to, and the spine's ports."""

import argparse
import glob
import os
import re
import sys

# A port may stand at most this far, horizontally, from its slice pin. The
# ports sit every second M5 track (0.096 um), the slice's PHY pins at that
# same pitch, so a run of ports pushed past a supply strap moves as a whole.
# 2 um allows a run of about 20 ports to shift and keeps the horizontal part of
# the port wire below the 2.43 um margin between the die edge and the slices.
LIMIT = 2.0

GROUPS = [
    ("north", re.compile(r"(?:tx|rx)(\d+)_.*")),
    ("south", re.compile(r"phy(\d+)_.*")),
]

# Orientations that keep a slice's north and south edges horizontal
MIRRORS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}

SHOWN_PER_GROUP = 5


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"check_ports: {'pass' if ok else 'FAIL'}: {text}")
        if not ok:
            self.failures += 1


def statements(lines, start, end_keyword, path):
    """Statements of a DEF section as (line number, tokens), up to END."""
    tokens = []
    first = None
    for number in range(start, len(lines)):
        line = lines[number]
        words = line.split()
        if not tokens and words[:2] == ["END", end_keyword]:
            return number
        if not words:
            continue
        if not tokens:
            if words[0] != "-":
                raise ParseError(f"{path}:{number + 1}: cannot parse '{line.strip()[:80]}'")
            first = number + 1
        tokens.extend(words)
        if tokens[-1] == ";":
            yield first, tokens[:-1]
            tokens = []
    raise ParseError(f"{path}: no END {end_keyword}")


def point(tokens, index, where):
    """A '( x y )' at tokens[index]."""
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise ParseError(f"{where}: cannot parse a point at '{' '.join(tokens[index:index + 4])}'")
    try:
        return (int(tokens[index + 1]), int(tokens[index + 2]))
    except ValueError:
        raise ParseError(f"{where}: cannot parse a point at '{' '.join(tokens[index:index + 4])}'")


def parse_component(tokens, where):
    if len(tokens) < 3:
        raise ParseError(f"{where}: cannot parse component '{' '.join(tokens)}'")
    name, master = tokens[1], tokens[2]
    placement = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ParseError(f"{where}: cannot parse '{' '.join(tokens[index:index + 4])}' in component {name}")
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            placement = (point(tokens, index + 2, where), tokens[index + 6] if index + 6 < len(tokens) else None)
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
            index += 3
        else:
            raise ParseError(f"{where}: cannot parse '+ {keyword}' in component {name}")
    return name, master, placement


def parse_pin(tokens, where):
    if len(tokens) < 5 or tokens[2:4] != ["+", "NET"]:
        raise ParseError(f"{where}: cannot parse pin '{' '.join(tokens[:6])}'")
    pin = {"name": tokens[1], "net": tokens[4], "ports": [], "special": False, "direction": None}
    index = 5
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ParseError(f"{where}: cannot parse '{' '.join(tokens[index:index + 4])}' in pin {pin['name']}")
        keyword = tokens[index + 1]
        if keyword == "SPECIAL":
            pin["special"] = True
            index += 2
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index + 2]
            index += 3
        elif keyword == "PORT":
            pin["ports"].append({"shapes": [], "placement": None})
            index += 2
        elif keyword == "LAYER":
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "placement": None})
            index += 3
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, high = point(tokens, index, where), point(tokens, index + 4, where)
            pin["ports"][-1]["shapes"].append((low, high))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "placement": None})
            if index + 6 >= len(tokens):
                raise ParseError(f"{where}: pin {pin['name']} has a placement without an orientation")
            pin["ports"][-1]["placement"] = (point(tokens, index + 2, where), tokens[index + 6])
            index += 7
        else:
            raise ParseError(f"{where}: cannot parse '+ {keyword}' in pin {pin['name']}")
    return pin


NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE",
                "SHIELDNET", "VPIN", "SUBNET", "XTALK", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "SHAPE",
                "MASK", "VIRTUAL", "RECT"}


def parse_net(tokens, where):
    if len(tokens) < 2:
        raise ParseError(f"{where}: cannot parse net '{' '.join(tokens)}'")
    name = tokens[1]
    terminals = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise ParseError(f"{where}: cannot parse terminal '{' '.join(tokens[index:index + 5])}' in net {name}")
        terminals.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    if index < len(tokens) and tokens[index] != "+":
        raise ParseError(f"{where}: cannot parse '{' '.join(tokens[index:index + 4])}' in net {name}")
    # Only the keywords after '+' are read past the terminals
    for position in range(index, len(tokens)):
        if tokens[position] == "+":
            if position + 1 >= len(tokens) or tokens[position + 1] not in NET_KEYWORDS:
                raise ParseError(f"{where}: cannot parse '+ {' '.join(tokens[position + 1:position + 3])}' "
                                 f"in net {name}")
    return name, terminals


def read_def(path):
    lines = open(path).read().split("\n")
    design = {"components": {}, "pins": {}, "nets": {}}
    found = {}
    number = 0
    while number < len(lines):
        words = lines[number].split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            design["die"] = (point(words, 1, f"{path}:{number + 1}"), point(words, 5, f"{path}:{number + 1}"))
        elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]) and len(words) == 3 and words[2] == ";":
            section = words[0]
            declared = int(words[1])
            count = 0
            body = statements(lines, number + 1, section, path)
            while True:
                try:
                    where, tokens = next(body)
                except StopIteration as stop:
                    number = stop.value
                    break
                where = f"{path}:{where}"
                count += 1
                if section == "COMPONENTS":
                    name, master, placement = parse_component(tokens, where)
                    design["components"][name] = {"master": master, "placement": placement}
                elif section == "PINS":
                    pin = parse_pin(tokens, where)
                    design["pins"][pin["name"]] = pin
                else:
                    name, terminals = parse_net(tokens, where)
                    design["nets"][name] = terminals
            if count != declared:
                raise ParseError(f"{path}: {section} declares {declared} entries and holds {count}")
            found[section] = count
        number += 1
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in found:
            raise ParseError(f"{path}: no {section} section")
    for key in ("units", "die"):
        if key not in design:
            raise ParseError(f"{path}: no {'UNITS DISTANCE MICRONS' if key == 'units' else 'DIEAREA'}")
    return design


LEF_SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "FOREIGN", "CLASS", "SYMMETRY",
               "ORIGIN", "SITE", "USE", "SHAPE", "PROPERTY")


def read_block_lef(path):
    """Size and pin boxes of the one macro of an abstract LEF, read strictly."""
    macros = {}
    macro = None
    pin = None
    in_port = False
    in_obs = False
    in_units = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if in_units:
            if keyword == "END" and words[1:] == ["UNITS"]:
                in_units = False
            elif keyword != "DATABASE":
                raise ParseError(f"{where}: cannot parse '{line.strip()[:80]}'")
        elif keyword == "UNITS":
            in_units = True
        elif keyword == "MACRO" and macro is None:
            macro = {"name": words[1], "size": None, "pins": {}}
        elif keyword == "SIZE" and macro and pin is None and len(words) >= 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and macro and pin is None and not in_obs:
            pin = {"name": words[1], "direction": None, "rects": []}
        elif keyword == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif keyword == "PORT" and pin:
            in_port = True
        elif keyword == "OBS" and macro and pin is None:
            in_obs = True
        elif keyword == "LAYER" and (in_port or in_obs):
            pass
        elif keyword == "RECT" and (in_port or in_obs):
            values = [word for word in words[1:] if word != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            try:
                x0, y0, x1, y1 = (float(value) for value in values)
            except ValueError:
                raise ParseError(f"{where}: cannot parse '{line.strip()[:80]}'")
            if in_port:
                pin["rects"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword == "END" and len(words) == 1 and (in_port or in_obs):
            in_port = in_obs = False
        elif keyword == "END" and pin and words[1:2] == [pin["name"]]:
            macro["pins"][pin["name"]] = pin
            pin = None
        elif keyword == "END" and macro and words[1:2] == [macro["name"]]:
            macros[macro["name"]] = macro
            macro = None
        elif keyword == "END" and words[1:2] == ["LIBRARY"]:
            break
        elif keyword in LEF_SKIPPED or keyword.startswith("ANTENNA"):
            pass
        else:
            raise ParseError(f"{where}: cannot parse '{line.strip()[:80]}'")
    if macro is not None or pin is not None:
        raise ParseError(f"{path}: ends inside {'pin ' + pin['name'] if pin else 'macro ' + macro['name']}")
    if len(macros) != 1:
        raise ParseError(f"{path}: holds {len(macros)} macros, not one")
    block = next(iter(macros.values()))
    if block["size"] is None:
        raise ParseError(f"{path}: macro {block['name']} has no SIZE")
    for name, pin in block["pins"].items():
        if not pin["rects"]:
            raise ParseError(f"{path}: pin {name} has no shape")
    return block


def read_cell_directions(paths):
    """Signal pin directions of every cell of the kit's LEFs."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {})
            elif words[0] == "PIN" and cell is not None:
                pin = words[1]
                cell[pin] = None
            elif words[0] == "DIRECTION" and pin:
                cell[pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                del cell[pin]
                pin = None
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and cell is not None and len(words) > 1 and words[1] in cells \
                    and cells[words[1]] is cell:
                cell = None
    return cells


def transform(x, y, size, placement, orientation):
    """A point of the slice's frame in the top's frame."""
    width, height = size
    flip_x, flip_y = MIRRORS[orientation]
    return (placement[0] + (width - x if flip_x else x), placement[1] + (height - y if flip_y else y))


def port_centre(port, units):
    """Centre of a placed port's first shape, in um."""
    (px, py), orientation = port["placement"]
    (lx, ly), (hx, hy) = port["shapes"][0]
    flip_x, flip_y = MIRRORS[orientation]
    x = (px + (-(lx + hx) if flip_x else lx + hx) / 2) / units
    y = (py + (-(ly + hy) if flip_y else ly + hy) / 2) / units
    return x, y


def check_spine(report, design, names, span, count):
    scan_width = 3 * count + 1
    expected = {"core_clk", "core_rst_n", "sync_pulse", "scan_en"}
    expected |= {f"scan_{way}[{bit}]" for way in ("in", "out") for bit in range(scan_width)}
    missing = sorted(expected - set(names))
    extra = sorted(set(names) - expected)
    for label, found in (("missing", missing), ("not expected", extra)):
        if found:
            print(f"check_ports: FAIL: spine: {len(found)} ports {label}: {', '.join(found[:8])}"
                  + (" and more" if len(found) > 8 else ""))
    west, east = count // 2 - 1, count // 2
    if west not in span or east not in span:
        report.check(False, f"spine: no slices {west} and {east} to bound it")
        return
    low, high = span[west][1], span[east][0]
    units = design["units"]
    die_top = design["die"][1][1] / units
    faults = []
    for name in sorted(set(names) & expected):
        placed = [port for port in design["pins"][name]["ports"] if port["placement"] and port["shapes"]]
        if len(placed) != 1 or placed[0]["placement"][1] not in MIRRORS:
            faults.append(f"port {name} has {len(placed)} placed shapes")
            continue
        x, y = port_centre(placed[0], units)
        if abs(y - die_top) > 0.5:
            faults.append(f"port {name} at y {y:.3f} um is not on the north edge of the die")
        elif not low < x < high:
            faults.append(f"port {name} at x {x:.3f} um is outside the spine (x {low:.3f} to {high:.3f} um)")
    for fault in faults[:SHOWN_PER_GROUP]:
        print(f"check_ports: FAIL: {fault}")
    if len(faults) > SHOWN_PER_GROUP:
        print(f"check_ports: FAIL: spine: {len(faults) - SHOWN_PER_GROUP} more faulty ports not shown")
    report.check(not (missing or extra or faults),
                 f"spine: {len(set(names) & expected)} of {len(expected)} ports (core_clk, core_rst_n, sync_pulse, "
                 f"scan_en, scan_in and scan_out [{scan_width - 1}:0]) on the north edge between u_slice{west} and "
                 f"u_slice{east} (x {low:.3f} to {high:.3f} um), {len(faults)} faulty, "
                 f"{len(missing)} missing, {len(extra)} not expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_def")
    parser.add_argument("slice_lef")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest horizontal offset in um")
    parser.add_argument("--slices", type=int, default=6, help="slices in the block, half of them west of the spine")
    args = parser.parse_args()
    report = Report()

    # Read the inputs
    cell_lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    for path in [args.top_def, args.slice_lef] + (cell_lefs or [os.path.join(args.platform, "lef")]):
        if not os.path.exists(path):
            print(f"check_ports: FAIL: {path} is missing")
            print("check_ports: 1 failed")
            return 1
    print(f"check_ports: reading {args.top_def} and {args.slice_lef}")
    try:
        block = read_block_lef(args.slice_lef)
        design = read_def(args.top_def)
    except ParseError as error:
        print(f"check_ports: FAIL: {error}")
        print("check_ports: 1 failed")
        return 1
    cells = read_cell_directions(cell_lefs)
    units = design["units"]
    components = design["components"]
    die_low, die_high = design["die"]

    # Find the slices and their placements
    slices = {}
    for name, component in components.items():
        if component["master"] != block["name"]:
            continue
        if component["placement"] is None:
            report.check(False, f"{name} is not placed")
            continue
        xy, orientation = component["placement"]
        if orientation not in MIRRORS:
            report.check(False, f"{name} has orientation {orientation}, which turns its pin edges; "
                         f"only {', '.join(MIRRORS)} are handled")
            continue
        slices[name] = ((xy[0] / units, xy[1] / units), orientation)
    print(f"check_ports: {len(slices)} slices: "
          + ", ".join(f"{name} {orientation}" for name, (_, orientation) in sorted(slices.items())))
    report.check(len(slices) == args.slices, f"{len(slices)} slices placed, {args.slices} expected")

    # Slices stand in one row, numbered west to east
    span = {}
    for name, ((x, _), _) in slices.items():
        number = re.search(r"(\d+)$", name)
        if number:
            span[int(number.group(1))] = (x, x + block["size"][0])
    order = sorted(span, key=lambda number: span[number][0])
    report.check(order == sorted(span), "slices west to east in the order "
                 + " ".join(str(number) for number in order))

    terminals_of = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst != "PIN":
                terminals_of.setdefault(inst, {})[pin] = net
    ports_on = {}
    for name, pin in design["pins"].items():
        ports_on.setdefault(pin["net"], []).append(name)

    def follow(port):
        """Slice pins, other ports and stopping cells reached from a port through one-input cells."""
        reached, other_ports, stops, unknown = [], [], [], []
        pending = [design["pins"][port]["net"]]
        seen_nets, seen_cells = set(), set()
        depth = 0
        while pending:
            net = pending.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            other_ports.extend(name for name in ports_on.get(net, []) if name != port)
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN" or inst in seen_cells:
                    continue
                master = components.get(inst, {}).get("master")
                if inst in slices:
                    reached.append((inst, pin))
                    continue
                if master == block["name"]:
                    stops.append(inst)
                    continue
                directions = cells.get(master)
                if directions is None:
                    unknown.append(f"{inst} ({master})")
                    continue
                inputs = [name for name, way in directions.items() if way == "INPUT"]
                outputs = [name for name, way in directions.items() if way == "OUTPUT"]
                if len(inputs) != 1 or len(outputs) != 1 or pin not in inputs + outputs:
                    stops.append(f"{inst} ({master})")
                    continue
                seen_cells.add(inst)
                depth += 1
                other = outputs[0] if pin == inputs[0] else inputs[0]
                if other in terminals_of.get(inst, {}):
                    pending.append(terminals_of[inst][other])
        return reached, other_ports, stops, unknown, depth

    # Measure every stream and PHY port against its slice pin
    groups = {}
    spine = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        group = next(((edge, int(match.group(1))) for edge, pattern in GROUPS
                      for match in [pattern.fullmatch(name)] if match), None)
        if group is None:
            spine.append(name)
            continue
        entry = groups.setdefault(group, {"count": 0, "worst": 0.0, "faults": [], "depth": 0, "slices": set(),
                                          "xs": []})
        entry["count"] += 1
        edge = group[0]

        placed = [port for port in pin["ports"] if port["placement"] and port["shapes"]]
        if len(placed) != 1 or placed[0]["placement"][1] not in MIRRORS:
            entry["faults"].append(f"port {name} has {len(placed)} placed shapes"
                                   + (f" in orientation {placed[0]['placement'][1]}" if len(placed) == 1 else ""))
            continue
        port_x, port_y = port_centre(placed[0], units)
        die_y = die_high[1] if edge == "north" else die_low[1]
        if abs(port_y - die_y / units) > 0.5:
            entry["faults"].append(f"port {name} at y {port_y:.3f} um is not on the {edge} edge of the die")
            continue

        reached, other_ports, stops, unknown, depth = follow(name)
        entry["depth"] = max(entry["depth"], depth)
        if unknown:
            entry["faults"].append(f"port {name} reaches cells of no known LEF: {', '.join(unknown[:3])}")
            continue
        if other_ports:
            entry["faults"].append(f"port {name} shares its path with port {other_ports[0]}")
            continue
        if len(reached) != 1:
            entry["faults"].append(
                f"port {name} reaches {'no slice pin' if not reached else f'{len(reached)} slice pins'}"
                + (f": {', '.join(f'{i}/{p}' for i, p in reached[:3])}" if reached else "")
                + (f", stops at {', '.join(stops[:3])}" if stops else ""))
            continue
        inst, slice_pin = reached[0]
        entry["slices"].add(inst)
        if inst != f"u_slice{group[1]}":
            entry["faults"].append(f"port {name} of slice {group[1]} reaches {inst}/{slice_pin}")
            continue
        slice_west, slice_east = span[group[1]]
        if not slice_west <= port_x <= slice_east:
            entry["faults"].append(f"port {name} at x {port_x:.3f} um is not in front of {inst} "
                                   f"(x {slice_west:.3f} to {slice_east:.3f} um)")
            continue
        entry["xs"].append(port_x)
        shape = block["pins"].get(slice_pin)
        if shape is None:
            entry["faults"].append(f"port {name} reaches {inst}/{slice_pin}, which {args.slice_lef} does not hold")
            continue
        x0 = min(rect[0] for rect in shape["rects"])
        y0 = min(rect[1] for rect in shape["rects"])
        x1 = max(rect[2] for rect in shape["rects"])
        y1 = max(rect[3] for rect in shape["rects"])
        origin, orientation = slices[inst]
        corners = [transform(x, y, block["size"], origin, orientation) for x, y in ((x0, y0), (x1, y1))]
        pin_x = (corners[0][0] + corners[1][0]) / 2
        pin_low, pin_high = sorted(corner[1] for corner in corners)
        slice_low, slice_high = origin[1], origin[1] + block["size"][1]
        on_edge = abs(pin_high - slice_high) < 1e-3 if edge == "north" else abs(pin_low - slice_low) < 1e-3
        if not on_edge:
            entry["faults"].append(f"port {name} reaches {inst}/{slice_pin}, which lies off the {edge} edge "
                                   f"of {inst} ({orientation})")
            continue
        offset = abs(port_x - pin_x)
        entry["worst"] = max(entry["worst"], offset)
        if offset > args.limit:
            entry["faults"].append(f"port {name} at x {port_x:.3f} um, {offset:.3f} um from {inst}/{slice_pin} "
                                   f"at x {pin_x:.3f} um")

    # Report by group
    numbers = sorted({int(re.search(r"(\d+)$", name).group(1)) for name in slices if re.search(r"(\d+)$", name)})
    for edge in ("north", "south"):
        for number in sorted(set(numbers) | {n for e, n in groups if e == edge}):
            entry = groups.get((edge, number))
            if entry is None:
                report.check(False, f"{edge}{number}: no ports")
                continue
            for fault in entry["faults"][:SHOWN_PER_GROUP]:
                print(f"check_ports: FAIL: {fault}")
            hidden = len(entry["faults"]) - SHOWN_PER_GROUP
            if hidden > 0:
                print(f"check_ports: FAIL: {edge}{number}: {hidden} more faulty ports not shown")
            report.check(not entry["faults"],
                         f"{edge}{number}: {entry['count']} ports over {', '.join(sorted(entry['slices'])) or 'no slice'}, "
                         f"worst {entry['worst']:.3f} um from the slice pin (at most {args.limit:g} um), "
                         f"{len(entry['faults'])} faulty, at most {entry['depth']} one-input cells on the way")
    if not groups:
        report.check(False, "no stream or PHY ports found")

    # Stream ports follow the slices west to east
    for edge in ("north", "south"):
        runs = [(number, groups[(edge, number)]["xs"]) for number in sorted(span)
                if groups.get((edge, number), {}).get("xs")]
        crossed = [f"{edge}{west} reaches x {max(xs):.3f} um, east of {edge}{east} at {min(later):.3f} um"
                   for (west, xs), (east, later) in zip(runs, runs[1:]) if max(xs) >= min(later)]
        for fault in crossed:
            print(f"check_ports: FAIL: {fault}")
        report.check(not crossed, f"{edge} ports in slice order west to east over {len(runs)} slices")

    # Clock, reset, sync, scan enable and every scan pin at the spine's north edge
    check_spine(report, design, spine, span, args.slices)

    print(f"check_ports: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
