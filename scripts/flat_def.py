#!/usr/bin/env python3
# Flat supply view of the top
import argparse
import re
import sys

SECTIONS_SKIPPED = {"ROW", "TRACKS", "GCELLGRID", "NONDEFAULTRULES", "PINS", "NETS", "BLOCKAGES",
                    "FILLS", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "STYLES", "SCANCHAINS"}
HEADER_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "HISTORY",
                   "TECHNOLOGY"}
# Mirror factors in x and y of each orientation without rotation
ORIENTS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
ORIENT_NAMES = {factors: name for name, factors in ORIENTS.items()}


class DefError(Exception):
    pass


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def statements(lines, first, end_keyword):
    """Yield (first line, last line, tokens) of each statement up to END end_keyword."""
    tokens, start = [], None
    for number in range(first, len(lines)):
        line = lines[number]
        if line.split()[:2] == ["END", end_keyword]:
            if tokens:
                raise DefError(f"line {start + 1}: statement not closed before END {end_keyword}")
            return
        for token in tokens_of(line):
            if start is None:
                start = number
            if token == ";":
                yield start, number, tokens
                tokens, start = [], None
            else:
                tokens.append(token)
    raise DefError(f"no END {end_keyword}")


def section_end(lines, first, keyword):
    for number in range(first, len(lines)):
        if lines[number].split()[:2] == ["END", keyword]:
            return number
    raise DefError(f"line {first + 1}: no END {keyword}")


# Read masters' sizes and the technology's vias from LEF
def read_lef(paths, dbu):
    sizes, vias = {}, {}
    for path in paths:
        macro, via, layer = None, None, None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                elif words[0] == "VIA" and macro is None and len(words) >= 2:
                    via, layer = words[1], None
                    vias[via] = []
                elif words[0] == "LAYER" and via:
                    layer = words[1]
                elif words[0] == "RECT" and via:
                    coordinates = [round(float(word) * dbu) for word in words[1:5]]
                    vias[via].append((layer, *coordinates))
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via):
                    macro = via = None
    return sizes, vias


def mirrored_rects(rects, factor_x, factor_y):
    result = []
    for layer, x0, y0, x1, y1 in rects:
        xs = sorted((x0 * factor_x, x1 * factor_x))
        ys = sorted((y0 * factor_y, y1 * factor_y))
        result.append((layer, xs[0], ys[0], xs[1], ys[1]))
    return sorted(result)


