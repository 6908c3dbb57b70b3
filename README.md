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

Release 1.1 is commit `8f4922e` (notes in `doc/release-1.1.rst`): both
levels are `SIGNOFF PASS` under the sign-off command's release bars, built
from one clean checkout with an empty build folder. Release 1.0 is commit
`7e727f0` (`doc/release-1.0.rst`); no release tag is in the repository. The
layouts are the routed slice `route-14` and the routed block `top-route-20`
(`runs/closure-3.rst`); the routed slice is in `runs/c2c_slice_route.png`,
the spine in `runs/c2c_top_route_spine.png`.

## Status

Both levels are routed without a router violation, streamed to GDS and signed
off by the sign-off command (version 1.6d), from the release build of
`8f4922e` (`doc/release-1.1.rst` gives its steps):

- The slice: `SIGNOFF PASS` in its run with `--record` (`signoff-slice-6`, 28
  checks) and under the release bars (`release-slice-2`, 29 checks). Setup
  +21.5 ps at SS, hold +9.5 ps, static drop 0.368% on VDD and 0.372% on VSS
  against its 0.5% share.
- The top: `SIGNOFF PASS` in its run with `--record` (`signoff-top-6`, 29
  checks, `levels` and DRC on 292 sampled windows among them) and under the
  release bars (`release-top-2`, 30 checks). Setup +26.9 ps, hold
  +12.7 ps, static drop 2.149% on VDD and 1.808% on VSS against its 2.5%
  share, with each slice at 52.80 mW, its logic power in its own run plus the
  requirements' 1.5 mW for each of its 16 register files.
- Flat timing of the whole block (`flat-13`) meets setup at SS (+21.0 ps)
  and hold at FF (+10.2 ps) in the functional and shift modes.

The project's own checks pass on the same build: counter latency, layout
targets, scan shift, reset-x, the reset sweep, equivalence, the static drop
of both levels flat (0.963% on VDD against 3%, `drop-5`), views, ports,
cell classes, the placed and routed slack checks and the hand-off with its
check. `runs/signoff.csv` holds the recorded figures of both levels.
A clean-clone CI run of `8f4922e` passed 16 of 16 steps, and its rebuilt
slice and block layouts have the same checksums as the release build's. The
commits after `8f4922e` add the long mutant run, the mutant proof scripts
and documents; in that clone the sign-off command's lock, design, bench,
mutant and coverage checks pass on `569686f` (top: bench 26 of 26, mutants
28 of 30 and 17 of 20, coverage 100%; slice: lock, design and bench).

The static drop depends strongly on the register files' power. The slice's
own run keeps the kit Liberty's 6.33 mW per register file; at that power the
top would read 5.30% on VDD in the sign-off command (`signoff-top-5`) and
3.215% in the flat own check (`drop-4`), so the block meets the requirements'
3% only with register files near their assumed 1.5 mW. `runs/drop-1.rst`
compares the two drop analyses.

Of the top's 50 drawn mutants five survive, within the bars. A long run,
`gap_saturate` (outside CI), kills mutant 105; the four argued equivalent in
`tb/README.rst` are not proven (the equivalence checker leaves them unequal
at the register files' pins or undecided, and a bounded search reaches only a
few frames). `make model` passes (ring and playout models, two seeded faults
caught).

`signoff/pending` holds no item of the sign-off command. Two items of the
project's placed-top check stay open: judged with the latencies of its trees,
the placed top misses setup on the outer slices' scan outputs (-129.4 ps)
and hold on two scan inputs (-33.7 ps) before any repair; the route step
repairs both (+117.4 and +28.5 ps). The RTL was frozen at `b902ec5`; one
change since, the falling-edge capture of the receive word, has its reason
in the specification's section RTL freeze.

## Targets and results

