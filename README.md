# Lynton-C2C

Lynton-C2C is the chip-to-chip link subsystem of a tensor inference
accelerator, in ASAP7. Six hardened link slices (`c2c_slice`) stand in one row,
three on each side of a spine (`c2c_spine`) that holds the schedule counter and
the configuration decoder. Each slice serves one link of four PHY lanes each
way: it locks, deskews, descrambles, corrects and checks 384-byte frames,
buffers them in eight two-clock register files, and releases each 320-byte
vector on a 256-bit stream in exactly the core cycle that its schedule tag
names. Transmit mirrors this. The core clock is 1.475 GHz (678 ps), the PHY
word clocks 830.08 MHz.

![placed top: six slices around the spine](runs/c2c_top_place.png)

The placed slice is in `runs/c2c_slice_place.png`.

The block is **not signed off**. Both levels are placed at full size at the
target clock. The first clock tree and routing of the slice failed
(`runs/route-1.rst`); closing them, GDS and the sign-off runs are the next
work. `signoff/pending` lists every open item.

## Targets and results

Figures are from the runs named (see `runs/README.rst`); "n/m" means not
measured yet. Placement figures use ideal clocks and estimated wires.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 678 ps, WNS >= 0 | slice +15.2 ps after placement; top interfaces +41.4 ps or better except scan out -2.4 ps; slice after clock tree -32.9 ps (first try) | place-7, top-place-7, cts-1 |
| word clocks, setup at SS | 1204.7 ps | receive +62.1 ps, transmit +484.0 ps after placement | place-7 |
| hold at FF | >= 0 | slice -52.7 ps after the first clock tree (6,694 hold buffers) | cts-1 |
| vector rate, each slice, each way | one every 11 core cycles | 11.000 cycles per vector, worst slice | bench, test=workload |
| cells | about 294,000 | 6 x 44,350 + 2,648 = 268,748 synthesized | place-7 |
| slice utilization | 62% routed | 59.3% placed; routing failed with 2,318 violations | place-7, route-1 |
| channels between slices | at most 12 um | 11.86 to 11.90 um | top-place-7 |
| layers | slice M1-M5, top M1-M7, tree M6-M7, supply M8-M9 | as configured; not routed | |
| tap arrival spread | 20 ps | 0.6 ps (estimate, stand-in tap load) | top-place-7 |
| flop skew in a slice / across the block | 60 ps / 120 ps | n/m | |
| insertion delay | at most 650 ps | 211 ps in the top tree (estimate) plus 215 to 248 ps in the slice (first try) | top-place-7, cts-1 |
| SLVT share | at most 28% of cells | 4.2% (slice, placed) | place-7 |
| hold buffers | under 7% of cell area | n/m | |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | n/m | |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels,
the flow at full size as far as it goes (`make ci-flow`), the early sign-off on
each level's placed design and the floorplan check. Other targets: `make synth`,
`make slice-place`, `make top-place`, `make top-image`, `make check-floorplan`,
`make bench`, and `make model` (the protocol models, outside CI; needs Debian's
`rumur`).

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, plus the team's synthesis, layout, simulation and equivalence
tools described in `tools/README.rst`. `build/` is created by the flow.

## Where things are

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review findings and what covers them
- `rtl/`: the RTL, one module per file; `tb/`: the top-level testbench and macro models
- `model/`: the reference model and the protocol models; `tests/cases/`: the bench's case files
- `constraints/`: SDC by level and mode; `flow/`: the layout scripts; `tools/`: the tool-specific parts
- `signoff/`: sign-off configurations, the locked limits and the open items; `runs/`: run records
