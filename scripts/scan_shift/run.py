#!/usr/bin/env python3
"""Scan shift simulation of the stitched slice, or of a block with its slices."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
LOCAL_MODELS = tuple(os.path.join(ROOT, "tb", "macros", name)
                     for name in ("ICGx1_ASAP7_75t_R.sv", "fakeregfile_128x64.sv", "fakeregfile_64x64.sv"))
INVERTING = re.compile(r"(CK)?INV")
TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][\w$]*)|(\[\d+(?::\d+)?\])|(\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def log(text):
    print(f"scan_shift: {text}", flush=True)


def read_pin_directions(paths):
    """Pin directions of every cell and macro in the LEF files."""
    pins = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pins[name] = {}
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    pins[name][pin] = words[1]
                elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return pins


def read_netlist(path, module, ranges=None):
    """Ports, instances and net aliases of one flat module, and the bounds of its buses."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise SystemExit(f"scan_shift: FAIL: no module {module} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    tokens = [match.group(0) for match in TOKEN.finditer(body)]

    ports = {}
    instances = {}
    aliases = []
    position = tokens.index(";") + 1
    while position < len(tokens):
        head = tokens[position]
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            width = 1
            if len(words) > 1 and re.fullmatch(r"\[\d+:\d+\]", words[1]):
                high, low = (int(value) for value in words[1][1:-1].split(":"))
                width = abs(high - low) + 1
                if ranges is not None:
                    for name in words[2:]:
                        if name != ",":
                            ranges[name] = (high, low)
            if head in ("input", "output", "inout"):
                ports[words[-1]] = (head, width)
        elif head == "assign":
            aliases.append((join_net(words[1:words.index("=")]), join_net(words[words.index("=") + 1:])))
        else:
            master, name = words[0], words[1]
            connections = {}
            index = 3
            while index < len(words):
                if words[index] == ".":
                    pin = words[index + 1]
                    depth = 0
                    closing = index + 2
                    while True:
                        if words[closing] == "(":
                            depth += 1
                        elif words[closing] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        closing += 1
                    inner = words[index + 3:closing]
                    if ranges is not None:
                        connections[pin] = expand_bits(inner, ranges)
                    else:
                        connections[pin] = join_net(inner) if inner and "{" not in inner else None
                    index = closing + 1
                else:
                    index += 1
            instances[name] = (master, connections)
    return ports, instances, aliases


def expand_bits(words, ranges):
    """Bit nets of a connection, most significant first, None for a constant bit."""
    words = [word for word in words if word not in ("{", "}")]
    bits = []
    groups = []
    for word in words:
        if word == ",":
            continue
        if word.startswith("[") and groups:
            groups[-1].append(word)
        else:
            groups.append([word])
    for group in groups:
        name = group[0]
        if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+", name):
            size = int(name.split("'")[0]) if "'" in name else 1
            bits += [None] * size
        elif len(group) == 2 and ":" in group[1]:
            high, low = (int(value) for value in group[1][1:-1].split(":"))
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        elif len(group) == 2:
            bits.append(name + group[1])
        elif name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


def flatten(top, part_module, part):
    """Instances and aliases of the block with every part instance's contents under its name."""
    top_instances, top_aliases = top
    part_ports, part_ranges, part_instances, part_aliases = part
    instances = {}
    aliases = [(left, right) for left, right in top_aliases]
    copies = []
    for name, (master, connections) in top_instances.items():
        if master != part_module:
            instances[name] = (master, {pin: bits[0] if bits and len(bits) == 1 else None
                                        for pin, bits in connections.items()})
            continue
        copies.append(name)
        outside = {}
        for port, bits in connections.items():
            if not bits:
                continue
            high, low = part_ranges.get(port, (0, 0))
            width = abs(high - low) + 1
            if len(bits) != width:
                raise SystemExit(f"scan_shift: FAIL: {name}.{port} takes {len(bits)} bits, "
                                 f"{part_module} has {width}")
            if port not in part_ranges:
                outside[port] = bits[0]
                continue
            step = -1 if high >= low else 1
            for bit, net in zip(range(high, low + step, step), bits):
                outside[f"{port}[{bit}]"] = net

        def local(net, name=name, outside=outside):
            if net is None:
                return None
            if net in outside:
                return outside[net]
            return f"{name}/{net}"

        for inner, (master, pins) in part_instances.items():
            instances[f"{name}/{inner}"] = (master, {pin: local(bits[0]) if bits and len(bits) == 1 else None
                                                    for pin, bits in pins.items()})
        for left, right in part_aliases:
            left, right = local(left), local(right)
            if left and right:
                aliases.append((left, right))
    return instances, aliases, copies


