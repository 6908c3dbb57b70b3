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

![routed block: six slices around a 15.6 um spine, with the H-tree on M6 and M7](runs/c2c_top_route.png)

The figures below come from commit `70861a2` (runs `route-10`, `top-route-12`,
`flat-8`, `signoff-slice-3` and `signoff-top-3`). The routed slice is in
`runs/c2c_slice_route.png`, the spine in `runs/c2c_top_route_spine.png`.

## Status

The block is **not signed off**. Both levels are routed without a router
violation, streamed to GDS and run through the whole sign-off command
(`runs/signoff-2.rst`):

- The slice (`signoff-slice-3`) passes every check but its static drop,
  0.563% on VDD against its 0.5% share, at a transmit register file's clock
  buffer in a channel row that gets no supply vias inside the macros' halo.
  The project's own drop check with each register file at the requirements'
  1.5 mW gives the same, 0.566%, so this is a design item.
- The top (`signoff-top-3`) passes 26 checks, its slack among them, and fails DRC on 34 M4 spacing markers inside slice 1 beside a receive register file's pins, which its sampled windows found and the slice's own run did not; the cause is not yet analysed.
- Flat timing of the whole block (`flat-8`) meets setup at SS and hold at FF
  in the functional and shift modes.

The sign-off command's drop figure at the top (5.32% on VDD, 4.47% on VSS) is
its own and stays in `signoff/pending` as a `tool:` item: it counts each
register file at its kit Liberty's 1.345 pJ per clock edge, 6.33 to 6.35 mW,
against the requirements' 1.5 mW, and can only add to that. The smallest own
check stands in: `make ir-top` runs the router's drop analysis with each
register file at 1.5 mW and gives 0.567% on VDD and 0.515% on VSS against the
top's 2.5% (`top-route-12`). `c2c_top:levels` is open because the slice's own
run is open on its drop. The scan outputs' timing views are 9 to 19 ps early
against flat timing (listed as `views_scan_out`), and the hand-off's block
Liberty does not yet agree with flat timing (`make handoff` fails its last
check). `signoff/pending` lists every open item with its figure. The RTL was
frozen at `b902ec5`; one change since, the falling-edge capture of the
receive word, has its reason in the specification's section RTL freeze.

## Targets and results

Timing is at SS with 5% OCV for setup and at FF for hold, on extracted wires.
Figures that rest on the register files' typical-only view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 678 ps, WNS >= 0 | slice +19.4 ps (sign-off); top +25.7 ps on the slices' views (sign-off); flat +20.6 ps | signoff-slice-3, signoff-top-3, flat-8 |
| word clocks, setup | 1204.7 ps | slice receive +10.9 ps, transmit +309.7 ps | route-10 |
| hold at FF | >= 0 | slice +7.8 ps (sign-off); top +16.7 ps (sign-off); flat +10.5 ps in both modes | signoff-slice-3, signoff-top-3, flat-8 |
| vector rate, each slice, each way | one every 11 core cycles | 11.000 cycles per vector | bench, test=workload |
| slice die area | at most 21,700 um2 | 160.81 x 134.46 um, 21,622 um2 | route-10 |
| block die area | at most 152,000 um2 | 1,032.80 x 139.32 um, 143,890 um2 | top-route-12 |
| slice utilization | 62% routed | 61.4% | route-10 (make check-targets) |
| channels between slices | at most 12 um | 11.844 to 11.892 um | top-route-12 |
| layers | slice M1-M5, top M1-M7, tree M6-M7, supply M8-M9 | slice M2-M5, top M2-M7 with the tree on M6-M7, supply M8-M9 | route-10, top-route-12 |
| tap arrival spread | 20 ps | 6.9 ps | flat-8 |
| flop skew in a slice / across the block | 60 ps / 120 ps | 32.7 ps / 42.3 ps | flat-8 |
| insertion delay | at most 650 ps | 405.1 ps | flat-8 |
| SLVT share | at most 28% of cells | 6.00% of the block's cells | route-10, top-route-12 |
| hold buffers | under 7% of cell area | 2.53% of the block's cell area (slice 1.59%) | route-10, top-route-12 |
| counter latency | equal in every slice, at most 4 | 4 register stages in each slice | make counter-latency |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | own check at 1.5 mW a register file: slice 0.566% VDD (open), 0.390% VSS; top 0.567% VDD, 0.515% VSS. Sign-off command: slice 0.563% VDD; top 5.32% VDD, 4.47% VSS (register files at 6.3 mW) | route-10, top-route-12 (make ir-slice, ir-top); signoff-slice-3, signoff-top-3 |
| coverage | 90% of lines and branches | 100% and 100% | signoff-slice-3 |
| mutants | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 17 of 20 (85%) | signoff-top-3 |

