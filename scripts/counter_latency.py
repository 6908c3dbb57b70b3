#!/usr/bin/env python3
# Schedule counter latency
import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

DEFAULT_PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")


def say(text):
    print(f"latency: {text}", flush=True)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    """Turn a Liberty function into a Python expression over the dict v."""
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            result = f"(1 - {primary()})"
        elif kind == "op" and value == "(":
            result = or_expression()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {text!r}")
        elif kind == "name":
            result = f"v[{value!r}]"
        elif kind == "const":
            result = value
        else:
            raise ValueError(f"cannot read function {text!r}")
        while peek() == ("op", "'"):
            take()
            result = f"(1 - {result})"
        return result

    def xor_expression():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = f"({result} ^ {primary()})"
        return result

    def and_expression():
        result = xor_expression()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "!(")):
                break
            result = f"({result} & {xor_expression()})"
        return result

    def or_expression():
        result = and_expression()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            result = f"({result} | {and_expression()})"
        return result

    expression = or_expression()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text!r}")
    names = sorted({value for kind, value in tokens if kind == "name"})
    return eval(f"lambda v: {expression}"), names


class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.next_state = None


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    chunks = re.split(r"\n\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text)
    for name, body in zip(chunks[1::2], chunks[2::2]):
        cell = LibCell(name)
        groups = list(re.finditer(r"\b(pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", body))
        for index, group in enumerate(groups):
            end = groups[index + 1].start() if index + 1 < len(groups) else len(body)
            chunk = body[group.end():end]
            kind = group[1]
            if kind in ("ff", "latch", "statetable"):
                cell.sequential = True
                state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", chunk)
                if kind == "ff" and state:
                    cell.next_state = parse_function(state[1])
                continue
            pin = group[2].strip().strip('"')
            direction = re.search(r"\bdirection\s*:\s*(\w+)", chunk)
            if direction:
                cell.directions[pin] = direction[1]
            function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", chunk)
            if function and direction and direction[1] == "output":
                cell.functions[pin] = function[1]
        # A cell whose outputs have no function (a macro) holds state
        if not cell.sequential and any(
            direction == "output" and pin not in cell.functions for pin, direction in cell.directions.items()
        ):
            cell.sequential = True
        states = set()
        if cell.next_state:
            for match in re.finditer(r"\bff\s*\(([^)]*)\)", body):
                states.update(part.strip().strip('"') for part in match[1].split(","))
        compiled = {}
        for pin, function in cell.functions.items():
            if cell.sequential and (set(re.findall(r"[A-Za-z_]\w*", function)) & states or not states):
                continue
            compiled[pin] = parse_function(function)
        cell.functions = compiled
        cells[name] = cell
    return cells


# Gate-level Verilog

VERILOG_TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(\(\*)|(\*\))|(\S)"
)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    for escaped, name, sized, number, attribute_open, attribute_close, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            yield ("id", escaped if PLAIN_NAME.match(escaped) else "\\" + escaped)
        elif name:
            yield ("id", name)
        elif sized:
            yield ("const", sized)
        elif number:
            yield ("num", number)
        elif attribute_open:
            yield ("attr", "(*")
        elif attribute_close:
            yield ("attr", "*)")
        else:
            yield ("sym", symbol)


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip()
    if base == "b":
        bits = "".join(digit for digit in digits)
    elif base == "h":
        bits = "".join("xxxx" if digit in "xXzZ?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join("xxx" if digit in "xXzZ?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits[-width:].rjust(width, "0")
    return ["'" + ("x" if bit in "xXzZ?" else bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise ValueError(f"expected {expected!r}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token

    def skip_attributes(self):
        while self.peek() == ("attr", "(*"):
            while self.take() != ("attr", "*)"):
                pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.skip_attributes()
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        if self.peek() != ("sym", "["):
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def declaration(self, module, kind):
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = self.range()
        while True:
            name = self.take()[1]
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek() == ("sym", ","):
                self.take()
                if self.peek()[1] in ("input", "output", "inout"):
                    return
                continue
            return

    def module(self):
        module = Module(self.take()[1])
        if self.peek() == ("sym", "#"):
            self.skip_group()
        if self.peek() == ("sym", "("):
            self.take("(")
            while self.peek() != ("sym", ")"):
                kind, value = self.peek()
                if value in ("input", "output", "inout"):
                    self.take()
                    self.declaration(module, value)
                elif value == ",":
                    self.take()
                else:
                    module.ports.append(self.take()[1])
            self.take(")")
        self.take(";")
        while True:
            self.skip_attributes()
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, value)
                self.take(";")
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek() != ("sym", ","):
                        break
                    self.take()
                self.take(";")
            else:
                self.instance(module)

    def skip_group(self):
        self.take()
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def instance(self, module):
        cell = self.take()[1]
        if self.peek() == ("sym", "#"):
            self.skip_group()
        name = self.take()[1].lstrip("\\")
        self.take("(")
        connections = {}
        order = 0
        while self.peek() != ("sym", ")"):
            if self.peek() == ("sym", ","):
                self.take()
                continue
            if self.peek() == ("sym", "."):
                self.take()
                pin = self.take()[1]
                self.take("(")
                bits = [] if self.peek() == ("sym", ")") else self.expression(module)
                self.take(")")
            else:
                pin = f"#{order}"
                bits = self.expression(module)
            order += 1
            connections[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            return constant_bits(value)
        if kind == "num":
            return constant_bits(f"32'd{value}")
        if self.peek() == ("sym", "["):
            self.take("[")
            high = int(self.take()[1])
            if self.peek() == ("sym", ":"):
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return bit_names(value, module.ranges.get(value))


def bit_names(name, bounds):
    if not bounds:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Design graph, one module shared by all its instances

class Graph:
    def __init__(self, module, library, modules):
        self.module = module
        self.ids = {}
        self.parent = []
        self.constants = {}
        self.cells = []
        self.subs = []
        self.mismatches = []
        self.port_bits = {}
        for port in module.ports:
            for bit in bit_names(port, module.ranges.get(port)):
                self.port_bits[bit] = module.directions.get(port, "inout")

        # Join the nets of every assign
        for left, right in module.assigns:
            for target, source in zip(left, right):
                if source.startswith("'"):
                    if source[1] in "01":
                        self.constants[self.find(self.net(target))] = int(source[1])
                else:
                    self.union(self.net(target), self.net(source))

        # Split instances into cells and submodules, leaving out taps and fillers
        unknown = set()
        for cell_name, name, connections in module.instances:
            if cell_name in modules:
                child = modules[cell_name]
                named = {pin.lstrip("\\").split("[")[0] for pin in connections}
                strangers = sorted(named - set(child.directions))
                open_inputs = sorted(port for port, direction in child.directions.items()
                                     if direction == "input" and port not in named)
                if strangers or open_inputs:
                    self.mismatches.append((name, strangers, open_inputs))
                mapping = {}
                for pin, bits in connections.items():
                    pin = pin.lstrip("\\")
                    child_bits = bit_names(pin, child.ranges.get(pin)) if pin in child.directions else [pin]
                    for child_bit, bit in zip(child_bits[-len(bits):] if bits else [], bits):
                        mapping[child_bit] = self.net_or_constant(bit)
                self.subs.append((cell_name, name, mapping))
            elif cell_name in library:
                pins = {pin: self.net_or_constant(bits[0]) for pin, bits in connections.items() if len(bits) == 1}
                self.cells.append((library[cell_name], name, pins))
            elif any(connections.values()):
                unknown.add(cell_name)
        if unknown:
            raise SystemExit(f"latency: FAIL: {module.name} uses cells that no Liberty file or netlist defines: "
                             f"{', '.join(sorted(unknown)[:8])}")

        # Settle every net on its root and list the loads of each
        self.canonical = {}
        for key, identifier in self.ids.items():
            self.canonical[key] = self.find(identifier)
        self.constants = {self.find(net): value for net, value in self.constants.items()}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for index, (cell, name, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                if isinstance(net, str):
                    continue
                pins[pin] = self.find(net)
                direction = cell.directions.get(pin, cell.directions.get(pin.split("[")[0], "input"))
                if direction == "output":
                    self.drivers[pins[pin]].append((index, pin))
                else:
                    self.loads[pins[pin]].append((index, pin))
        for cell_name, name, mapping in self.subs:
            for bit, net in mapping.items():
                if not isinstance(net, str):
                    mapping[bit] = self.find(net)

    def net(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.ids[key]

    def net_or_constant(self, bit):
        return bit if bit.startswith("'") else self.net(bit)

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def port_net(self, bit):
        return self.canonical.get(bit)


class Context:
    def __init__(self, graph, path, parent, mapping):
        self.graph = graph
        self.path = path
        self.parent = parent
        self.mapping = mapping
        self.children = []
        self.values = dict(graph.constants)

    def full_name(self, name):
        return f"{self.path}/{name}" if self.path else name


class Design:
    def __init__(self, modules, library, top):
        if top not in modules:
            raise SystemExit(f"latency: FAIL: no module {top} in the netlists")
        self.graphs = {}
        self.library = library
        self.contexts = []
        self.links = defaultdict(list)
        self.build(modules, top, "", None, None)

    def graph(self, modules, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(modules[name], self.library, modules)
        return self.graphs[name]

    def build(self, modules, name, path, parent, mapping):
        context = Context(self.graph(modules, name), path, parent, mapping)
        index = len(self.contexts)
        self.contexts.append(context)
        if parent is not None:
            parent_context = self.contexts[parent]
            for bit, parent_net in mapping.items():
                child_net = context.graph.port_net(bit)
                if child_net is None:
                    continue
                if isinstance(parent_net, str):
                    if parent_net[1] in "01":
                        context.values[child_net] = int(parent_net[1])
                    continue
                self.links[(index, child_net)].append((parent, parent_net))
                self.links[(parent, parent_net)].append((index, child_net))
        for child_name, instance, child_mapping in context.graph.subs:
            child = self.build(modules, child_name, context.full_name(instance), index, child_mapping)
            context.children.append(child)
        return index

    def node(self, context, net):
        """Every (context, net) that is the same wire across the hierarchy."""
        seen = {(context, net)}
        stack = [(context, net)]
        while stack:
            for neighbour in self.links.get(stack.pop(), ()):
                if neighbour not in seen:
                    seen.add(neighbour)
                    stack.append(neighbour)
        return seen

    def value(self, context, net):
        if isinstance(net, str):
            return int(net[1]) if net[1] in "01" else None
        return self.contexts[context].values.get(net)

    def set_value(self, context, net, value, queue):
        for member in self.node(context, net):
            values = self.contexts[member[0]].values
            if values.get(member[1]) is None:
                values[member[1]] = value
                queue.append(member)

    def evaluate(self, context, cell, pins, function, names):
        """The output value when it does not depend on the unknown inputs."""
        known = {}
        free = []
        for name in names:
            value = self.value(context, pins.get(name, "'x"))
            if value is None:
                free.append(name)
            else:
                known[name] = value
        results = set()
        for pattern in range(1 << len(free)):
            assignment = dict(known)
            for bit, name in enumerate(free):
                assignment[name] = (pattern >> bit) & 1
            results.add(function(assignment) & 1)
            if len(results) > 1:
                return None
        return results.pop()

    def propagate(self, forced):
        queue = []

        # Seed the queue with literal constants, forced ports and tie cells
        for index, context in enumerate(self.contexts):
            for net in list(context.values):
                queue.append((index, net))
        top = self.contexts[0]
        for port, value in forced.items():
            net = top.graph.port_net(port)
            if net is None:
                raise SystemExit(f"latency: FAIL: no port {port} on the top to hold at {value}")
            self.set_value(0, net, value, queue)
        for index, context in enumerate(self.contexts):
            for cell, name, pins in context.graph.cells:
                if cell.sequential:
                    continue
                for pin, (function, names) in cell.functions.items():
                    if not names and pin in pins and not isinstance(pins[pin], str):
                        self.set_value(index, pins[pin], function({}) & 1, queue)

        # Carry constants through combinational cells
        while queue:
            context, net = queue.pop()
            for member_context, member_net in self.node(context, net):
                graph = self.contexts[member_context].graph
                for cell_index, pin in graph.loads.get(member_net, ()):
                    cell, name, pins = graph.cells[cell_index]
                    if cell.sequential:
                        continue
                    for output, (function, names) in cell.functions.items():
                        target = pins.get(output)
                        if target is None or isinstance(target, str):
                            continue
                        if self.value(member_context, target) is not None:
                            continue
                        result = self.evaluate(member_context, cell, pins, function, names)
                        if result is not None:
                            self.set_value(member_context, target, result, queue)

    def sensitive(self, context, cell, pins, function, names, pin):
        """Whether the function follows pin for some value of the unknown inputs."""
        if pin not in names:
            return False
        known = {}
        free = []
        for name in names:
            if name == pin:
                continue
            value = self.value(context, pins.get(name, "'x"))
            if value is None:
                free.append(name)
            else:
                known[name] = value
        for pattern in range(1 << len(free)):
            assignment = dict(known)
            for bit, name in enumerate(free):
                assignment[name] = (pattern >> bit) & 1
            assignment[pin] = 0
            low = function(assignment) & 1
            assignment[pin] = 1
            if function(assignment) & 1 != low:
                return True
        return False


def register_outputs(cell, pins):
    return [net for pin, net in pins.items()
            if not isinstance(net, str) and cell.directions.get(pin.split("[")[0], cell.directions.get(pin)) == "output"]


def data_pin(design, context, cell, pins, pin):
    """Whether a register or macro input takes data from this pin in this mode."""
    if cell.next_state:
        function, names = cell.next_state
        return design.sensitive(context, cell, pins, function, names, pin)
    return cell.directions.get(pin, cell.directions.get(pin.split("[")[0])) == "input"


def trace(design, sources, targets, limit):
    """Stage of every register reached from the sources, and its predecessor."""
    missing = set(targets)
    stage = {source: 0 for source in sources}
    before = {}
    frontier = list(sources)
    for depth in range(1, limit + 1):
        reached = []
        seen = set()
        stack = []
        for register in frontier:
            context, index = register
            cell, name, pins = design.contexts[context].graph.cells[index]
            for net in register_outputs(cell, pins):
                stack.append((context, net, register))

        # Walk the combinational cone of this stage
        while stack:
            context, net, origin = stack.pop()
            for member_context, member_net in design.node(context, net):
                if (member_context, member_net) in seen:
                    continue
                seen.add((member_context, member_net))
                if design.value(member_context, member_net) is not None:
                    continue
                graph = design.contexts[member_context].graph
                for cell_index, pin in graph.loads.get(member_net, ()):
                    cell, name, pins = graph.cells[cell_index]
                    if cell.sequential:
                        register = (member_context, cell_index)
                        if register not in stage and data_pin(design, member_context, cell, pins, pin):
                            stage[register] = depth
                            before[register] = origin
                            reached.append(register)
                            missing.discard(register)
                        continue
                    for output, (function, names) in cell.functions.items():
                        target = pins.get(output)
                        if target is None or isinstance(target, str):
                            continue
                        if design.sensitive(member_context, cell, pins, function, names, pin):
                            stack.append((member_context, target, origin))
        say(f"stage {depth}: {len(reached)} registers reached")
        if not reached or not missing:
            break
        frontier = reached
    return stage, before


def main():
    parser = argparse.ArgumentParser(description="Count register stages from the spine counter to each slice")
    parser.add_argument("netlists", nargs="+", help="gate-level netlists, the top's and the slice's")
    parser.add_argument("--top", default="c2c_top")
    parser.add_argument("--slice-module", default="c2c_slice")
    parser.add_argument("--slices", type=int, default=6, help="slice instances expected")
    parser.add_argument("--source", default=r"^u_spine\.u_counter\.count_(west|east)\[\d+\]",
                        help="regular expression for the counter registers in the top")
    parser.add_argument("--target", default=r"^u_sched\.count\[\d+\]",
                        help="regular expression for the compare registers in the slice")
    parser.add_argument("--stages", type=int, default=4, help="register stages required in every slice")
    parser.add_argument("--entry", default=r"^u_sched\.entry\[\d+\]",
                        help="regular expression for the entry registers in the slice")
    parser.add_argument("--position-port", default="slice_position",
                        help="slice input that the top ties to the slice's position")
    parser.add_argument("--hold", action="append", default=["scan_en=0"],
                        help="top port held constant, as PORT=VALUE (functional mode: scan_en=0)")
    parser.add_argument("--platform", default=DEFAULT_PLATFORM)
    parser.add_argument("--corner", default="SS")
    arguments = parser.parse_args()

    # Read the cell functions of the kit
    library = {}
    patterns = [f"asap7sc7p5t_{group}_{vt}_{arguments.corner}_nldm_*.lib*"
                for vt in ("LVT", "RVT", "SLVT") for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")]
    files = [sorted(glob.glob(os.path.join(arguments.platform, "lib/NLDM", pattern)))[:1] for pattern in patterns]
    files = [found[0] for found in files if found]
    files += sorted(glob.glob(os.path.join(arguments.platform, "lib/NLDM/fakeregfile_*.lib")))
    if len(files) < len(patterns):
        say(f"FAIL: found {len(files)} Liberty files under {arguments.platform}, expected {len(patterns)} and more")
        return 1
    for path in files:
        library.update(read_liberty(path))
    say(f"read {len(library)} cells from {len(files)} Liberty files")

    # Read the netlists and build the design
    modules = {}
    for path in arguments.netlists:
        if not os.path.exists(path):
            say(f"FAIL: netlist {path} is missing")
            return 1
        with open(path) as handle:
            found = Parser(tokenize(handle.read())).modules()
        say(f"read {path}: {', '.join(sorted(found))}")
        modules.update(found)
    design = Design(modules, library, arguments.top)
    slices = [index for index, context in enumerate(design.contexts)
              if context.graph.module.name == arguments.slice_module]
    say(f"{len(slices)} instances of {arguments.slice_module}: "
        f"{' '.join(design.contexts[index].path for index in slices)}")

    # Match the pins of each slice instance with the slice's ports
    failures = []
    for graph in design.graphs.values():
        for instance, strangers, open_inputs in graph.mismatches:
            if strangers:
                failures.append(f"{instance}: the top names pins that {arguments.slice_module} lacks: "
                                f"{' '.join(strangers[:8])}")
            if open_inputs:
                failures.append(f"{instance}: inputs left open by the top: {' '.join(open_inputs[:8])}")
    if not failures:
        say(f"ports: every slice instance connects exactly the ports of {arguments.slice_module}")

    # Hold the mode's constants and carry them through the logic
    forced = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        forced[port] = int(value)
    design.propagate(forced)

    # Read the position strap of each slice as the top ties it
    straps = {}
    for context in slices:
        path = design.contexts[context].path
        graph = design.contexts[context].graph
        bits = [name for name in graph.port_bits if name.split("[")[0] == arguments.position_port]
        if not bits:
            failures.append(f"{path}: {arguments.slice_module} has no {arguments.position_port} input")
            continue
        bits.sort(key=lambda name: int(name.split("[")[1].rstrip("]")) if "[" in name else 0)
        values = [design.value(context, graph.port_net(name)) for name in bits]
        if None in values:
            failures.append(f"{path}: {arguments.position_port} is not tied to a constant at the top")
            continue
        straps[context] = sum(value << index for index, value in enumerate(values))
        say(f"{path}: {arguments.position_port} tied to {straps[context]}")

    # Find the counter registers and the compare and entry registers
    source_pattern = re.compile(arguments.source)
    target_pattern = re.compile(arguments.target)
    entry_pattern = re.compile(arguments.entry)
    top_graph = design.contexts[0].graph
    sources = [(0, index) for index, (cell, name, pins) in enumerate(top_graph.cells)
               if cell.sequential and source_pattern.search(name)]
    targets = {}
    entries = {}
    for context in slices:
        graph = design.contexts[context].graph
        targets[context] = [(context, index) for index, (cell, name, pins) in enumerate(graph.cells)
                            if cell.sequential and target_pattern.search(name)]
        entries[context] = [(context, index) for index, (cell, name, pins) in enumerate(graph.cells)
                            if cell.sequential and entry_pattern.search(name)]
    say(f"{len(sources)} counter registers match {arguments.source}")
    if not sources:
        failures.append("no counter register found")
    if len(slices) != arguments.slices:
        failures.append(f"{len(slices)} slice instances, expected {arguments.slices}")
    for context in slices:
        if not targets[context]:
            failures.append(f"{design.contexts[context].path}: no compare register matches {arguments.target}")
        if not entries[context]:
            failures.append(f"{design.contexts[context].path}: no entry register matches {arguments.entry}")

    # Trace register to register through the combinational cells
    wanted = [register for context in slices for register in targets[context] + entries[context]]
    stage, before = trace(design, sources, wanted, max(arguments.stages + 4, 8))

    # Report each slice with one traced chain
    counts = {}
    for context in slices:
        path = design.contexts[context].path
        stages = [stage.get(register) for register in targets[context]]
        found = [value for value in stages if value is not None]
        if len(found) < len(stages):
            failures.append(f"{path}: {len(stages) - len(found)} of {len(stages)} compare bits not reached")
        if not found:
            say(f"{path}: no path from the counter")
            continue
        low, high = min(found), max(found)
        counts[path] = (low, high)
        say(f"{path}: {low if low == high else f'{low} to {high}'} register stages, "
            f"{len(found)} of {len(stages)} compare bits reached")
        register = min(targets[context], key=lambda item: (stage.get(item, 99), item[1]))
        chain = []
        while register in before or register in stage:
            context_index, cell_index = register
            chain.append(design.contexts[context_index].full_name(
                design.contexts[context_index].graph.cells[cell_index][1]))
            if register not in before:
                break
            register = before[register]
        say(f"{path}: chain {' <- '.join(chain)}")
        if low != high:
            failures.append(f"{path}: compare bits reached after {low} to {high} stages")
        if high > arguments.stages:
            failures.append(f"{path}: {high} stages, more than {arguments.stages}")
        if low < arguments.stages:
            failures.append(f"{path}: {low} stages, fewer than {arguments.stages}")

        # The entry register at position p holds the count p + 1 cycles late
        entry_stages = {stage.get(register) for register in entries[context]}
        if None in entry_stages or len(entry_stages) != 1:
            failures.append(f"{path}: entry bits reached after {sorted(entry_stages, key=str)} stages")
        elif context in straps:
            position = entry_stages.pop() - 1
            say(f"{path}: entry register at position {position} of its side")
            if position != straps[context]:
                failures.append(f"{path}: {arguments.position_port} tied to {straps[context]}, "
                                f"but the schedule chain puts the slice at position {position}")
    if len({value for value in counts.values()}) > 1:
        failures.append("slices differ: " + ", ".join(
            f"{path} {low}" if low == high else f"{path} {low} to {high}" for path, (low, high) in counts.items()))

    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        return 1
    say(f"PASS: exactly {arguments.stages} register stages in each of the {len(counts)} slices, "
        f"every {arguments.position_port} strap at its place on the chain")
    return 0

if __name__ == "__main__":
    sys.exit(main())
