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

Release 1.0 (tag `v1.0`, notes in `doc/release-1.0.rst`). Its figures come
from one build of commit `4651a25` in a clean checkout with an empty build
folder: the routed slice `route-14`, the routed block `top-route-17`, flat
timing `flat-11`, and the sign-off runs named below. The routed slice is in
`runs/c2c_slice_route.png`, the spine in `runs/c2c_top_route_spine.png`.

## Status

Both levels are routed without a router violation, streamed to GDS and run
through the whole sign-off command from a clean checkout of `4651a25`:

- The slice passes every check: `SIGNOFF PASS` in its own run
  (`signoff-slice-5`, 28 checks) and under the release bars
  (`release-slice-1`, 29 checks). Setup +21.5 ps at SS, hold +9.5 ps, static
  drop 0.368% on VDD and 0.372% on VSS against its 0.5% share.
- The top's run `signoff-top-4` passed 28 checks, DRC on 292 sampled windows
  among them, and failed only `levels`: it started before the slice's run
  had finished, and the command found no run of the slice on this GDS.
  The top's release run `release-top-1`, after both slice runs had passed,
  passed `levels` and 28 checks and failed two: `ir`, 5.30% on VDD and 4.46%
  on VSS against 2.5%, and `record`, whose top power figure (4.2 mW) came
  from `signoff-top-4`, which had counted the slices at no power (786.2 mW
  with them). `ir` is a `tool:` row in `signoff/pending`: the command counts
  each register file at its Liberty's 6.33 mW against the requirements'
  1.5 mW. The own check with 1.5 mW a register file gives 0.565% and 0.515%
  (`make ir-top`) and stands in. The top is therefore **not signed off**:
  the record needs a top run with `--record` after the slice's run.
- Flat timing of the whole block (`flat-11`) meets setup at SS (+11.8 ps)
  and hold at FF (+10.2 ps) in the functional and shift modes.

Every other check of the project passed in the same build: counter latency,
layout targets, scan shift through every chain, the four-state reset run,
equivalence of both levels, the own static drop checks, the timing views
against flat timing (every arc within 8 ps), the port positions, the reset
sweep (33 of 33), and the hand-off checks but one open item below
(`runs/signoff-3.rst`).
`signoff/pending` keeps the `tool:` row `c2c_top:ir` and four open items of
the project's own checks: the
block views' scan outputs, up to 20.8 ps early against flat timing (the
top's scan output buffers stand away from their pins), and three of the
placed top: with ideal clocks before the spine's leaf tree exists, the
placed top misses hold on the spine's registers and the stream outputs and
setup on the stream inputs; the routed top and flat timing meet them. The
RTL was frozen at `b902ec5`; one change since, the falling-edge capture of
the receive word, has its reason in the specification's section RTL freeze.

## Targets and results

Timing is at SS with 5% OCV for setup and at FF for hold, on extracted wires.
Figures that rest on the register files' typical-only view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 678 ps, WNS >= 0 | slice +21.5 ps (sign-off); top +26.9 ps on the slices' views (sign-off); flat +11.8 ps | signoff-slice-5, signoff-top-4, flat-11 |
| word clocks, setup | 1204.7 ps | slice receive +25.4 ps, transmit +291.4 ps | route-14 |
| hold at FF | >= 0 | slice +9.5 ps (sign-off); top +12.5 ps (sign-off); flat +10.2 ps in both modes | signoff-slice-5, signoff-top-4, flat-11 |
| vector rate, each slice, each way | one every 11 core cycles | 11.000 cycles per vector | signoff-top-4 (test=workload) |
| slice die area | at most 21,700 um2 | 160.81 x 134.46 um, 21,623 um2 | signoff-slice-5 |
| block die area | at most 152,000 um2 | 1,032.80 x 139.32 um, 143,890 um2 | signoff-top-4 |
| slice utilization | 62% routed | 61.42% | route-14 (make check-targets) |
| channels between slices | at most 12 um | 11.844 to 11.892 um | top-route-17 (make check-targets) |
| layers | slice M1-M5, top M1-M7, tree M6-M7, supply M8-M9 | slice M2-M5, top M2-M7 with the tree on M6-M7, supply M8-M9 | route-14, top-route-17 |
| tap arrival spread | 20 ps | 5.1 ps | flat-11 |
| flop skew in a slice / across the block | 60 ps / 120 ps | 23.4 ps / 44.6 ps | flat-11 |
| insertion delay | at most 650 ps | 409.8 ps | flat-11 |
| SLVT share | at most 28% of cells | 9.76% of the block's cells | route-14, top-route-17 (make check-targets) |
| hold buffers | under 7% of cell area | 2.47% of the block's cell area (slice 1.87%) | route-14, top-route-17 (make check-targets) |
| counter latency | equal in every slice, at most 4 | 4 register stages in each slice | make counter-latency on top-route-17 |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | sign-off command: slice 0.368% VDD, 0.372% VSS; top 5.30% VDD, 4.46% VSS with register files at 6.33 mW (tool item). Own check at 1.5 mW a register file: slice 0.339% VDD, 0.304% VSS; top 0.565% VDD, 0.515% VSS | signoff-slice-5, release-top-1; make ir-slice, ir-top on route-14, top-route-17 |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 100% | signoff-slice-5, signoff-top-4 |
| mutants | 26 of 30, 14 of 20 | slice 30 of 30, 20 of 20; top 28 of 30 (93.3%), 17 of 20 (85%) | signoff-slice-5, signoff-top-4 |

## Placed cells by class

`make cell-classes` (at `0943797` and later, which counts the scan input
buffers as port buffers) counts the routed layouts `route-14` and
`top-route-17`. The requirements estimate about 294,000 cells with eight
slices; six slices place 382,993 cells without fill, and nothing is padded or
cut to meet the estimate.

| class | c2c_slice | c2c_top | block (6 x slice + top) |
|---|---|---|---|
| logic | 30,682 | 1,819 | 185,911 |
| flip-flop | 11,639 | 807 | 70,641 |
| clock gate | 1 | 0 | 6 |
| register file | 16 | 0 | 96 |
| clock tree | 386 | 48 | 2,364 |
| H-tree | 0 | 11 | 11 |
| hold | 2,402 | 4,330 | 18,742 |
| repair | 8,029 | 506 | 48,680 |
| port buffer | 1,757 | 8,760 | 19,302 |
| tap and end cap | 3,887 | 7,388 | 30,710 |
| tie | 1,085 | 20 | 6,530 |
| total without fill | 59,884 | 23,689 | 382,993 |
| filler and decap | 72,076 | 53,781 | 486,237 |

The top's 4,330 hold cells sit mostly on the transmit stream inputs, whose
minimum budget of 0 ps counts from the spine's registers, with the slices'
input registers about 13 ps later at SS (`top-route-17`).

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
check, the port check, the cell count, the reset sweep and the hand-off
views. It runs outside CI. `SIGNOFF_FLAGS` passes options to both sign-off
runs (for example `--record`). Two runs of the sign-off command cannot share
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
checksums. In the release build every view was built and every check of
`make handoff-check` passes, the block views' scan outputs listed open in
`signoff/pending` (`views_scan_out`: up to 20.8 ps early against flat timing
at SS, since the top's scan output buffers stand away from their pins at the
spine; `runs/signoff-3.rst`). The integration notes (`doc/integration.rst`)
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