def join_net(words):
    if len(words) == 1:
        return words[0]
    if len(words) == 2 and words[1].startswith("["):
        return words[0] + words[1]
    return " ".join(words)


class Netlist:
    def __init__(self, instances, aliases, directions):
        self.instances = instances
        self.directions = directions
        self.parent = {}
        for left, right in aliases:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        for name, (master, connections) in instances.items():
            for pin, net in connections.items():
                if net is None:
                    continue
                kind = directions.get(master, {}).get(pin)
                net = self.find(net)
                if kind == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))
                elif kind == "OUTPUT":
                    self.drivers[net] = (name, pin)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pins(self, name, direction):
        master, connections = self.instances[name]
        return [pin for pin, kind in self.directions.get(master, {}).items() if kind == direction and pin in connections]

    def next_stops(self, net):
        """Scan inputs and nets reached from a net through buffers and inverters, with the inverters passed."""
        found = []
        reached = {}
        pending = [(self.find(net), 0)]
        while pending:
            current, inversions = pending.pop()
            if current in reached:
                continue
            reached[current] = inversions
            for name, pin in self.loads.get(current, []):
                master = self.instances[name][0]
                inputs = self.pins(name, "INPUT")
                if pin == "SI":
                    found.append((name, inversions))
                elif len(inputs) == 1 and not master.startswith(("SDF", "DFF", "ICG")):
                    step = 1 if INVERTING.match(master) else 0
                    for output in self.pins(name, "OUTPUT"):
                        pending.append((self.find(self.instances[name][1][output]), inversions + step))
        return found, reached

    def clock_port(self, name, ports):
        """The input port that clocks an instance, through buffers, inverters and clock gates."""
        net = self.instances[name][1].get("CLK")
        for _ in range(200):
            if net is None:
                return None
            net = self.find(net)
            if net in ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master, connections = self.instances[driver[0]]
            inputs = self.pins(driver[0], "INPUT")
            if master.startswith("ICG"):
                net = connections.get("CLK")
            elif len(inputs) == 1:
                net = connections.get(inputs[0])
            else:
                return None
        return None


def trace_chains(netlist, ports, count):
    """Flops, inversions and clocks of every chain from scan_in to scan_out."""
    chains = []
    out_nets = {netlist.find(f"scan_out[{index}]"): index for index in range(count)}
    for index in range(count):
        order = []
        inversions = 0
        net = f"scan_in[{index}]"
        seen = set()
        problem = None
        while True:
            following, reached = netlist.next_stops(net)
            ends = [out_nets[n] for n in reached if n in out_nets]
            if following and ends:
                problem = f"after {len(order)} flops the chain branches to scan_out[{ends[0]}] and a scan input"
                break
            if ends:
                if ends != [index]:
                    problem = f"ends on scan_out{ends}"
                else:
                    inversions += reached[netlist.find(f"scan_out[{index}]")]
                break
            if len(following) != 1:
                problem = f"after {len(order)} flops the net reaches {len(following)} scan inputs"
                break
            flop, passed = following[0]
            if flop in seen:
                problem = f"loops back to {flop}"
                break
            seen.add(flop)
            order.append(flop)
            inversions += passed
            outputs = netlist.pins(flop, "OUTPUT")
            if len(outputs) != 1:
                problem = f"{flop} has {len(outputs)} outputs"
                break
            inversions += 1 if outputs[0] == "QN" else 0
            net = netlist.instances[flop][1][outputs[0]]
        clocks = sorted({netlist.clock_port(flop, ports) or "none" for flop in order})
        chains.append({"index": index, "flops": order, "inversions": inversions, "clocks": clocks, "problem": problem})
    return chains


