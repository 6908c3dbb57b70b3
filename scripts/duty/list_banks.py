#!/usr/bin/env python3
# Enable banks of the slice from Yosys

import argparse
import collections
import json
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/c2c_slice.json")
    parser.add_argument("--stubs", default="scripts/duty/stubs.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-width", type=int, default=1)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / "banks.json"

    # Map register arrays to flops, so that their write enables show as banks too
    script = (f"read_slang {' '.join(design['files'])} {arguments.stubs} --top {design['top']}; "
              f"hierarchy -top {design['top']}; proc; opt_clean; memory -nomap; memory_map; opt_clean; "
              f"opt_dff; opt_clean; write_json {netlist}")
    print(f"banks: reading {design['top']} with Yosys", flush=True)
    with open(out / "yosys.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"banks: FAIL, Yosys stopped, see {out / 'yosys.log'}")
            sys.exit(1)

    banks = collections.Counter()
    for module in json.loads(netlist.read_text())["modules"].values():
        if module.get("attributes", {}).get("blackbox"):
            continue
        names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
            for bit in net["bits"]:
                names.setdefault(bit, name if not net.get("hide_name") else f"(net {bit})")

        def signal(bits):
            found = sorted({names.get(bit, str(bit)) for bit in bits})
            return " ".join(found) if found else "-"

        for cell in module["cells"].values():
            ports = cell["connections"]
            if not cell["type"].startswith("$") or "EN" not in ports or "dff" not in cell["type"]:
                continue
            key = (cell["type"], signal(ports["Q"]), signal(ports["CLK"]), signal(ports["EN"]),
                   signal(ports.get("SRST", [])))
            banks[key] += len(ports["Q"])

    lines = ["type\tflops\tregisters\tclock\tenable\treset"]
    for (kind, registers, clock, enable, reset), width in sorted(banks.items(), key=lambda item: -item[1]):
        if width >= arguments.min_width:
            lines.append(f"{kind}\t{width}\t{registers}\t{clock}\t{enable}\t{reset}")
    (out / "banks.tsv").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"banks: {len(lines) - 1} enable banks, table in {out / 'banks.tsv'}")


if __name__ == "__main__":
    main()
