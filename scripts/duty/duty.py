#!/usr/bin/env python3
# Load enable duty at the workload

import argparse
import collections
import re
import subprocess
import sys
import time
from pathlib import Path

KINDS = ("clock", "window", "bank", "port", "event", "free")
DOMAINS = ("core", "rx", "tx")


def fail(message):
    print(f"duty: FAIL, {message}", flush=True)
    sys.exit(1)


def read_signals(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"{path}:{number} has {len(fields)} fields, not 8")
        row = dict(zip(("kind", "unit", "registers", "width", "clock", "check", "load", "all_loads"), fields))
        if row["kind"] not in KINDS or row["clock"] not in DOMAINS + ("-",):
            fail(f"{path}:{number} names an unknown kind or clock")
        row["line"] = number
        rows.append(row)
    return rows


def assign_slots(rows):
    # Give every counted expression its place in its domain's load vector
    slots = {domain: [] for domain in DOMAINS}
    for row in rows:
        if row["kind"] in ("clock", "window"):
            continue
        row["slot"] = len(slots[row["clock"]])
        slots[row["clock"]].append(row["load"])
        if row["all_loads"] != "-":
            row["all_slot"] = len(slots[row["clock"]])
            slots[row["clock"]].append(row["all_loads"])
    return slots


def write_bind(rows, slots, path):
    clocks = {row["clock"]: row for row in rows if row["kind"] == "clock"}
    windows = [row for row in rows if row["kind"] == "window"]
    if set(clocks) != set(DOMAINS) or len(windows) != 1:
        fail("the signal list must name one clock row per domain and one window row")
    lines = ["// Duty monitor in every slice", "",
             "bind c2c_slice c2c_duty_monitor #("]
    lines.append(",\n".join(f"  .{domain.upper()}_SIGNALS({max(len(slots[domain]), 1)})" for domain in DOMAINS))
    lines.append(") u_duty (")
    ports = []
    for domain in DOMAINS:
        ports.append(f"  .{domain}_clk ({clocks[domain]['load']})")
        ports.append(f"  .{domain}_rst_n ({clocks[domain]['all_loads']})")
    ports.append(f"  .traffic_start ({windows[0]['load']})")
    ports.append(f"  .traffic_end ({windows[0]['all_loads']})")
    for domain in DOMAINS:
        terms = [f"    ({expression})" for expression in reversed(slots[domain])] or ["    1'b0"]
        ports.append(f"  .{domain}_load ({{\n" + ",\n".join(terms) + "\n  })")
    lines.append(",\n".join(ports))
    lines.append(");")
    Path(path).write_text("\n".join(lines) + "\n")


def read_counts(log):
    # Per monitor instance: cycles, traffic cycles and counts by domain and slot
    monitors = collections.defaultdict(lambda: {"cycles": {}, "traffic": {}, "load": {}, "times": None})
    for line in log.splitlines():
        match = re.match(r"DUTY (\S+) (cycles|traffic) core (\d+) rx (\d+) tx (\d+)( ns (\S+) (\S+))?$", line)
        if match:
            instance = re.sub(r"\.u_duty(\..*)?$", "", match.group(1))
            monitors[instance][match.group(2)] = dict(zip(DOMAINS, map(int, match.group(3, 4, 5))))
            if match.group(6):
                monitors[instance]["times"] = (float(match.group(7)), float(match.group(8)))
            continue
        match = re.match(r"DUTY (\S+) load (\w+) (\d+) (\d+) (-?\d+)", line)
        if match:
            instance = re.sub(r"\.u_duty(\..*)?$", "", match.group(1))
            monitors[instance]["load"][(match.group(2), int(match.group(3)))] = (int(match.group(4)),
                                                                                 int(match.group(5)))
    return dict(monitors)