class Block:
    """A routed block: its cells, its own vias and its supply wiring."""

    def __init__(self, path, sizes, tech_vias):
        with open(path) as file:
            self.lines = file.read().split("\n")
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.via_text = {}
        self.via_rects = {}
        self.via_generated = {}
        self.cells = []
        self.wiring = {}
        self.sizes = sizes
        self.tech_vias = tech_vias
        self.parse()

    def parse(self):
        number = 0
        while number < len(self.lines):
            words = self.lines[number].split()
            if not words or words[0].startswith("#"):
                number += 1
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                self.design = words[1]
            elif keyword == "UNITS":
                self.units = int(words[3])
            elif keyword == "DIEAREA":
                values = [int(token) for token in tokens_of(self.lines[number]) if re.fullmatch(r"-?\d+", token)]
                if len(values) != 4:
                    raise DefError(f"{self.path}:{number + 1}: die area is not a rectangle")
                self.die = tuple(values)
            elif keyword == "VIAS":
                number = self.parse_vias(number + 1)
            elif keyword == "COMPONENTS":
                number = self.parse_components(number + 1, int(words[1]))
            elif keyword == "SPECIALNETS":
                number = self.parse_special(number + 1)
            elif keyword in SECTIONS_SKIPPED:
                if keyword not in ("ROW", "TRACKS", "GCELLGRID"):
                    number = section_end(self.lines, number + 1, keyword)
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            elif keyword not in HEADER_KEYWORDS:
                raise DefError(f"{self.path}:{number + 1}: unparsed line '{self.lines[number]}'")
            number += 1
        if not (self.design and self.units and self.die and self.cells and self.wiring):
            raise DefError(f"{self.path}: no design name, units, die area, cells or supply wiring")

    def parse_vias(self, first):
        end = section_end(self.lines, first, "VIAS")
        for start, _, tokens in statements(self.lines, first, "VIAS"):
            line_number = start + 1
            if tokens[0] != "-":
                raise DefError(f"{self.path}:{line_number}: unparsed via '{' '.join(tokens)}'")
            name = tokens[1]
            self.via_text[name] = " ".join(tokens[2:])
            if "VIARULE" in tokens:
                # A generated via is centred on its origin unless it is shifted or patterned
                self.via_generated[name] = not {"ORIGIN", "OFFSET", "PATTERN"} & set(tokens)
                continue
            rects = []
            for index, token in enumerate(tokens):
                if token == "RECT":
                    layer = tokens[index + 1]
                    x0, y0, x1, y1 = (int(tokens[index + position]) for position in (3, 4, 7, 8))
                    rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif token == "POLYGON":
                    raise DefError(f"{self.path}:{line_number}: polygon in via {name}")
            if not rects:
                raise DefError(f"{self.path}:{line_number}: via {name} has no rectangle")
            self.via_rects[name] = rects
        return end

    def parse_components(self, first, count):
        end = section_end(self.lines, first, "COMPONENTS")
        for start, _, tokens in statements(self.lines, first, "COMPONENTS"):
            line_number = start + 1
            if tokens[0] != "-" or len(tokens) < 3:
                raise DefError(f"{self.path}:{line_number}: unparsed component '{' '.join(tokens)}'")
            name, master = tokens[1], tokens[2]
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                    if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                        raise DefError(f"{self.path}:{line_number}: unparsed placement of {name}")
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            if place is None:
                raise DefError(f"{self.path}:{line_number}: {name} is not placed")
            if place[2] not in ORIENTS:
                raise DefError(f"{self.path}:{line_number}: {name} is turned ({place[2]})")
            if master not in self.sizes:
                raise DefError(f"{self.path}:{line_number}: no LEF size for {master}")
            self.cells.append((name, master, *place))
        if len(self.cells) != count:
            raise DefError(f"{self.path}: {len(self.cells)} components, the header says {count}")
        return end

    def parse_special(self, first):
        end = section_end(self.lines, first, "SPECIALNETS")
        for start, _, tokens in statements(self.lines, first, "SPECIALNETS"):
            line_number = start + 1
            if tokens[0] != "-":
                raise DefError(f"{self.path}:{line_number}: unparsed special net")
            self.wiring[tokens[1]] = self.parse_routing(tokens, line_number)
        return end

    def parse_routing(self, tokens, line_number):
        """Split a special net into shapes: (layer, width, shape, items), items being points and vias."""
        where = f"{self.path}:{line_number}"
        segments = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            index = tokens.index(")", index) + 1
        while index < len(tokens):
            if tokens[index] != "+":
                raise DefError(f"{where}: unparsed token '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP"):
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                index = self.parse_wires(tokens, index, segments, where)
            elif keyword == "RECT":
                layer = tokens[index]
                x0, y0, x1, y1 = (int(tokens[index + position]) for position in (2, 3, 6, 7))
                segments.append((layer, None, None, [("rect", x0, y0, x1, y1)]))
                index += 9
            else:
                raise DefError(f"{where}: special wiring '+ {keyword}' is not handled")
        if not segments:
            raise DefError(f"{where}: special net without wiring")
        return segments

    def parse_wires(self, tokens, index, segments, where):
        while True:
            layer, width = tokens[index], int(tokens[index + 1])
            index += 2
            shape = None
            while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[index + 1] != "SHAPE":
                    raise DefError(f"{where}: '+ {tokens[index + 1]}' in wiring is not handled")
                shape = tokens[index + 2]
                index += 3
            items = []
            last = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3):
                        raise DefError(f"{where}: unparsed point {' '.join(values)}")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y)
                    items.append(("point", x, y, values[2:]))
                    index = close + 1
                elif tokens[index] in ("DO", "MASK"):
                    raise DefError(f"{where}: '{tokens[index]}' in wiring is not handled")
                else:
                    name = tokens[index]
                    if name not in self.via_text and name not in self.tech_vias:
                        raise DefError(f"{where}: unknown via {name}")
                    items.append(("via", name))
                    index += 1
            if not items or items[0][0] != "point":
                raise DefError(f"{where}: wire on {layer} without a start point")
            segments.append((layer, width, shape, items))
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
                continue
            return index


