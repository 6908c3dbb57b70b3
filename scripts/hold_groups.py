#!/usr/bin/env python3
"""Hold cells of a top level by endpoint group"""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

GROUPS = ["receive stream outputs", "counter and ring hops", "scan", "other"]

SLICE_HOP_PINS = ("sched_in", "cfg_fwd_in_", "cfg_ret_in_")
SLICE_OTHER_PINS = ("tx_", "phy_rx_data", "core_rst_n", "phy_rx_rst_n", "phy_tx_rst_n", "slice_id", "slice_position")
SLICE_SOURCE_PINS = ("sched_out", "cfg_fwd_out_", "cfg_ret_out_")


def fail(message):
    print(f"hold groups: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef_pins(paths):
    directions = {}
    sequential = set()
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].rstrip(";").lower()
            elif macro and pin and words[0] == "USE" and words[1].rstrip(";") == "CLOCK":
                sequential.add(macro)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    if not directions:
        fail("no cell found in the LEF files")
    return directions, sequential


def pin_direction(directions, master, pin):
    pins = directions.get(master)
    if pins is None:
        fail(f"cell {master} is in no LEF file given")
    base = re.sub(r"\[\d+\]$", "", pin)
    for name in (pin, base):
        if name in pins:
            return pins[name]
    for name, direction in pins.items():
        if re.sub(r"\[\d+\]$", "", name) == base:
            return direction
    fail(f"pin {pin} of {master} is in no LEF file given")


def split_names(text):
    names = []
    for match in re.finditer(r"\\\S+|[^\s,{}]+", text):
        names.append(match.group(0).lstrip("\\"))
    return names


def read_netlist(path):
    text = read_text(path)
    module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not module:
        fail(f"{path} holds no module")
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in split_names(names):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", text, re.M):
        aliases[left.lstrip("\\")] = right.lstrip("\\")
    instances = {}
    body = text[module.end():]
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
            if net.startswith("{"):
                bits = split_names(net[1:-1])
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return module.group(1), ports, aliases, instances


class Netlist:
    def __init__(self, path, lef_paths):
        self.directions, self.sequential = read_lef_pins(lef_paths)
        self.design, self.ports, aliases, self.instances = read_netlist(path)
        self.loads = defaultdict(list)
        self.drivers = {}

        def find(net):
            while net in aliases:
                net = aliases[net]
            return net
        self.find = find
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if re.fullmatch(r"\d+'[bh][0-9a-fA-Fx]+", net):
                    continue
                net = find(net)
                if pin_direction(self.directions, master, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for alias in aliases:
            if self.ports.get(alias) == "output":
                self.loads[find(alias)].append((None, alias))
        for port, kind in self.ports.items():
            if kind == "output":
                self.loads[port].append((None, port))
            elif kind == "input":
                self.drivers[port] = (None, port)

    def is_block(self, name):
        return self.instances[name][0] == "c2c_slice"

    def is_register(self, name):
        return self.instances[name][0] in self.sequential and not self.is_block(name)

    def outputs(self, name):
        master, pins = self.instances[name]
        return [self.find(net) for pin, net in pins.items() if pin_direction(self.directions, master, pin) == "output"]

    def inputs(self, name):
        master, pins = self.instances[name]
        return [self.find(net) for pin, net in pins.items() if pin_direction(self.directions, master, pin) != "output"]

    def endpoints(self, name):
        found = set()
        seen = set()
        stack = list(self.outputs(name))
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst is None or self.is_block(inst) or self.is_register(inst):
                    found.add((inst, pin))
                else:
                    stack.extend(self.outputs(inst))
        return found

    def startpoints(self, inst, pin):
        found = set()
        seen = set()
        stack = [self.find(self.instances[inst][1][pin])]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                continue
            source, source_pin = driver
            if source is None or self.is_block(source) or self.is_register(source):
                found.add((source, source_pin))
            else:
                stack.extend(self.inputs(source))
        return found


def endpoint_group(netlist, endpoint, start_cache):
    inst, pin = endpoint
    if inst is None:
        if re.match(r"rx\d+_", pin):
            return "receive stream outputs"
        if pin.startswith("scan_out"):
            return "scan"
        if re.match(r"phy\d+_tx_data", pin):
            return "other"
        return None
    if netlist.is_block(inst):
        if pin.startswith(SLICE_HOP_PINS):
            return "counter and ring hops"
        if pin.startswith(("scan_in", "scan_en")):
            return "scan"
        if pin.startswith(SLICE_OTHER_PINS):
            return "other"
        return None
    if pin in ("SI", "SE"):
        return "scan"
    if pin == "D":
        if endpoint not in start_cache:
            start_cache[endpoint] = netlist.startpoints(inst, pin)
        for source, source_pin in start_cache[endpoint]:
            if source is not None and netlist.is_block(source) and source_pin.startswith(SLICE_SOURCE_PINS):
                return "counter and ring hops"
        return "other"
    if pin in ("RESETN", "SETN", "RESET", "SET"):
        return "other"
    return None


def endpoint_name(endpoint):
    inst, pin = endpoint
    return pin if inst is None else f"{inst}/{pin}"


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            fail(f"{path} line {number}: expected an endpoint and two slacks")
        try:
            slacks[words[0]] = (float(words[1]), float(words[2]))
        except ValueError:
            fail(f"{path} line {number}: slack is not a number")
    if not slacks:
        fail(f"{path} holds no slack")
    return slacks


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))