def share(count, cycles):
    return count / cycles if cycles else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signals", required=True)
    parser.add_argument("--files", required=True, help="bench file list")
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice", default="c2c_tb.dut.u_slice0")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--plusargs", default="+verilator+seed+1 +test=workload +period_ns=0.678")
    parser.add_argument("--define", action="append", default=[], help="bench define, as the sign-off design file gives")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("duty.md", "duty.tsv", "run.log"):
        (out / stale).unlink(missing_ok=True)
    rows = read_signals(arguments.signals)
    slots = assign_slots(rows)
    counted = [row for row in rows if "slot" in row]
    print(f"duty: {len(counted)} rows, {sum(map(len, slots.values()))} counted signals "
          f"({', '.join(f'{len(slots[domain])} {domain}' for domain in DOMAINS)})", flush=True)

    # Generate the bind and build the bench with it
    bind = out / "c2c_duty_bind.sv"
    write_bind(rows, slots, bind)
    sources = [line.strip() for line in Path(arguments.files).read_text().splitlines()
               if line.strip() and not line.startswith("//")]
    sources += [arguments.monitor, str(bind)]
    stamp = out / "obj" / "sources.txt"
    listing = "\n".join(arguments.define + sources + [Path(name).read_text() for name in sources]) + "\n"
    binary = out / "obj" / "tb"
    if binary.exists() and stamp.exists() and stamp.read_text() == listing:
        print(f"duty: bench unchanged, reusing {binary}", flush=True)
    else:
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                   "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
                   "-j", str(arguments.threads), "--Mdir", str(out / "obj"), "--top-module", "c2c_tb",
                   "-o", "tb"] + [f"+define+{name}" for name in arguments.define] + sources
        (out / "build.cmd").write_text(" ".join(command) + "\n")
        print(f"duty: building the bench with the monitor in {out / 'obj'}", flush=True)
        begin = time.time()
        with open(out / "build.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        errors = [line for line in (out / "build.log").read_text().splitlines() if line.startswith("%Error")]
        for line in errors[:10]:
            print(f"  {line}")
        if result.returncode != 0 or not binary.exists():
            fail(f"bench build failed, see {out / 'build.log'}")
        stamp.write_text(listing)
        print(f"duty: built in {time.time() - begin:.0f} s", flush=True)

    # Run the sign-off workload
    command = [str(binary)] + arguments.plusargs.split()
    (out / "run.cmd").write_text(" ".join(command) + "\n")
    print(f"duty: running {' '.join(command)}", flush=True)
    begin = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "run.log").write_text(result.stdout)
    print(f"duty: run took {time.time() - begin:.1f} s, exit {result.returncode}", flush=True)
    if result.returncode != 0 or "BENCH PASS" not in result.stdout.splitlines():
        fail(f"the bench did not reach BENCH PASS, see {out / 'run.log'}")
    monitors = read_counts(result.stdout)
    if arguments.slice not in monitors:
        fail(f"no counts from {arguments.slice}")
    expected = {(domain, slot) for domain in DOMAINS for slot in range(len(slots[domain]))}
    problems = []
    for instance, monitor in sorted(monitors.items()):
        if set(monitor["load"]) < expected or set(monitor["cycles"]) != set(DOMAINS):
            problems.append(f"{instance} printed an incomplete set of counts")
        elif not monitor["traffic"]:
            problems.append(f"{instance} saw no traffic window")
        elif min(monitor["cycles"].values()) == 0:
            problems.append(f"{instance} counted no cycles in a domain")
    for row in counted:
        if row["check"] != "active":
            continue
        for instance, monitor in sorted(monitors.items()):
            if monitor["load"].get((row["clock"], row["slot"]), (0, 0))[0] == 0:
                problems.append(f"{instance}: {row['unit']} {row['registers']} never loaded "
                                f"({row['load']}, line {row['line']})")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} count(s) missing or zero")

    # Tabulate every slice, then the chosen slice with the range over all
    table = [["slice", "kind", "unit", "registers", "width", "clock", "load", "count", "cycles", "duty",
              "traffic_count", "traffic_cycles", "traffic_duty", "all_loads_duty"]]
    for instance, monitor in sorted(monitors.items()):
        for row in counted:
            count, traffic = monitor["load"][(row["clock"], row["slot"])]
            cycles = monitor["cycles"][row["clock"]]
            window = monitor["traffic"][row["clock"]]
            all_loads = ""
            if "all_slot" in row:
                all_loads = f"{share(monitor['load'][(row['clock'], row['all_slot'])][0], cycles):.4f}"
            table.append([instance, row["kind"], row["unit"], row["registers"], row["width"], row["clock"],
                          row["load"], str(count), str(cycles), f"{share(count, cycles):.4f}", str(traffic),
                          str(window), f"{share(traffic, window):.4f}", all_loads])
    (out / "duty.tsv").write_text("\n".join("\t".join(line) for line in table) + "\n")

    chosen = monitors[arguments.slice]

    def total(unit, registers, window=False):
        row = next(row for row in counted if row["unit"] == unit and row["registers"].startswith(registers))
        return chosen["load"][(row["clock"], row["slot"])][1 if window else 0]
    names = {"core": "core_clk", "rx": "phy_rx_clk", "tx": "phy_tx_clk"}
    window_rows = [row for row in rows if row["kind"] == "window"]
    if not chosen["times"]:
        fail(f"{arguments.slice} printed no window times")
    window_text = (f"Window A runs from each domain's reset release to the end of the run. Window B runs from "
                   f"the first `{window_rows[0]['load']}` to the last `{window_rows[0]['all_loads']}`, "
                   f"{chosen['times'][0]:.3f} to {chosen['times'][1]:.3f} ns.")
    print(f"duty: window B of {arguments.slice} from {chosen['times'][0]:.3f} to {chosen['times'][1]:.3f} ns",
          flush=True)
    markdown = [f"Workload ({arguments.plusargs}), {arguments.slice}, {len(monitors)} slices", "",
                window_text, "",
                "| domain | cycles A | cycles B |", "|---|---:|---:|"]
    for domain in DOMAINS:
        markdown.append(f"| {names[domain]} | {chosen['cycles'][domain]} | {chosen['traffic'][domain]} |")
    markdown += ["", "| kind | unit | registers | width | clock | load enable | count A | per vector | duty A | "
                 "duty B | all loads A | duty A, all slices |", "|---|---|---|---:|---|---|---:|---:|---:|---:|---:|---|"]
    released = total("c2c_rx_stream", "vectors released")
    for row in counted:
        count, traffic = chosen["load"][(row["clock"], row["slot"])]
        cycles = chosen["cycles"][row["clock"]]
        window = chosen["traffic"][row["clock"]]
        all_loads = "-"
        if "all_slot" in row:
            all_loads = f"{share(chosen['load'][(row['clock'], row['all_slot'])][0], cycles):.2%}"
        spread = [share(monitor["load"][(row["clock"], row["slot"])][0], monitor["cycles"][row["clock"]])
                  for monitor in monitors.values()]
        expression = row["load"].replace("|", "\\|")
        markdown.append(f"| {row['kind']} | {row['unit']} | {row['registers']} | {row['width']} | "
                        f"{names[row['clock']]} | `{expression}` | {count} | {share(count, released):.2f} | {share(count, cycles):.2%} | "
                        f"{share(traffic, window):.2%} | {all_loads} | {min(spread):.2%} to {max(spread):.2%} |")

    # Reads per vector and writes per frame
    published = total("c2c_rx_writer", "frames published")
    markdown += ["", "| figure | window A | window B |", "|---|---:|---:|"]
    for label, numerator, denominator in (
            ("receive buffer reads per released vector", ("c2c_rx_playout", "buffer reads"),
             ("c2c_rx_stream", "vectors released")),
            ("header judgement reads per released vector", ("c2c_rx_playout", "header judgement"),
             ("c2c_rx_stream", "vectors released")),
            ("release and scheduled reads per released vector", None, ("c2c_rx_stream", "vectors released")),
            ("receive buffer writes per published frame", ("c2c_rx_writer", "buffer writes"),
             ("c2c_rx_writer", "frames published")),
            ("transmit buffer writes per published frame", ("c2c_tx_writer", "buffer writes"),
             ("c2c_tx_writer", "frames published")),
            ("transmit buffer reads per published frame", ("c2c_tx_sender", "buffer reads"),
             ("c2c_tx_writer", "frames published"))):
        values = []
        for window in (False, True):
            if numerator is None:
                top = total("c2c_rx_playout", "release reads", window) + total("c2c_rx_playout", "scheduled", window)
            else:
                top = total(*numerator, window)
            values.append(f"{share(top, total(*denominator, window)):.3f}")
        markdown.append(f"| {label} | {values[0]} | {values[1]} |")
    markdown.append("")
    (out / "duty.md").write_text("\n".join(markdown))
    print("\n".join(markdown))
    print(f"duty: PASS, {released} vectors released and {published} frames published in {arguments.slice}, "
          f"tables in {out / 'duty.md'} and {out / 'duty.tsv'}", flush=True)


if __name__ == "__main__":
    main()
