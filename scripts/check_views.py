#!/usr/bin/env python3
# Timing views against flat port timing
import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r'(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|(\s+)|([^\s{}();:,"\\]+)|(.)', re.S)
EDGES = {"rising": "rise", "falling": "fall"}


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    found = []
    line = 1
    for match in TOKEN.finditer(text):
        if match[7] is not None:
            raise ParseError(f"line {line}: cannot read '{text[match.start():match.start() + 30]}'")
        word = match[2] or match[3] or match[6]
        if word is not None:
            found.append((word, line))
        line += match[0].count("\n")
    return found


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(text):
    words = tokens(text)
    index = 0

    def expect(word):
        nonlocal index
        if index >= len(words) or words[index][0] != word:
            where = words[index][1] if index < len(words) else "end"
            got = words[index][0] if index < len(words) else "end of file"
            raise ParseError(f"line {where}: expected '{word}', found '{got}'")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while index < len(words) and words[index][0] != ")":
            if words[index][0] != ",":
                values.append(unquote(words[index][0]))
            index += 1
        expect(")")
        return values

    def body(group):
        nonlocal index
        while True:
            if index >= len(words):
                raise ParseError(f"group {group.kind} ({', '.join(group.args)}) is not closed")
            word, line = words[index]
            if word == "}":
                index += 1
                return
            if word in "{}();:,":
                raise ParseError(f"line {line}: unexpected '{word}'")
            index += 1
            following = words[index][0] if index < len(words) else ""
            if following == ":":
                index += 1
                if index >= len(words):
                    raise ParseError(f"line {line}: attribute {word} has no value")
                group.attributes[word] = unquote(words[index][0])
                index += 1
                if index < len(words) and words[index][0] == ";":
                    index += 1
            elif following == "(":
                values = arguments()
                if index < len(words) and words[index][0] == "{":
                    index += 1
                    child = Group(word, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex[word].append(values)
                    if index < len(words) and words[index][0] == ";":
                        index += 1
            else:
                raise ParseError(f"line {line}: '{word}' is neither an attribute nor a group")

    root = Group("file", [])
    while index < len(words):
        word, line = words[index]
        index += 1
        values = arguments()
        expect("{")
        child = Group(word, values)
        body(child)
        root.groups.append(child)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ParseError(f"found {len(libraries)} library groups, expected 1")
    return libraries[0]


def numbers(values, what):
    result = []
    for value in values:
        for item in value.replace("\\", " ").split(","):
            item = item.strip()
            if not item:
                continue
            try:
                result.append(float(item))
            except ValueError:
                raise ParseError(f"{what}: '{item}' is not a number") from None
    return result


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    place = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return place, place + 1, (point - axis[place]) / (axis[place + 1] - axis[place])


def table_value(group, templates, point, what):
    values = numbers([item for entry in group.complex.get("values", []) for item in entry], what)
    if group.args and group.args[0] == "scalar":
        if len(values) != 1:
            raise ParseError(f"{what}: scalar table with {len(values)} values")
        return values[0]
    template = templates.get(group.args[0] if group.args else "")
    if template is None:
        raise ParseError(f"{what}: table template {group.args} is not defined")
    axes = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        if not index:
            raise ParseError(f"{what}: no index_{number}")
        if variable not in point:
            raise ParseError(f"{what}: table on {variable}, which the check does not read")
        axes.append((numbers(index[0], what), point[variable]))
    if len(axes) == 1:
        (axis, at), = axes
        if len(values) != len(axis):
            raise ParseError(f"{what}: {len(values)} values on an axis of {len(axis)}")
        low, high, share = interpolate(axis, at)
        return values[low] + share * (values[high] - values[low])
    if len(axes) == 2:
        (rows, row_at), (columns, column_at) = axes
        if len(values) != len(rows) * len(columns):
            raise ParseError(f"{what}: {len(values)} values in a table of {len(rows)} x {len(columns)}")
        row_low, row_high, row_share = interpolate(rows, row_at)
        column_low, column_high, column_share = interpolate(columns, column_at)

        def at(row, column):
            return values[row * len(columns) + column]

        low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
        high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
        return low + row_share * (high - low)
    raise ParseError(f"{what}: table of {len(axes)} dimensions")


def pins_of(cell):
    for child in cell.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            for pin in child.children("pin"):
                yield pin


def read_view(path, external_load):
    library = parse_liberty(Path(path).read_text())
    if library.attributes.get("time_unit") != "1ps":
        raise ParseError(f"time unit {library.attributes.get('time_unit')}, expected 1ps")
    unit = library.complex.get("capacitive_load_unit")
    if not unit or [float(unit[0][0]), unit[0][1].lower()] != [1.0, "ff"]:
        raise ParseError(f"capacitive load unit {unit}, expected 1 ff")
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ParseError(f"found {len(cells)} cells, expected 1")
    # Flat runs drive every input and clock with an ideal edge
    check_point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    output_point = {"input_net_transition": 0.0, "total_output_net_capacitance": external_load}
    arcs = {}
    directions = {}
    for pin in pins_of(cells[0]):
        name = pin.args[0]
        directions[name] = pin.attributes.get("direction", "")
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if clock is None:
                raise ParseError(f"pin {name}: timing group without related_pin")
            what = f"pin {name} {kind} from {clock}"
            check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            edge = re.fullmatch(r"(rising|falling)_edge", kind)
            if check:
                for rf in ("rise", "fall"):
                    for table in timing.children(f"{rf}_constraint"):
                        key = ("input", name, clock, EDGES[check[2]], check[1], rf)
                        value = table_value(table, templates, check_point, what)
                        arcs[key] = max(arcs.get(key, value), value)
            elif edge:
                # A timer takes the least of parallel arcs as the early
                # delay and the greatest as the late one
                for rf in ("rise", "fall"):
                    for table in timing.children(f"cell_{rf}"):
                        value = table_value(table, templates, output_point, what)
                        for side, pick in (("max", max), ("min", min)):
                            key = ("output", name, clock, EDGES[edge[1]], side, rf)
                            arcs[key] = pick(arcs.get(key, value), value)
            elif kind == "combinational":
                arcs[("through", name, clock, "-", "max", "-")] = None
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"):
                raise ParseError(f"{what}: timing type {kind} is not read")
    return arcs, directions


FLAT_LINE = re.compile(r"^(input|output) (\S+) (\S+) (rise|fall) (setup|hold|max|min) (rise|fall) (-?[0-9.]+(?:e-?\d+)?)$")


def read_flat(path):
    figures = {}
    corner = None
    untimed = set()
    done = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("corner "):
            corner = line.split()[1]
            continue
        if line.startswith("untimed "):
            untimed.add(line.split()[1])
            continue
        if line == "end":
            done = True
            continue
        match = FLAT_LINE.match(line)
        if not match:
            raise ParseError(f"{path}:{number}: cannot read '{line}'")
        kind, port, clock, edge, side, rf, value = match.groups()
        figures[(kind, port, clock, edge, side, rf)] = float(value)
    if corner is None or not done:
        raise ParseError(f"{path}: no corner line or no end line, the flat run did not finish")
    return corner, figures, untimed


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description="Compare a timing view with flat port timing")
    parser.add_argument("view")
    parser.add_argument("flat")
    parser.add_argument("--corner", required=True, help="corner that both files must be of (SS, TT or FF)")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference that passes, ps")
    parser.add_argument("--load", type=float, default=0.0, help="external load of the flat run on every output, fF")
    parser.add_argument("--all", action="store_true", help="print every failure, not the first 40")
    parser.add_argument("--pending", help="open items file: an arc over the tolerance on a port group whose key "
                        "views_GROUP is listed there is reported as open, not failed")
    options = parser.parse_args()
    name = Path(options.view).name

    try:
        arcs, directions = read_view(options.view, options.load)
        corner, figures, untimed = read_flat(options.flat)
    except (OSError, ParseError, ValueError) as error:
        print(f"check-views: FAIL: {name}: cannot read: {error}")
        return 1
    if corner != options.corner:
        print(f"check-views: FAIL: {name}: flat figures are of corner {corner}, expected {options.corner}")
        return 1

    failures = []
    through = [key[1] for key in arcs if key[0] == "through"]
    if through:
        failures.append(f"{len(through)} combinational arcs to outputs, which the flat run does not time, "
                        f"for example {through[:3]}")
    arcs = {key: value for key, value in arcs.items() if key[0] != "through"}

    only_view = sorted(set(arcs) - set(figures))
    only_flat = sorted(set(figures) - set(arcs))
    shown = None if options.all else 10
    for key in only_view[:shown]:
        failures.append(f"{key[1]}: view has a {key[4]} {key[5]} arc from {key[2]} {key[3]} that flat timing has no path for")
    for key in only_flat[:shown]:
        failures.append(f"{key[1]}: flat timing has a {key[4]} {key[5]} path from {key[2]} {key[3]} that the view has no arc for")
    for extra, label in ((len(only_view) - 10, "view"), (len(only_flat) - 10, "flat")):
        if extra > 0 and not options.all:
            failures.append(f"and {extra} more keys only in the {label} figures")

    listed = set()
    if options.pending:
        try:
            with open(options.pending) as handle:
                for line in handle:
                    words = line.split()
                    if words and not words[0].startswith("#"):
                        listed.add(words[0])
        except OSError as error:
            print(f"check-views: FAIL: {name}: cannot read the open items: {error}")
            return 1
    opened = {}

    worst = {}
    compared = 0
    for key in sorted(set(arcs) & set(figures)):
        kind, port, clock, edge, side, rf = key
        difference = arcs[key] - figures[key]
        compared += 1
        group = (kind, port_group(port), side)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port, rf, arcs[key], figures[key])
        if abs(difference) > options.tolerance and f"views_{port_group(port)}" in listed:
            opened[port_group(port)] = max(opened.get(port_group(port), 0.0), abs(difference))
        elif abs(difference) > options.tolerance:
            failures.append(f"{port}: {side} {rf} from {clock}: view {arcs[key]:.2f} ps, flat {figures[key]:.2f} ps, "
                            f"difference {difference:+.2f} ps over {options.tolerance} ps")

    print(f"check-views: {name} at {corner}: {compared} arcs compared, tolerance {options.tolerance} ps, "
          f"{len(untimed)} ports untimed in both")
    print(f"check-views: {'kind':<7} {'ports':<22} {'side':<5} {'worst':>9}  {'port':<20} {'view':>9} {'flat':>9}")
    for (kind, group, side), (difference, port, rf, view, flat) in sorted(worst.items()):
        print(f"check-views: {kind:<7} {group:<22} {side:<5} {difference:+9.2f}  {port + ' ' + rf:<20} {view:9.2f} {flat:9.2f}")
    for group, difference in sorted(opened.items()):
        print(f"check-views: open: {name}: {group} up to {difference:.2f} ps off (views_{group} listed in the open items)")
    if not compared:
        failures.append("no arc was compared")
    if failures:
        for failure in failures if options.all else failures[:40]:
            print(f"check-views: FAIL: {name}: {failure}")
        if len(failures) > 40 and not options.all:
            print(f"check-views: FAIL: {name}: and {len(failures) - 40} more")
        print(f"check-views: FAIL: {name}: {len(failures)} failures")
        return 1
    if opened:
        print(f"check-views: PASS: {name}: every arc within {options.tolerance} ps of flat timing but those of "
              f"the open items above")
    else:
        print(f"check-views: PASS: {name}: every arc within {options.tolerance} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