Timing is at SS with 5% OCV for setup and at FF for hold, on extracted wires.
Figures that rest on the register files' typical-only view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 678 ps, WNS >= 0 | slice +21.5 ps (sign-off); top +26.9 ps on the slices' views (sign-off); flat +21.0 ps | signoff-slice-6, signoff-top-6, flat-13 |
| word clocks, setup | 1204.7 ps | slice receive +25.4 ps, transmit +291.4 ps | route-14 |
| hold at FF | >= 0 | slice +9.5 ps (sign-off); top +12.7 ps (sign-off); flat +10.2 ps in both modes | signoff-slice-6, signoff-top-6, flat-13 |
| vector rate, each slice, each way | one every 11 core cycles | 11.000 cycles per vector | signoff-top-6 (test=workload) |
| slice die area | at most 21,700 um2 | 160.81 x 134.46 um, 21,623 um2 | signoff-slice-6 |
| block die area | at most 152,000 um2 | 1,032.80 x 139.32 um, 143,890 um2 | signoff-top-6 |
| slice utilization | 62% routed | 61.42% | route-14 (make check-targets) |
| channels between slices | at most 12 um | 11.844 to 11.892 um | top-route-20 (make check-targets) |
| layers | slice M1-M5, top M1-M7, tree M6-M7, supply M8-M9 | slice M2-M5, top M2-M7 with the tree on M6-M7, supply M8-M9 | route-14, top-route-20 |
| tap arrival spread | 20 ps | 5.3 ps | flat-13 |
| flop skew in a slice / across the block | 60 ps / 120 ps | 23.4 ps / 41.5 ps | flat-13 |
| insertion delay | at most 650 ps | 409.7 ps | flat-13 |
| SLVT share | at most 28% of cells | 9.85% of the block's cells | route-14, top-route-20 (make check-targets) |
| hold buffers | under 7% of cell area | 2.06% of the block's cell area (slice 1.87%) | route-14, top-route-20 (make check-targets) |
| counter latency | equal in every slice, at most 4 | 4 register stages in each slice | make counter-latency on top-route-20 |
| static IR drop | 3% per rail (0.5% slice, 2.5% top), 1.5 mW per register file | sign-off command: slice 0.368% VDD, 0.372% VSS (register files at the Liberty's 6.33 mW); top 2.149% VDD, 1.808% VSS (each slice at 52.80 mW). Own check: slice 0.339%, 0.304%; top 0.647%, 0.594%; both levels flat 0.963%, 0.919% | signoff-slice-6, signoff-top-6, drop-5 |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 100% | signoff-slice-6, signoff-top-6 |
| mutants | 26 of 30, 14 of 20 | slice 30 of 30, 20 of 20; top 28 of 30 (93.3%), 17 of 20 (85%) | signoff-slice-6, signoff-top-6 |

## Placed cells by class

`make cell-classes` counts the routed layouts `route-14` and `top-route-20`.
The requirements estimate about 294,000 cells with eight slices; six slices
place 380,896 cells without fill, and nothing is padded or cut to meet the
estimate.

| class | c2c_slice | c2c_top | block (6 x slice + top) |
|---|---|---|---|
| logic | 30,682 | 1,827 | 185,919 |
| flip-flop | 11,639 | 807 | 70,641 |
| clock gate | 1 | 0 | 6 |
| register file | 16 | 0 | 96 |
| clock tree | 386 | 42 | 2,358 |
| H-tree | 0 | 10 | 10 |
| hold | 2,402 | 1,714 | 16,126 |
| repair | 8,029 | 478 | 48,652 |
| port buffer | 1,757 | 9,306 | 19,848 |
| tap and end cap | 3,887 | 7,388 | 30,710 |
| tie | 1,085 | 20 | 6,530 |
| total without fill | 59,884 | 21,592 | 380,896 |
| filler and decap | 72,076 | 53,982 | 486,438 |

The top had 4,330 hold cells in `top-route-17`: its route step repaired hold
while the spine's leaf tree still hung on the last stage of its delay chain,
171 ps after the slices' registers, and again to a 15 ps margin after
routing. It now repairs only once the spine's stage is chosen, and to 10 ps
after routing, since the slice views agree with flat timing within 8 ps
(`runs/closure-3.rst`).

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
the own static drop check of the slice, the top and both levels flat (`make ir-slice ir-top`), the view
check, the port check, the cell count, the reset sweep and the hand-off
views. It runs outside CI. `SIGNOFF_FLAGS` passes options to both sign-off
runs (for example `--record`; the command takes `--release` only without `--record`, so the release runs are runs of their own). Two runs of the sign-off command cannot share
a build folder at once: the command refuses the second.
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
checksums. In the release 1.1 build every view was built and every check of
`make handoff-check` passes, with no open item (`runs/signoff-4.rst`).
The integration notes (`doc/integration.rst`)
tell chip integration how to place and feed the block.

## Where things are

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: the integration notes
- `rtl/`: the RTL, one module per file; `tb/`: the top-level testbench and macro models
- `model/`: the reference model and the protocol models; `tests/cases/`: the bench's case files
- `constraints/`: SDC by level and mode; `flow/`: the layout scripts; `tools/`: the tool-specific parts
- `signoff/`: sign-off configurations, the locked limits and the open items; `runs/`: run records
