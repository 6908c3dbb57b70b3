#!/usr/bin/env python3
"""Copy the RTL into a folder with one of the surviving mutants applied."""

import argparse
import pathlib
import shutil
import sys

# Each edit must match exactly once in its file
MUTANTS = {
    "none": [],
    "21": [
        ("c2c_tx_buffer.sv", "      .wclk  (wclk),\n", "      .wclk  (macro == 0 ? ~wclk : wclk),\n"),
    ],
    "23": [
        ("c2c_rx_buffer.sv", "      .wclk  (write_clk),\n", "      .wclk  (macro == 7 ? ~write_clk : write_clk),\n"),
    ],
    "90": [
        ("c2c_tx_framer.sv", "      word_valid <= 1'b0;\n", ""),
        ("c2c_tx_framer.sv", "      word_valid <= emit | tail;\n", ""),
        ("c2c_tx_framer.sv", "  always_ff @(posedge clk) begin\n    partial <= partial_next;\n",
         "  assign word_valid = 1'b1;\n\n  always_ff @(posedge clk) begin\n    partial <= partial_next;\n"),
    ],
    "96": [
        ("c2c_rx_writer.sv", "assign write_enable = word_valid && (first_word ? admit : frame_keep) && !clear;",
         "assign write_enable = 1'b1 && (first_word ? admit : frame_keep) && !clear;"),
    ],
    # Slice 5 only, through a parameter that the other slices leave at 0
    "105": [
        ("c2c_regs.sv", "module c2c_regs (\n", "module c2c_regs #(\n  parameter bit GAP_WRAPS = 1'b0\n) (\n"),
        ("c2c_regs.sv", "end else if (events[index] && counters[index] != 16'hFFFF) begin",
         "end else if (events[index] && (counters[index] != 16'hFFFF || (GAP_WRAPS && index == 7))) begin"),
        ("c2c_slice.sv", "module c2c_slice (\n", "module c2c_slice #(\n  parameter bit GAP_WRAPS = 1'b0\n) (\n"),
        ("c2c_slice.sv", "  c2c_regs u_regs (\n", "  c2c_regs #(\n    .GAP_WRAPS (GAP_WRAPS)\n  ) u_regs (\n"),
        ("c2c_top.sv", "  c2c_slice u_slice5 (\n", "  c2c_slice #(\n    .GAP_WRAPS (1'b1)\n  ) u_slice5 (\n"),
    ],
    # Bad inputs: not equivalent, so every proof must fail on them
    "tx_we0": [
        ("c2c_tx_buffer.sv", "      .we    (write_enable),\n", "      .we    (macro == 0 ? 1'b0 : write_enable),\n"),
    ],
    "rx_we0": [
        ("c2c_rx_buffer.sv", "      .we    (we_q),\n", "      .we    (macro == 7 ? 1'b0 : we_q),\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output", help="folder for the mutated copy")
    parser.add_argument("--rtl", default=pathlib.Path(__file__).resolve().parents[2] / "rtl")
    args = parser.parse_args()

    source = pathlib.Path(args.rtl)
    output = pathlib.Path(args.output)
    if output.exists():
        shutil.rmtree(output)
    output.mkdir(parents=True)
    for path in sorted(source.glob("*.sv")):
        shutil.copy(path, output / path.name)

    # Apply the edits
    for name, old, new in MUTANTS[args.mutant]:
        target = output / name
        text = target.read_text()
        found = text.count(old)
        if found != 1:
            sys.exit(f"mutate: {args.mutant}: {name} holds the text {old.strip()!r} {found} times, expected once")
        target.write_text(text.replace(old, new))
        print(f"mutate: {args.mutant}: {name} changed")


if __name__ == "__main__":
    main()
