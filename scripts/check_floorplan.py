#!/usr/bin/env python3
"""Placed slice against its floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# Targets from the Lynton-C2C specification, sections Floorplan and Test
UTILIZATION_RANGE = (0.50, 0.62)
# Receive macros stand in one row, transmit macros in two
MACRO_ROWS = {"fakeregfile_128x64": 1, "fakeregfile_64x64": 2}
ASPECT_RANGE = (1.1, 1.3)
HALO = 1.08
TOP_LAYER = 5
CHAINS = {"core_clk": 0, "phy_rx_clk": 1, "phy_tx_clk": 2}
SLVT_SHARE = 0.28
SPILL_SHARE = 0.05
MIN_CHANNEL = 5.0

EDGES = [
    ("south", r"phy_rx_.*"),
    ("south", r"phy_tx_.*"),
    ("north", r"(rx|tx)_(valid|first|last|error|reg|data)(\[\d+\])?"),
    ("north", r"core_clk|core_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\]"),
    ("west", r"sched_in\[\d+\]|cfg_fwd_in_.*|cfg_ret_out_.*|slice_id\[\d+\]|slice_position\[\d+\]"),
    ("east", r"sched_out\[\d+\]|cfg_fwd_out_.*|cfg_ret_in_.*"),
]
PARTNERS = [
    (r"sched_in(\[\d+\])", "sched_out{}"),
    (r"cfg_fwd_in_(.*)", "cfg_fwd_out_{}"),
    (r"cfg_ret_out_(.*)", "cfg_ret_in_{}"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'}: {text}")
        if not ok:
            self.failures += 1


def read_lefs(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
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
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    """Die, rows, components, pins, nets and supply layers of a DEF."""
    text = open(path).read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x, y, x + count * step))
    design["rows"] = rows

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "xy": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, net, rest = match.groups()
        layer = re.search(r"LAYER (\S+)", rest)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        direction = re.search(r"DIRECTION (\S+)", rest)
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "xy": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in rest,
        }
    design["pins"] = pins

    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    layers = set()
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        name, rest = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", rest))
    design["nets"] = nets
    design["wire_layers"] = layers

    supply_layers = set()
    if "\nSPECIALNETS" in text:
        section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        supply_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", section))
    design["supply_layers"] = supply_layers
    return design


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 99


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--flow", default="flow/slice")
    args = parser.parse_args()
    report = Report()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(args.platform, "lef", name + ".lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]
    print(f"check_floorplan: reading {args.def_file}")
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]

    def box(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = (value / units for value in component["xy"])
        return (x, y, x + width, y + height)

    # Outline and utilization
    rows = design["rows"]
    core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[2] for r in rows) / units, max(r[1] for r in rows) / units + 0.27)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    used = 0.0
    unplaced = 0
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")) \
                or component["master"].startswith(("FILLER", "DECAP")):
            continue
        if component["status"] == "UNPLACED":
            unplaced += 1
        used += master["size"][0] * master["size"][1]
    utilization = used / (core_width * core_height)
    report.check(unplaced == 0, f"{unplaced} components unplaced")
    report.check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
                 f"utilization {100 * utilization:.1f}% of a {core_width:.2f} x {core_height:.2f} um core "
                 f"(placed, within {100 * UTILIZATION_RANGE[0]:.0f} to {100 * UTILIZATION_RANGE[1]:.0f}%)")
    logic_cells = [c["master"] for c in components.values()
                   if c["master"] in masters and masters[c["master"]]["class"] == "CORE"]
    slvt = sum(1 for master in logic_cells if master.endswith("_SL"))
    report.check(slvt <= SLVT_SHARE * len(logic_cells),
                 f"SLVT {slvt} of {len(logic_cells)} cells ({100 * slvt / max(1, len(logic_cells)):.1f}%, "
                 f"at most {100 * SLVT_SHARE:.0f}%)")
    aspect = core_width / core_height
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"aspect {aspect:.2f} (width over height, {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")

    # Macros: fixed, inside the core, in facing pairs
    macros = {name: c for name, c in components.items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    report.check(len(macros) == 16, f"{len(macros)} register file macros (16)")
    report.check(all(c["status"] in ("FIXED", "FIRM") for c in macros.values()), "macros fixed")
    inside = all(core[0] - 1e-3 <= box(n)[0] and box(n)[2] <= core[2] + 1e-3 and
                 core[1] - 1e-3 <= box(n)[1] and box(n)[3] <= core[3] + 1e-3 for n in macros)
    report.check(inside, "macros inside the core")
    blocks = {}
    for name, component in macros.items():
        blocks.setdefault(component["master"], []).append(name)
    for master, names in sorted(blocks.items()):
        orients = sorted(components[n]["orient"] for n in names)
        report.check(orients.count("FN") == 4 and orients.count("N") == 4,
                     f"{master}: four mirrored (MY) and four plain (R0) macros, found {orients}")
        pairs = 0
        for name in names:
            if components[name]["orient"] != "FN":
                continue
            left = box(name)
            facing = [n for n in names if components[n]["orient"] == "N" and abs(box(n)[1] - left[1]) < 1e-3
                      and box(n)[0] > left[2]]
            if not facing:
                continue
            right = min(facing, key=lambda n: box(n)[0])
            channel = box(right)[0] - left[2]
            if channel >= MIN_CHANNEL:
                pairs += 1
        report.check(pairs == 4, f"{master}: {pairs} pairs facing a channel of at least {MIN_CHANNEL} um (4)")
        heights = sorted({round(box(n)[1], 3) for n in names})
        rows = MACRO_ROWS.get(master, 2)
        report.check(len(heights) == rows, f"{master}: {rows} row(s) of macros, at {heights}")
    rx_macros = blocks.get("fakeregfile_128x64", [])
    tx_macros = blocks.get("fakeregfile_64x64", [])
    if rx_macros and tx_macros:
        rx_box = [min(box(n)[i] for n in rx_macros) if i < 2 else max(box(n)[i] for n in rx_macros) for i in range(4)]
        tx_box = [min(box(n)[i] for n in tx_macros) if i < 2 else max(box(n)[i] for n in tx_macros) for i in range(4)]
        report.check(rx_box[2] <= tx_box[0], "receive macros west of the transmit macros")
        report.check(rx_box[3] > tx_box[3] and rx_box[1] > tx_box[1],
                     "receive macros in the north, transmit macros in the south")
        boundary = (rx_box[2] + tx_box[0]) / 2
    else:
        boundary = (core[0] + core[2]) / 2

    # Density of the receive and transmit parts, and cells placed in the
    # part of the other path
    part_area = {"receive": 0.0, "transmit": 0.0}
    spill = {"receive": [0.0, 0.0], "transmit": [0.0, 0.0]}
    for name, component in components.items():
        if component["xy"] is None or component["master"] not in masters:
            continue
        cell = box(name)
        area = (cell[2] - cell[0]) * (cell[3] - cell[1])
        part = "receive" if (cell[0] + cell[2]) / 2 < boundary else "transmit"
        part_area[part] += area
        home = "receive" if name.startswith(("u_rx_link.", "u_rx_rel.")) else \
            "transmit" if name.startswith("u_tx.") else None
        if home:
            spill[home][0] += area
            if part != home:
                spill[home][1] += area
    for part, (low, high) in (("receive", (core[0], boundary)), ("transmit", (boundary, core[2]))):
        share = part_area[part] / ((high - low) * core_height)
        report.check(share <= UTILIZATION_RANGE[1], f"{part} part {100 * share:.1f}% used "
                     f"(at most {100 * UTILIZATION_RANGE[1]:.0f}%)")
        moved = spill[part][1] / max(1.0, spill[part][0])
        report.check(moved <= SPILL_SHARE, f"{100 * moved:.1f}% of the {part} path's area placed in the other part "
                     f"(at most {100 * SPILL_SHARE:.0f}%)")

    # Keep-outs round the macros
    halo_boxes = [(b[0] - HALO + 1e-3, b[1] - HALO + 1e-3, b[2] + HALO - 1e-3, b[3] + HALO - 1e-3)
                  for b in (box(n) for n in macros)]
    intruders = []
    for name, component in components.items():
        if name in macros or component["xy"] is None:
            continue
        cell = box(name)
        for halo in halo_boxes:
            if cell[0] < halo[2] and halo[0] < cell[2] and cell[1] < halo[3] and halo[1] < cell[3]:
                intruders.append(name)
                break
    report.check(not intruders, f"{len(intruders)} cells inside the {HALO} um macro halos"
                 + (f", such as {intruders[0]}" if intruders else ""))

    # Pins by edge and layer
    die = tuple(value / units for value in design["die"])
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"] and pin["net"] not in ("VDD", "VSS")}
    wrong_side = []
    unmatched = []
    for name, pin in signal_pins.items():
        edge = next((side for side, pattern in EDGES if re.fullmatch(pattern, name)), None)
        if edge is None:
            unmatched.append(name)
            continue
        x, y = (value / units for value in pin["xy"])
        at = {"south": abs(y - die[1]) < 0.5, "north": abs(y - die[3]) < 0.5,
              "west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5}[edge]
        if name.startswith("phy_rx_") and x > boundary or name.startswith("phy_tx_") and x < boundary:
            at = False
        if re.fullmatch(r"rx_.*", name) and x > boundary or re.fullmatch(r"tx_.*", name) and x < boundary:
            at = False
        if not at:
            wrong_side.append(name)
    report.check(not unmatched, f"{len(unmatched)} pins of no known interface" + (f", such as {unmatched[0]}" if unmatched else ""))
    report.check(not wrong_side, f"{len(wrong_side)} pins off their edge or part"
                 + (f", such as {wrong_side[0]}" if wrong_side else ""))
    clock_x = signal_pins["core_clk"]["xy"][0] / units if "core_clk" in signal_pins else -1
    report.check(abs(clock_x - (die[0] + die[2]) / 2) <= 0.05, f"core_clk at {clock_x:.3f} um, the middle of the north edge")
    off_height = []
    for pattern, partner in PARTNERS:
        for name, pin in signal_pins.items():
            match = re.fullmatch(pattern, name)
            if not match:
                continue
            other = signal_pins.get(partner.format(match.group(1)))
            if other is None or other["xy"][1] != pin["xy"][1]:
                off_height.append(name)
    report.check(not off_height, f"{len(off_height)} neighbour pins not level with their partner"
                 + (f", such as {off_height[0]}" if off_height else ""))

    # Routing layers
    high_pins = [name for name, pin in design["pins"].items() if layer_level(pin["layer"]) > TOP_LAYER]
    report.check(not high_pins, f"{len(high_pins)} pins above M{TOP_LAYER}")
    high_wires = sorted(layer for layer in design["wire_layers"] | design["supply_layers"] if layer_level(layer) > TOP_LAYER)
    report.check(not high_wires, f"no wires above M{TOP_LAYER} (found {high_wires or 'none'})")
    supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["net"] in ("VDD", "VSS")}
    report.check(supply_pins == {f"M{TOP_LAYER}"}, f"supply pins on {sorted(supply_pins)} (M{TOP_LAYER})")
    settings = " ".join(open(path).read() for path in glob.glob(os.path.join(args.flow, "*.tcl")))
    layer_settings = re.findall(r"set_routing_layers.*?-signal\s+M(\d+)-M(\d+)", settings)
    report.check(bool(layer_settings) and all(int(high) <= TOP_LAYER for _, high in layer_settings),
                 f"flow routes signals on M{layer_settings[0][0] if layer_settings else '?'} to "
                 f"M{layer_settings[0][1] if layer_settings else '?'}")

    # Scan chains
    pins_of = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pins_of.setdefault(inst, {})[pin] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    net_port = {}
    for name, pin in design["pins"].items():
        net_port.setdefault(pin["net"], []).append(name)

    def direction(inst, pin):
        return masters[components[inst]["master"]]["pins"].get(pin)

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return inst
        return None

    def trace(net):
        """The input port or register at the head of a net, through one-input cells and clock gates."""
        for _ in range(100):
            for port in net_port.get(net, []):
                if design["pins"][port]["direction"] == "INPUT":
                    return ("port", port)
            inst = driver(net)
            if inst is None:
                return (None, None)
            master = components[inst]["master"]
            inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT"]
            if master.startswith(("SDFH", "SDFL", "DFF")) or masters[master]["class"] == "BLOCK":
                return ("register", inst)
            if master.startswith("ICG"):
                net = pins_of[inst].get("CLK")
            elif len(inputs) == 1:
                net = pins_of[inst].get(inputs[0])
            else:
                return ("cell", inst)
            if net is None:
                return (None, None)
        return (None, None)

    def clock_of(inst):
        net = pins_of.get(inst, {}).get("CLK")
        kind, head = trace(net) if net else (None, None)
        return head if kind == "port" else None

    scan_flops = {name for name, c in components.items() if c["master"].startswith(("SDFH", "SDFL"))}
    other_flops = sorted(name for name, c in components.items()
                         if c["master"].startswith(("DFF", "ASYNC")) and name not in scan_flops)
    reset_sync = [name for name in other_flops if components[name]["master"].startswith("DFFASRHQN")]
    report.check(len(other_flops) == len(reset_sync),
                 f"{len(other_flops) - len(reset_sync)} flops without scan besides the {len(reset_sync)} reset synchronizer flops")

    loads = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst != "PIN":
                loads.setdefault(net, []).append((inst, pin))

    def next_scan_inputs(net):
        """Scan inputs on a net, or behind buffers and inverters on it."""
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = components[inst]["master"]
                if masters[master]["pins"].get(pin) != "INPUT":
                    continue
                inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT"]
                if pin == "SI":
                    found.append(inst)
                elif len(inputs) == 1 and not master.startswith(("SDFH", "SDFL", "DFF")):
                    outputs = [p for p, d in masters[master]["pins"].items() if d == "OUTPUT"]
                    pending.extend(pins_of[inst][o] for o in outputs if o in pins_of[inst])
        return found

    chained = set()
    for clock, index in CHAINS.items():
        net = port_net.get(f"scan_in[{index}]")
        order = []
        seen = set()
        while net is not None:
            following = next_scan_inputs(net)
            if len(following) != 1 or following[0] in seen:
                break
            flop = following[0]
            seen.add(flop)
            order.append(flop)
            net = pins_of[flop].get("QN")
        end_net = port_net.get(f"scan_out[{index}]")
        kind, head = trace(end_net) if end_net else (None, None)
        closed = bool(order) and kind == "register" and head == order[-1]
        domains = {clock_of(flop) for flop in order}
        report.check(closed and domains == {clock},
                     f"chain {index}: {len(order)} flops from scan_in[{index}] to scan_out[{index}], "
                     f"clocks {sorted(d or 'none' for d in domains)}")
        edges = ["falling" if components[flop]["master"].startswith("SDFL") else "rising" for flop in order]
        falling = edges.count("falling")
        report.check(edges == sorted(edges), f"chain {index}: its {falling} falling-edge flops lead its rising-edge ones")
        if order:
            kind, source = trace(pins_of[order[-1]].get("D"))
            first_stage = kind == "register" and clock_of(source) not in (None, clock)
            report.check(not first_stage, f"chain {index} ends on {order[-1]}, not a synchronizer's first stage")
        chained.update(order)
    report.check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on the chains")
    enable_heads = {trace(pins_of[flop].get("SE"))[1] for flop in scan_flops if pins_of[flop].get("SE")}
    report.check(enable_heads == {"scan_en"}, f"scan enables driven from {sorted(h or 'nothing' for h in enable_heads)}")
    enable_nets = {pins_of[flop].get("SE") for flop in scan_flops}
    report.check(len(enable_nets) > 1 or len(scan_flops) < 50,
                 f"scan_en reaches the flops through {len(enable_nets)} nets of its buffer tree")

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