## Placed cells by class

`make cell-classes` counts the routed layouts (`route-10`, `top-route-12`).
The requirements estimate about 294,000 cells with eight slices; six slices
place 382,802 cells without fill, and nothing is padded or cut to meet the
estimate.

| class | c2c_slice | c2c_top | block (6 x slice + top) |
|---|---|---|---|
| logic | 29,992 | 1,764 | 181,716 |
| flip-flop | 11,639 | 807 | 70,641 |
| clock gate | 1 | 0 | 6 |
| register file | 16 | 0 | 96 |
| clock tree | 452 | 44 | 2,756 |
| H-tree | 0 | 11 | 11 |
| hold | 2,168 | 6,578 | 19,586 |
| repair | 8,474 | 595 | 51,439 |
| port buffer | 1,754 | 8,787 | 19,311 |
| tap and end cap | 3,887 | 7,388 | 30,710 |
| tie | 1,085 | 20 | 6,530 |
| total without fill | 59,468 | 25,994 | 382,802 |
| filler and decap | 71,943 | 53,956 | 485,614 |

The top's hold cells sit mostly on the transmit stream inputs: its spine
registers, which give the top its port reference in its own session, arrive
about 16 ps before the slices' registers at FF (see `runs/closure.rst`).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the flow at full size through routing, the routed slice's timing
repair and the hand-off views at both levels (`make ci-flow`), the sign-off
command's lock, design, bench, mutant and coverage checks, the early sign-off
on each level's placed design, the floorplan check, the placed and routed
slack and router checks against `signoff/pending`, the equivalence of each
level's last netlist with the RTL, the scan shift simulation, the four-state
reset run, the reset sweep, the check of the slice's timing views against flat
timing, the check that every top port stands over its slice pin, the count of
placed cells by class, and each own check's self-test on a bad input.

`make signoff` rebuilds every level, runs the whole sign-off of the slice and
then the top, and the project's own checks: flat timing across both levels
(`make flat-timing`), the counter latency, the layout targets
(`make check-targets`), the scan shift and reset runs, the equivalence check,
the own static drop check of both levels (`make ir-slice ir-top`), the view
check, the port check, the cell count and the reset sweep. It runs outside CI.
`make handoff` writes the hand-off folder (below). Other targets: `make synth`,
`slice-place`, `slice-cts`, `slice-route`, `slice-eco`, `slice-final`,
`top-place`, `top-route`, `top-final`, `make bench`, and `make model` (the
protocol models, outside CI; needs Debian's `rumur`).

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, plus the team's synthesis, layout, simulation and equivalence
tools described in `tools/README.rst`. `build/` is created by the flow.

## Hand-off

`make handoff` builds `build/handoff/` from the routed databases: both levels'
GDS (the block's with every slice in place), LEF abstracts, Liberty at SS, TT
and FF (each written in a session with one corner; the block's from a flat
session of both levels), netlists, SPEF (ASAP7 has one RC corner, so one file
serves the minimum and the maximum), the SDC of each mode, the slice budgets
as a file of their own, the H-tree script and a generated manifest with
checksums. The integration notes (`doc/integration.rst`) tell chip
integration how to place and feed the block.

## Where things are

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: the integration notes
- `rtl/`: the RTL, one module per file; `tb/`: the top-level testbench and macro models
- `model/`: the reference model and the protocol models; `tests/cases/`: the bench's case files
- `constraints/`: SDC by level and mode; `flow/`: the layout scripts; `tools/`: the tool-specific parts
- `signoff/`: sign-off configurations, the locked limits and the open items; `runs/`: run records