class Placement:
    """Where a block instance stands in its parent."""

    def __init__(self, block, x, y, orient):
        if orient not in ORIENTS:
            raise DefError(f"block placed turned ({orient})")
        self.factor_x, self.factor_y = ORIENTS[orient]
        self.name = orient
        self.x, self.y = x, y
        self.die = block.die

    def point(self, x, y):
        x0, y0, x1, y1 = self.die
        return (self.x + (x - x0 if self.factor_x > 0 else x1 - x),
                self.y + (y - y0 if self.factor_y > 0 else y1 - y))

    def box(self, x0, y0, x1, y1):
        corner0, corner1 = self.point(x0, y0), self.point(x1, y1)
        return (min(corner0[0], corner1[0]), min(corner0[1], corner1[1]),
                max(corner0[0], corner1[0]), max(corner0[1], corner1[1]))

    def orient(self, orient):
        factor_x, factor_y = ORIENTS[orient]
        return ORIENT_NAMES[(factor_x * self.factor_x, factor_y * self.factor_y)]


class Vias:
    """Vias of the merged view: the top's, then the block's under names that cannot clash."""

    def __init__(self, top_text, block):
        self.text = dict(top_text)
        self.block = block
        self.names = {}

    def name(self, via, placement):
        factors = (placement.factor_x, placement.factor_y)
        if (via, factors) in self.names:
            return self.names[(via, factors)]
        block = self.block
        rects = block.via_rects.get(via) or block.tech_vias.get(via)
        if factors == (1, 1):
            symmetric = True
        elif rects:
            mirrored = mirrored_rects(rects, *factors)
            symmetric = mirrored == sorted(rects)
        elif block.via_generated[via]:
            symmetric = True
        else:
            raise DefError(f"generated via {via} of {block.design} is shifted and cannot be mirrored")
        if symmetric and via not in block.via_text:
            self.names[(via, factors)] = via
            return via
        if symmetric:
            name, text = via, block.via_text[via]
        else:
            name = f"{via}_{ORIENT_NAMES[factors]}"
            text = " ".join(f"+ RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )" for layer, x0, y0, x1, y1 in mirrored)
        if self.text.get(name, text) != text:
            name = f"{block.design}_{name}"
        if self.text.get(name, text) != text:
            raise DefError(f"via {name} is defined twice, differently")
        self.text[name] = text
        self.names[(via, factors)] = name
        return name