def write_cell_models(path, model_dir, masters, local_models):
    """Kit models of every master used, renamed for the L and SL cells, with delayed flop outputs."""
    local = set()
    for model in local_models:
        with open(model) as handle:
            local.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    sources = {}
    primitives = {}
    for name in KIT_MODELS:
        with open(os.path.join(model_dir, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S):
            sources[match.group(1)] = match.group(0)

    missing = []
    written = 0
    with open(path, "w") as out:
        out.write("// written by scripts/scan_shift/run.py from the kit's cell models\n")
        out.write("`timescale 1ns/10ps\n")
        for primitive in primitives.values():
            out.write(primitive + "\n")
        for master in sorted(masters):
            flavor = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if master in local or not flavor:
                continue
            base = master[:flavor.start()] + "_ASAP7_75t_R"
            if base not in sources:
                missing.append(master)
                continue
            text = sources[base].replace(base, master)
            # Delay every flop output by one unit, because the clock reaches
            # flops through different numbers of zero-delay gates and a flop
            # would otherwise take its neighbour's new value on the same edge
            if master.startswith(("SDF", "DFF")):
                text, count = re.subn(r"\bbuf\s*\(\s*(QN|Q)\s*,", r"buf #1 (\1,", text)
                if count != 1:
                    missing.append(master + " (no single output buffer to delay)")
                    continue
            out.write(text + "\n")
            written += 1
    return written, missing


def write_block_bench(template, path, module, ports, count):
    """The slice's bench with the block's ports in place of the slice's."""
    with open(template) as handle:
        text = handle.read()
    fixed = {"core_clk", "core_rst_n", "scan_en", "scan_in", "scan_out"}
    declarations = ["  // Word clocks and resets of every slice, from the bench's pair",
                    "  // Functional inputs, changed at random while shifting"]
    word_lines, input_lines, output_lines, shakes = [], [], [], []
    for name, (direction, width) in ports.items():
        if name in fixed:
            continue
        kind = re.fullmatch(r"phy\d+_(rx|tx)_(clk|rst_n)", name)
        bus = f"[{width - 1}:0] " if width > 1 else ""
        if kind and direction == "input":
            word_lines.append(f"  wire {name} = phy_{kind.group(1)}_{kind.group(2)};")
        elif direction == "input":
            input_lines.append(f"  logic {bus}{name};")
            for low in range(0, width, 32):
                size = min(32, width - low)
                target = f"{name}[{low + size - 1}:{low}]" if width > 1 else name
                shakes.append(f"    {target} = {size}'($urandom);")
        else:
            output_lines.append(f"  wire {bus}{name};")
    ports_text = "\n".join([declarations[0], *word_lines, "", declarations[1], *input_lines, "",
                            "  // Functional outputs, left open", *output_lines, "", f"  {module} dut (.*);"])
    shake_text = "\n".join(shakes)
    replacements = [
        (r"^// Scan shift through the slice netlist$", lambda match: f"// Scan shift through the {module} netlist"),
        (r"^  localparam int CHAINS = \d+;$", lambda match: f"  localparam int CHAINS = {count};"),
        (r"^  // Functional inputs, changed at random while shifting\n.*?^  c2c_slice dut \(\.\*\);$",
         lambda match: ports_text),
        (r"(^  task automatic shake_inputs\(\);\n).*?(^  endtask$)",
         lambda match: match.group(1) + shake_text + "\n" + match.group(2)),
    ]
    for pattern, replacement in replacements:
        text, found = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
        if found != 1:
            raise SystemExit(f"scan_shift: FAIL: {template} has no place for the block's ports ({pattern[:40]})")
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/c2c_slice/3_place.v")
    parser.add_argument("--module", default="c2c_slice")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--simulator", required=True,
                        help="simulator command that takes a file list as its last argument, then plusargs")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--part", help="netlist of the hardened part that the block netlist instantiates")
    parser.add_argument("--part-module", default="c2c_slice")
    parser.add_argument("--part-count", type=int, help="instances of the part that the block must hold")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop")
    args = parser.parse_args()
    began = time.time()
    if not args.simulator.strip() and not args.trace_only:
        log("FAIL: no simulator command given")
        return 1

    # Read the netlist and the pin directions
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(args.platform, "lef", name + ".lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]
    for path in lefs + [args.netlist] + ([args.part] if args.part else []):
        if not os.path.isfile(path):
            log(f"FAIL: {path} is missing")
            return 1
    log(f"reading {args.netlist}")
    directions = read_pin_directions(lefs)
    if args.part:
        top_ranges = {}
        ports, top_instances, top_aliases = read_netlist(args.netlist, args.module, top_ranges)
        log(f"reading {args.part}")
        part_ranges = {}
        part_ports, part_instances, part_aliases = read_netlist(args.part, args.part_module, part_ranges)
        instances, aliases, copies = flatten((top_instances, top_aliases), args.part_module,
                                             (part_ports, part_ranges, part_instances, part_aliases))
        log(f"{len(copies)} instances of {args.part_module}: {' '.join(copies)}")
        if args.part_count is not None and len(copies) != args.part_count:
            log(f"FAIL: {len(copies)} instances of {args.part_module}, expected {args.part_count}")
            return 1
    else:
        ports, instances, aliases = read_netlist(args.netlist, args.module)
    netlist = Netlist(instances, aliases, directions)
    unknown = sorted({master for master, _ in instances.values() if master not in directions})
    log(f"{len(instances)} instances, {len(aliases)} assignments, {len(unknown)} masters without a LEF "
        f"({time.time() - began:.1f} s)")
    if unknown:
        log(f"FAIL: no pins known for {', '.join(unknown[:5])}")
        return 1

    # Trace every chain from its scan input to its scan output
    count = ports.get("scan_in", ("input", 0))[1]
    if count == 0 or ports.get("scan_out", ("output", 0))[1] != count:
        log(f"FAIL: scan_in and scan_out ports do not match ({ports.get('scan_in')}, {ports.get('scan_out')})")
        return 1
    chains = trace_chains(netlist, set(ports), count)
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")}
    chained = set()
    broken = 0
    for chain in chains:
        chained.update(chain["flops"])
        text = (f"chain {chain['index']}: {len(chain['flops'])} flops, {chain['inversions']} inversions "
                f"(parity {chain['inversions'] % 2}), clocks {', '.join(chain['clocks'])}")
        if chain["problem"]:
            log(f"FAIL: {text}: {chain['problem']}")
            broken += 1
        else:
            log(text)
    log(f"{len(chained)} of {len(scan_flops)} scan flops on the chains")
    if broken or chained != scan_flops:
        log(f"FAIL: {broken} chains do not close, {len(scan_flops - chained)} scan flops on no chain")
        return 1
    if args.trace_only:
        return 0

    # Write the cell models and the file list
    os.makedirs(args.out, exist_ok=True)
    models = os.path.join(args.out, "cells.v")
    masters = {master for master, _ in instances.values()}
    written, missing = write_cell_models(models, os.path.join(args.platform, "verilog", "stdcell"), masters,
                                         LOCAL_MODELS)
    if missing:
        log(f"FAIL: no model for {', '.join(missing[:5])}")
        return 1
    log(f"wrote {models} with {written} cell models")
    bench = os.path.join(HERE, "scan_shift_tb.sv")
    sources = [args.netlist]
    if args.part:
        bench = os.path.join(args.out, "scan_shift_tb.sv")
        write_block_bench(os.path.join(HERE, "scan_shift_tb.sv"), bench, args.module, ports, count)
        log(f"wrote {bench} for {args.module} with {count} chains")
        sources = [args.part, args.netlist]
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        for path in [models, *LOCAL_MODELS, *sources, bench]:
            out.write(os.path.abspath(path) + "\n")

    # Simulate, all chains at once. A falling-edge flop behind a rising-edge
    # one, or behind scan_in, which the bench drives after each rising edge,
    # takes its bit in the same cycle, so the chain shifts one edge fewer
    plusargs = []
    for chain in chains:
        shifts = len(chain['flops'])
        previous = "rise"
        for flop in chain['flops']:
            edge = "fall" if instances[flop][0].startswith(("SDFL", "DFFL")) else "rise"
            if previous == "rise" and edge == "fall":
                shifts -= 1
            previous = edge
        chain['shifts'] = shifts
        if shifts != len(chain['flops']):
            log(f"chain {chain['index']}: {len(chain['flops'])} flops shift in {shifts} edges")
        plusargs += [f"+length{chain['index']}={shifts}", f"+invert{chain['index']}={chain['inversions'] % 2}"]
    command = shlex.split(args.simulator) + [file_list] + plusargs
    log("running " + " ".join(command))
    sim_log = os.path.join(args.out, "simulation.log")
    started = time.time()
    with open(sim_log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            log(f"FAIL: the simulator did not start: {error}")
            return 1
        for line in process.stdout:
            out.write(line)
            if line.startswith("scan_shift:") or "error" in line.lower():
                print(line.rstrip(), flush=True)
        status = process.wait()
    with open(sim_log) as handle:
        text = handle.read()
    results = re.findall(r"scan_shift: chain (\d+) (PASS|FAIL):", text)
    log(f"simulation took {time.time() - started:.0f} s, exit {status}, log {sim_log}")

    # Judge each chain
    failed = 0
    for chain in chains:
        verdict = dict(results).get(str(chain["index"]), "no result")
        log(f"chain {chain['index']}: length {len(chain['flops'])}, inversions {chain['inversions']}, {verdict}")
        if verdict != "PASS":
            failed += 1
    if status != 0 and failed == 0:
        log(f"FAIL: the simulator exited with {status}")
        failed = 1
    log(f"{count - failed} passed, {failed} failed ({time.time() - began:.0f} s in all)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
