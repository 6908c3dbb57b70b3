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

Release 1.0 (tag `v1.0`, notes in `doc/release-1.0.rst`) was built from a
clean checkout of `4651a25`. The layout of the top has changed since: the
figures below come from the build of `1fea295` (routed slice `route-14`,
unchanged and rebuilt byte for byte; routed block `top-route-20`; flat
timing `flat-12`), recorded in `runs/closure-3.rst`. The routed slice is in
`runs/c2c_slice_route.png`, the spine in `runs/c2c_top_route_spine.png`.

## Status

Both levels are routed without a router violation, streamed to GDS and run
through the whole sign-off command (version 1.6d):

- The slice passes every check: `SIGNOFF PASS` in its own run
  (`signoff-slice-5`, 28 checks) and under the release bars
  (`release-slice-1`, 29 checks), on `route-14`. Setup +21.5 ps at SS, hold
  +9.5 ps, static drop 0.368% on VDD and 0.372% on VSS against its 0.5% share.
- The top's run with `--record` on `top-route-20` (`signoff-top-5`) is
  `SIGNOFF OPEN`: 28 checks pass, `levels` and DRC on 292 sampled windows
  among them, and the only open check is `ir`, 5.30% on VDD and 4.46% on VSS
  against 2.5%. `ir` is the `tool:` row `c2c_top:ir` in `signoff/pending`:
  the command counts each register file at its Liberty's 6.33 mW (781.95 of
  the block's 785.85 mW) against the requirements' 1.5 mW. The own check
  with 1.5 mW a register file gives 0.562% and 0.555% (`make ir-top`) and
  stands in. The top is therefore **not signed off** by the command; no
  `--release` run was made on this layout, since its bars allow nothing
  open. `runs/signoff.csv` holds this run's figures, with the slices' power.
- Flat timing of the whole block (`flat-12`) meets setup at SS (+21.0 ps)
  and hold at FF (+10.2 ps) in the functional and shift modes.

On the same build: counter latency, layout targets, the own static drop
checks, the placed and routed slack checks, and the hand-off (`make handoff`,
every arc of the block and slice views within 8 ps of flat timing, the scan
outputs within 1.25 ps) pass. The clean-clone CI run of `f44f4f4` passed
16 of 16 steps (flow, sign-off sources and mutants, early sign-off,
floorplan, slack and route checks, equivalence, scan shift, reset-x, reset
sweep, views, ports, cell classes, self-tests), and its rebuilt slice and
block layouts have the same checksums as the ones signed off here. `signoff/pending` keeps the
`tool:` row `c2c_top:ir` and three open items of the project's own checks:
with ideal clocks before the spine's leaf tree exists, the placed top misses
hold on the spine's registers and the stream outputs and setup on the stream
inputs; the routed top and flat timing meet them. The RTL was frozen at
`b902ec5`; one change since, the falling-edge capture of the receive word,
has its reason in the specification's section RTL freeze.

## Targets and results

Timing is at SS with 5% OCV for setup and at FF for hold, on extracted wires.
Figures that rest on the register files' typical-only view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 678 ps, WNS >= 0 | slice +21.5 ps (sign-off); top +26.9 ps on the slices' views (sign-off); flat +21.0 ps | signoff-slice-5, signoff-top-5, flat-12 |
| word clocks, setup | 1204.7 ps | slice receive +25.4 ps, transmit +291.4 ps | route-14 |
| hold at FF | >= 0 | slice +9.5 ps (sign-off); top +12.7 ps (sign-off); flat +10.2 ps in both modes | signoff-slice-5, signoff-top-5, flat-12 |
| vector rate, each slice, each way | one every 11 core cycles | 11.000 cycles per vector | signoff-top-5 (test=workload) |
| slice die area | at most 21,700 um2 | 160.81 x 134.46 um, 21,623 um2 | signoff-slice-5 |
| block die area | at most 152,000 um2 | 1,032.80 x 139.32 um, 143,890 um2 | signoff-top-5 |
| slice utilization | 62% routed | 61.42% | route-14 (make check-targets) |
| channels between slices | at most 12 um | 11.844 to 11.892 um | top-route-20 (make check-targets) |
| layers | slice M1-M5, top M1-M7, tree M6-M7, supply M8-M9 | slice M2-M5, top M2-M7 with the tree on M6-M7, supply M8-M9 | route-14, top-route-20 |
| tap arrival spread | 20 ps | 5.3 ps | flat-12 |
| flop skew in a slice / across the block | 60 ps / 120 ps | 23.4 ps / 41.5 ps | flat-12 |
| insertion delay | at most 650 ps | 409.7 ps | flat-12 |
| SLVT share | at most 28% of cells | 9.85% of the block's cells | route-14, top-route-20 (make check-targets) |
| hold buffers | under 7% of cell area | 2.06% of the block's cell area (slice 1.87%) | route-14, top-route-20 (make check-targets) |
| counter latency | equal in every slice, at most 4 | 4 register stages in each slice | make counter-latency on top-route-20 |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | sign-off command: slice 0.368% VDD, 0.372% VSS; top 5.30% VDD, 4.46% VSS with register files at 6.33 mW (tool item). Own check at 1.5 mW a register file: slice 0.339% VDD, 0.304% VSS; top 0.562% VDD, 0.555% VSS | signoff-slice-5, signoff-top-5; make ir-slice on route-14, make ir-top on top-route-20 |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 100% | signoff-slice-5, signoff-top-5 |
| mutants | 26 of 30, 14 of 20 | slice 30 of 30, 20 of 20; top 28 of 30 (93.3%), 17 of 20 (85%) | signoff-slice-5, signoff-top-5 |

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
checksums. On `top-route-20` every view was built and every check of
`make handoff-check` passes, with no open item (`runs/closure-3.rst`).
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