def wiring_lines(block, net, placement, vias):
    lines = []
    for layer, width, shape, items in block.wiring[net]:
        if items[0][0] == "rect":
            x0, y0, x1, y1 = placement.box(*items[0][1:])
            lines.append(f"+ RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
            continue
        words = [layer, str(width)]
        if shape:
            words += ["+ SHAPE", shape]
        for item in items:
            if item[0] == "point":
                x, y = placement.point(item[1], item[2])
                words.append(" ".join(["(", str(x), str(y), *item[3], ")"]))
            else:
                words.append(vias.name(item[1], placement))
        lines.append(" ".join(words))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Top layout with the cells and supply wiring of its blocks")
    parser.add_argument("top", help="routed top DEF")
    parser.add_argument("block", help="routed block DEF, placed wherever the top holds an instance of it")
    parser.add_argument("output", help="flat DEF to write")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and block LEF")
    parser.add_argument("--instances", type=int, help="instances of the block that the top must hold")
    args = parser.parse_args()

    # Read the block and its masters
    sizes, tech_vias = read_lef(args.lef, 1000)
    print(f"flat: {len(sizes)} masters and {len(tech_vias)} technology vias from {len(args.lef)} LEF files")
    block = Block(args.block, sizes, tech_vias)
    if block.units != 1000:
        raise DefError(f"{args.block}: {block.units} units per micron, not 1000")
    x0, y0, x1, y1 = block.die
    if sizes.get(block.design) != (x1 - x0, y1 - y0):
        raise DefError(f"{block.design}: LEF size {sizes.get(block.design)} differs from the die area {block.die}")
    shapes = {net: len(segments) for net, segments in block.wiring.items()}
    print(f"flat: {block.design} holds {len(block.cells)} cells, supply shapes {shapes}")

    with open(args.top) as file:
        lines = file.read().split("\n")
    units = next((line.split() for line in lines if line.split()[:1] == ["UNITS"]), None)
    if units is None or units[3] != str(block.units):
        raise DefError(f"{args.top}: units differ from those of {args.block}")

    # Find the block's instances in the top
    components = next((number for number, line in enumerate(lines) if line.split()[:1] == ["COMPONENTS"]), None)
    if components is None:
        raise DefError(f"{args.top}: no components")
    instances = []
    instance_lines = set()
    top_names = set()
    for first, last, tokens in statements(lines, components + 1, "COMPONENTS"):
        if tokens[0] != "-" or len(tokens) < 3:
            raise DefError(f"{args.top}:{first + 1}: unparsed component")
        if tokens[2] != block.design:
            top_names.add(tokens[1])
            continue
        status = next((index for index, token in enumerate(tokens) if token in ("FIXED", "PLACED")), None)
        if status is None or tokens[status + 1] != "(":
            raise DefError(f"{args.top}:{first + 1}: {tokens[1]} is not placed")
        instances.append((tokens[1], Placement(block, int(tokens[status + 2]), int(tokens[status + 3]),
                                               tokens[status + 5])))
        instance_lines.update(range(first, last + 1))
    if not instances:
        raise DefError(f"{args.top}: no instance of {block.design}")
    if args.instances is not None and len(instances) != args.instances:
        raise DefError(f"{args.top}: {len(instances)} instances of {block.design}, expected {args.instances}")
    for name, placement in instances:
        print(f"flat: {name} at ({placement.x / 1000:.3f}, {placement.y / 1000:.3f}) um, {placement.name}")
        for cell in block.cells:
            if f"{name}/{cell[0]}" in top_names:
                raise DefError(f"{name}/{cell[0]} is already a top cell")

    # Place the block's supply wiring in each instance
    vias_line = next((number for number, line in enumerate(lines) if line.split()[:1] == ["VIAS"]), None)
    top_vias = {}
    if vias_line is not None:
        for _, _, tokens in statements(lines, vias_line + 1, "VIAS"):
            top_vias[tokens[1]] = " ".join(tokens[2:])
    vias = Vias(top_vias, block)
    added = {net: [] for net in block.wiring}
    for net in block.wiring:
        for name, placement in instances:
            added[net] += wiring_lines(block, net, placement, vias)

    # Write the top with the block's cells and wiring, without pins and signal nets
    cells = 0
    nets_seen = set()
    with open(args.output, "w") as out:
        number = 0
        while number < len(lines):
            line = lines[number]
            keyword = (line.split() or [""])[0]
            if keyword == "VIAS":
                number = section_end(lines, number + 1, "VIAS")
                out.write(f"VIAS {len(vias.text)} ;\n")
                for name, text in vias.text.items():
                    out.write(f"    - {name} {text} ;\n")
                out.write("END VIAS\n")
            elif keyword == "COMPONENTS":
                end = section_end(lines, number + 1, "COMPONENTS")
                kept = [lines[index] for index in range(number + 1, end) if index not in instance_lines]
                cells = len(top_names) + len(instances) * len(block.cells)
                out.write(f"COMPONENTS {cells} ;\n")
                out.write("\n".join(kept) + "\n")
                for name, placement in instances:
                    for cell, master, x, y, orient in block.cells:
                        width, height = sizes[master]
                        box = placement.box(x, y, x + width, y + height)
                        out.write(f"    - {name}/{cell} {master} + FIXED ( {box[0]} {box[1]} ) "
                                  f"{placement.orient(orient)} ;\n")
                out.write(lines[end] + "\n")
                number = end
            elif keyword in ("PINS", "NETS"):
                number = section_end(lines, number + 1, keyword)
            elif keyword == "SPECIALNETS":
                out.write(line + "\n")
                net = None
                number += 1
                while lines[number].split()[:2] != ["END", "SPECIALNETS"]:
                    text = lines[number]
                    words = text.split()
                    if words[:1] == ["-"]:
                        net = words[1]
                        nets_seen.add(net)
                    if text.rstrip().endswith(";") and net in added:
                        text = text.rstrip()[:-1].rstrip()
                        wires = [item for item in added[net] if not item.startswith("+ RECT")]
                        rects = [item for item in added[net] if item.startswith("+ RECT")]
                        if wires:
                            text += "\n      + ROUTED " + "\n      NEW ".join(wires)
                        for rect in rects:
                            text += "\n      " + rect
                        text += " ;"
                        net = None
                    out.write(text + "\n")
                    number += 1
                out.write(lines[number] + "\n")
            else:
                out.write(line + ("\n" if number < len(lines) - 1 else ""))
            number += 1
    missing = set(block.wiring) - nets_seen
    if missing:
        raise DefError(f"{args.top} has no special net {', '.join(sorted(missing))} of the block")
    shapes = sum(len(items) for items in added.values())
    print(f"flat: wrote {args.output}: {cells} cells, {shapes} block supply shapes, {len(vias.text)} vias")


if __name__ == "__main__":
    try:
        main()
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"flat: FAIL: {error}")
        sys.exit(1)
