#!/usr/bin/env python3
"""Write a miter harness that runs a unit and its mutant side by side from the same inputs."""

import argparse
import json
import sys

# Input constraints of a unit, as SystemVerilog assumptions on the harness inputs
CONSTRAINTS = {
    # The link names words 0 to 5 only
    "rx_release": ["word_index <= 3'd5"],
}


TIED = "1'b0"


def width_of(port):
    return len(port["bits"])


def declaration(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ports", help="JSON of the unit as Yosys writes it")
    parser.add_argument("golden")
    parser.add_argument("mutant")
    parser.add_argument("unit")
    parser.add_argument("output")
    args = parser.parse_args()

    modules = json.load(open(args.ports))["modules"]
    if args.golden not in modules:
        sys.exit(f"write_miter: no module {args.golden} in {args.ports}")
    ports = modules[args.golden]["ports"]
    inputs = {name: width_of(port) for name, port in ports.items() if port["direction"] == "input"}
    outputs = {name: width_of(port) for name, port in ports.items() if port["direction"] == "output"}
    if "core_clk" not in inputs or not outputs:
        sys.exit("write_miter: the unit needs a core_clk input and outputs")

    clocks = [name for name in inputs if name.endswith("_clk") and name != "core_clk"]
    resets = [name for name in inputs if name.endswith("_rst_n")]
    tied = [name for name in inputs if name == "scan_en"]
    free = [name for name in inputs if name not in clocks + resets + tied + ["core_clk"]]

    lines = [f"// Miter of {args.golden} and {args.mutant}", "", f"module {args.unit}_miter ("]
    harness_inputs = [f"{name}_free" for name in clocks + resets] + free
    widths = {f"{name}_free": 1 for name in clocks + resets}
    widths.update({name: inputs[name] for name in free})
    lines.append(",\n".join(f"  input logic {declaration(widths[name])}{name}" for name in harness_inputs))
    lines += [");", ""]

    # Clocks and resets
    lines += [
        "  // One step is half a core period. The core clock toggles on every step and each",
        "  // word clock after one or two steps, so that its half period lies between 339 and",
        "  // 678 ps around the specified 602 ps, at any phase. Every reset is held for the",
        "  // first two edges of each clock, so that both designs start from their reset state.",
        "  logic [2:0] step = 3'd0;",
        "  logic       core_clk = 1'b0;",
        "  logic       warmup;",
        "",
        "  assign warmup = step != 3'd4;",
        "",
        "  always @($global_clock) begin",
        "    core_clk <= !core_clk;",
        "    if (warmup) begin",
        "      step <= step + 3'd1;",
        "    end",
        "  end",
        "",
    ]
    for name in clocks:
        waited = name.replace("_clk", "_clk_waited")
        lines += [
            f"  logic {name} = 1'b0;",
            f"  logic {waited} = 1'b0;",
            "",
            f"  always @($global_clock) begin",
            f"    if (warmup || {name}_free || {waited}) begin",
            f"      {name} <= !{name};",
            f"      {waited} <= 1'b0;",
            "    end else begin",
            f"      {waited} <= 1'b1;",
            "    end",
            "  end",
            "",
        ]

    # Each reset, once sampled low, stays low for four edges of its own clock,
    # the shortest reset that the specification allows
    for name in resets:
        clock = name.replace("_rst_n", "_clk")
        if clock not in inputs:
            sys.exit(f"write_miter: no clock {clock} for the reset {name}")
        held = name.replace("_rst_n", "_reset_edges")
        lines += [
            f"  logic       {name};",
            f"  logic [2:0] {held} = 3'd0;",
            "",
            f"  assign {name} = warmup ? 1'b0 : {name}_free && ({held} == 3'd0 || {held} >= 3'd4);",
            "",
            f"  always @(posedge {clock}) begin",
            f"    if ({name}) begin",
            f"      {held} <= 3'd0;",
            f"    end else if ({held} != 3'd7) begin",
            f"      {held} <= {held} + 3'd1;",
            "    end",
            "  end",
            "",
        ]

    # Both designs
    for name, width in outputs.items():
        lines.append(f"  logic {declaration(width)}golden_{name};")
        lines.append(f"  logic {declaration(width)}mutant_{name};")
    lines.append("")
    for side, module in (("golden", args.golden), ("mutant", args.mutant)):
        connections = [f"    .{name} ({TIED if name in tied else name})" for name in inputs]
        connections += [f"    .{name} ({side}_{name})" for name in outputs]
        lines.append(f"  {module} u_{side} (")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    # Inputs as the unit's neighbours drive them
    for constraint in CONSTRAINTS.get(args.unit, []):
        lines.append(f"  always @* assume ({constraint});")

    # Every output alike on every step
    lines.append("  always @* begin")
    for name in outputs:
        lines.append(f"    assert (golden_{name} == mutant_{name});")
    lines += ["  end", "", "endmodule", ""]

    open(args.output, "w").write("\n".join(lines))
    print(f"write_miter: {args.output}, {len(inputs)} inputs, {len(outputs)} outputs compared, "
          f"clocks core_clk {' '.join(clocks)}, resets {' '.join(resets)}")


if __name__ == "__main__":
    main()