def main():
    parser = argparse.ArgumentParser(description="Count a top level's hold cells by the endpoint group they serve.")
    parser.add_argument("netlist", help="routed netlist of the top (7_final.v)")
    parser.add_argument("--slice-lef", required=True, help="abstract of the slice")
    parser.add_argument("--lef", action="append", default=None, help="cell LEF, repeated; default the kit's")
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names of the hold cells")
    parser.add_argument("--slacks", help="endpoint, hold slack with and without the cells (ps), one a line")
    args = parser.parse_args()

    lefs = (args.lef or default_lefs()) + [args.slice_lef]
    print(f"hold groups: reading {args.netlist}")
    netlist = Netlist(args.netlist, lefs)
    cells = sorted(name for name in netlist.instances if re.fullmatch(args.pattern, name))
    print(f"hold groups: {netlist.design}, {len(netlist.instances)} instances, {len(cells)} hold cells")

    counts = Counter()
    served = defaultdict(set)
    kind_cells = Counter()
    kind_ends = defaultdict(set)
    unknown = []
    start_cache = {}
    for cell in cells:
        ends = netlist.endpoints(cell)
        groups = {endpoint_group(netlist, end, start_cache) for end in ends}
        if not ends or None in groups or len(groups) != 1:
            unknown.append((cell, sorted(endpoint_name(end) for end in ends)[:4], groups))
            continue
        group = groups.pop()
        counts[group] += 1
        cell_kinds = set()
        for end in ends:
            served[group].add(end)
            inst, pin = end
            kind = re.sub(r"\[\d+\]", "", pin) if inst is None or netlist.is_block(inst) else f"spine register {pin}"
            kind = re.sub(r"^(rx|phy)\d+_", r"\1_", kind)
            cell_kinds.add((group, kind))
            kind_ends[(group, kind)].add(end)
        for key in cell_kinds:
            kind_cells[key] += 1
    if unknown:
        for cell, ends, groups in unknown[:10]:
            print(f"hold groups: {cell} serves {', '.join(ends) or 'no endpoint'} ({groups})", file=sys.stderr)
        fail(f"{len(unknown)} of {len(cells)} hold cells cannot be put in one group")

    slacks = read_slacks(args.slacks) if args.slacks else {}
    worst = {}
    if slacks:
        for group, ends in served.items():
            values = [slacks[endpoint_name(end)] for end in ends if endpoint_name(end) in slacks]
            if values:
                worst[group] = (min(v[0] for v in values), min(v[1] for v in values))

    print()
    header = f"{'group':<24} {'cells':>6} {'share':>6} {'endpoints':>9}"
    if slacks:
        header += f" {'hold FF (ps)':>13} {'without (ps)':>13}"
    print(header)
    for group in GROUPS:
        line = f"{group:<24} {counts[group]:>6} {100.0 * counts[group] / max(len(cells), 1):>5.1f}% {len(served[group]):>9}"
        if slacks:
            with_cells, without = worst.get(group, (float("nan"), float("nan")))
            line += f" {with_cells:>13.1f} {without:>13.1f}"
        print(line)
    print(f"{'all':<24} {len(cells):>6} {'':>6} {sum(len(ends) for ends in served.values()):>9}")
    print()
    print(f"{'group':<24} {'endpoint pin':<26} {'cells':>6} {'endpoints':>9}")
    for group, kind in sorted(kind_ends, key=lambda key: (GROUPS.index(key[0]), key[1])):
        print(f"{group:<24} {kind:<26} {kind_cells[(group, kind)]:>6} {len(kind_ends[(group, kind)]):>9}")


if __name__ == "__main__":
    main()
