# Lynton-C2C

Lynton-C2C is the chip-to-chip link subsystem of a tensor inference
accelerator, in ASAP7. Hardened link slices (`c2c_slice`) stand in one row on
both sides of a spine that holds the schedule counter and the configuration
decoder. Each slice serves one link of four PHY lanes each way: it locks,
deskews, descrambles, corrects and checks 384-byte frames, buffers them in
eight two-clock register files, and releases each 320-byte vector on a
256-bit stream in exactly the core cycle that its schedule tag names.
Transmit mirrors this. The core clock is 1.475 GHz (678 ps), the PHY word
clocks 830.08 MHz.

Two blocks use one hardened slice:

| block | slices | design file | sign-off configuration | die |
|---|---|---|---|---|
| `c2c_top8` | 8, four each side of the spine | `designs/c2c_top8.json` | `signoff/c2c_top8.toml` | 1,378.19 x 139.32 um |
| `c2c_top` | 6, three each side | `design.json` | `signoff/c2c_top.toml` | 1,032.75 x 139.32 um |

The chip has two subsystems and sixteen links, so it takes two `c2c_top8`.
The slice (`designs/c2c_slice.json`, `signoff/c2c_slice.toml`) ties its
position in the row on the strap `slice_position[1:0]`, so the same GDS
stands at any of positions 0 to 3 from the spine.

![routed eight-slice block: eight slices around a 15.6 um spine, with the H-tree on M6 and M7](runs/c2c_top8_route.png)

Release 2.0 is commit `a5a4122` (`doc/release-2.0.rst`): the slice and
both blocks, each `SIGNOFF PASS` under the release bars from one clean
checkout of that commit with an empty build folder. Release 1.1 (commit
`8f4922e`, `doc/release-1.1.rst`) holds the six-slice block alone, and
release 1.0 is commit `7e727f0` (`doc/release-1.0.rst`). Each stays
buildable from its commit; no release tag is in the repository.

## Status

The receive path was repaired and the slice and both blocks laid out again
(`runs/receive-1.rst`): the playout keeps the headers of two frames, so that
a dropped head no longer holds up the next one; a hunt whose lock was lost
before its first good header aligns the lanes on their falling markers, so
that vector data cannot keep a link from locking; the receive word clock is
timed at both ends of its documented duty cycle range; and power and static
drop are judged while vectors stream both ways at one every 11 cycles. The
specification's sections Playout, Lock and deskew, Receive path and Power,
the interface's Where requests meet and PHY ports, and the integration notes'
Word clocks, Resets and Power state the rules. The layouts are the slice
`route-23` and the blocks `top-route-25` and `top8-route-8`. The sign-off
command is version 1.6d.

Release 2.0 (commit `a5a4122`) stays the last release built from a clean
checkout. The power recovery of release 2.1 (clock gating) is part of these
layouts; release 2.1 was not built as a release.

| target | limit | result | runs |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 28 checks: setup +1.9 ps, hold +9.5 ps | signoff-slice-10 |
| `c2c_top8` sign-off | SIGNOFF PASS | PASS, 29 checks: setup +24.2 ps, hold +9.7 ps, 599.85 mW | signoff-top8-4 |
| `c2c_top` sign-off | SIGNOFF PASS | PASS, 29 checks: setup +27.8 ps, hold +11.1 ps, 450.44 mW | signoff-top-9 |
| slice power while vectors stream | register files at most 75.0 mW, logic at most 26.0 mW at the workload | 121.63 mW: register files 72.43 mW, logic 49.20 mW (the logic limit is stated for the whole workload run, which the sign-off no longer measures) | signoff-slice-10 |
| each slice at the top | 16 x 1.5 mW per register file | 73.20 mW (49.20 mW of logic) | signoff-slice-10 |
| static drop, slice | 0.5% | 0.323% (sign-off, register files at their Liberty power); own check 0.327% VDD, 0.288% VSS | signoff-slice-10, drop-8 |
| static drop, top part | 2.5% | sign-off 1.875% VDD, 1.845% VSS (`c2c_top8`), 1.875%, 1.839% (`c2c_top`), five bump rows; own check 0.598% VDD, 0.655% VSS in both blocks | signoff-top8-4, signoff-top-9, drop8-3, drop-8 |
| static drop, both levels flat | 3% | own check 0.916% VDD, 0.963% VSS (`c2c_top8`), 0.916%, 0.966% (`c2c_top`) | drop8-3, drop-8 |
| receive word clock high phase | 40% to 60% timed | timed at both ends in every mode and level; slice receive word clock setup +46.2 ps (flow), flat +46.2 ps in `c2c_top8` | route-23, flat8-4 |
| slice utilization | 62% | **missed**: 63.15% routed (both parts 61.8% and 61.4% placed) | make check-targets |
| `c2c_top8` top-level hold cells | 2,000 (release 2.1's aim) | **missed**: 5,278, of which 4,385 on the receive stream outputs | make hold-groups8 |
| `c2c_top` top-level hold cells | | 4,085, of which 1,818 on tx_data and 1,332 on phy_rx_data | make hold-groups |
| flat timing, both levels (own check) | setup and hold met | **fails**: `c2c_top8` core_rst_n to slice 7's reset synchronizer -42.3 ps against its one-period bound; `c2c_top` tx5_data[72] into slice 5 -7.2 ps at SS; every other group passes | flat8-4, flat-16 |
| slice coverage, mutants | 90%; 26 of 30, 14 of 20 | pass (sign-off) | signoff-slice-10 |

The slice has about 1,000 more registers than release 2.1's, at the same
outline, so it is 63.15% utilized against the 62% of the requirements; its
receive and transmit parts each stay within 62% when placed, which the
floorplan check holds in CI. The blocks' top-level hold cells rose because
the slice's port registers now arrive before the slice's mean clock, so the
top pads its stream outputs and, in `c2c_top`, its transmit stream and PHY
inputs. Both flat timing misses are of the project's own check, which the sign-off
command does not make. The top bounds the core reset's wire by one period
ignoring clock latency, and reads the slice's reset input through a timing
view whose setup arc counts the slice's clock insertion, so the top level
passes while the flat path to the farthest slice's reset synchronizer is
42.3 ps over the bound. The stream input miss is the one that `flat8-3`
showed before these repairs: the top's input wire and the slice's input
hold cells together exceed the stream budget.

The six-slice block's mutant run passes with survivors 91, 97, 101 and 109,
of the same four kinds as 93, 101, 107 and 109 below. The eight-slice
block's mutant run passes its bar with six survivors: 20
(a counter's write select), 29 (an inverted synchronizer stage of the
corrected-codeword event), 93 (the transmit framer's word valid), 101 (the
receive writer's word valid), 107 (the playout's `!fetch_reading` term, which
keeps a second header read from starting while one is in flight; dropping it
lets reads start a cycle earlier, which the bench does not see) and 109 (the
transmit input's start). They have no better test yet.

Own checks run on these layouts: counter latency (four stages in every
slice), scan shift through every chain of the slice and both blocks,
equivalence of the slice and the eight-slice block, reset-x and the reset
sweeps of both blocks, timing views, ports, cells by class, the drop of
every level, the hand-off views of `c2c_top`, the floorplan, placed and
routed slack checks. The hand-off views of `c2c_top8` and their checks pass as well. A clean-clone CI run of `f1c046a` passed
17 of 17 steps in 29 minutes (`ci-6`). Not run: the release build from a
clean checkout with `--release`.

## Targets and results

The table gives release 2.0's figures. Timing is at SS with 5% OCV for setup and at FF for hold, on extracted wires.
Figures that rest on the register files' typical-only view are estimates.
The slice column holds the slice's own figures; the block columns the
block's level, or both levels flat where the row says so.

| target | limit | slice | `c2c_top8` | `c2c_top` | runs |
|---|---|---|---|---|---|
| core clock setup | 678 ps | +12.1 ps (sign-off) | +27.8 ps (sign-off); flat +15.2 ps | +48.3 ps (sign-off); flat +15.2 ps | release-slice-3, release-top8-1, release-top-3, flat8-2, flat-15 |
| word clocks setup | 1204.7 ps | receive +12.2 ps, transmit +350.5 ps (flow) | flat +4.5 ps | flat +4.5 ps | route-17, flat8-2, flat-15 |
| hold at FF | >= 0 | +9.9 ps (sign-off) | +5.8 ps (sign-off); flat +3.2 ps | +5.2 ps (sign-off); flat +8.0 ps | release-slice-3, release-top8-1, release-top-3, flat8-2, flat-15 |
| vector rate, each slice, each way | one every 11 core cycles | 11.000 | 11.000 | 11.000 | release-slice-3, release-top8-1, release-top-3 |
| die area | slice 21,700 um2, `c2c_top8` 200,000 um2, `c2c_top` 152,000 um2 | 160.81 x 134.46 um, 21,623 um2 | 192,009 um2, 9.89:1 against about 11:1 | 143,883 um2 | release-slice-3, make check-targets8, make check-targets |
| slice utilization | 62% routed | 61.47% | | | route-17 (make check-targets) |
| channels between slices | at most 12 um | | 11.844 to 11.892 um | 11.844 to 11.892 um | top8-route-5, top-route-22 |
| layers | slice M1-M5, top M1-M7, tree M6-M7, supply M8-M9 | M2-M5 | M2-M7, tree M6-M7, supply M8-M9 | the same | route-17, top8-route-5, top-route-22 |
| tap arrival spread | 20 ps | | 4.0 ps | 5.1 ps | flat8-2, flat-15 |
| flop skew in a slice / across the block | 60 ps / 120 ps | | 33.5 ps / 37.6 ps | 33.5 ps / 41.5 ps | flat8-2, flat-15 |
| insertion delay | at most 650 ps | | 465.6 ps | 426.6 ps | flat8-2, flat-15 |
| SLVT share | at most 28% of cells | 6.84% | 6.91% of the block | 6.89% of the block | make check-targets, check-targets8 |
| hold buffers | under 7% of cell area | 1.75% | 2.31% of the block | 1.92% of the block | make check-targets, check-targets8 |
| counter latency | equal in every slice, at most 4 | | 4 stages in all eight | 4 stages in all six | make counter-latency8, counter-latency |
| static drop | 3% per rail (0.5% slice, 2.5% top), 1.5 mW per register file | 0.372% (sign-off, register files at the Liberty's power); own check 0.299% VDD, 0.331% VSS | sign-off 2.16% VDD, 1.83% VSS; own check top part 0.648%, 0.590%, flat 0.967%, 0.843% | sign-off 2.16%, 1.82%; own check top part 0.652%, 0.590%, flat 0.967%, 0.843% | release-slice-3, release-top8-1, release-top-3, drop8-2, drop-7 |
| coverage | 90% of lines and branches | 99.89%, 99.68% (the six-slice bench never reaches the position-3 tap, `rtl/c2c_sched.sv` line 28) | 100%, 100% | 100%, 100% | release-slice-3, release-top8-1, release-top-3 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 27 of 30, 18 of 20 | 28 of 30, 17 of 20 | release-slice-3, release-top8-1, release-top-3 |

## Placed cells by class

`make cell-classes` and `make cell-classes8` count the routed layouts
`route-17`, `top-route-22` and `top8-route-5`. The requirements estimate
about 294,000 cells with eight slices; eight slices place 509,580 cells
without fill, and nothing is padded or cut to meet the estimate.

| class | c2c_slice | c2c_top8 top level | `c2c_top8` (8 x slice + top) | c2c_top top level | `c2c_top` (6 x slice + top) |
|---|---|---|---|---|---|
| logic | 30,287 | 1,749 | 244,045 | 1,763 | 183,485 |
| flip-flop | 11,639 | 807 | 93,919 | 807 | 70,641 |
| clock gate | 1 | 0 | 8 | 0 | 6 |
| register file | 16 | 0 | 128 | 0 | 96 |
| clock tree | 442 | 50 | 3,586 | 46 | 2,698 |
| H-tree | 0 | 10 | 10 | 12 | 12 |
| hold | 2,265 | 5,328 | 23,448 | 1,349 | 14,939 |
| repair | 8,476 | 1,079 | 68,887 | 506 | 51,362 |
| port buffer | 1,759 | 12,148 | 26,220 | 9,304 | 19,858 |
| tap and end cap | 3,887 | 9,511 | 40,607 | 7,388 | 30,710 |
| tie | 1,085 | 42 | 8,722 | 32 | 6,542 |
| total without fill | 59,857 | 30,724 | 509,580 | 21,207 | 380,349 |
| filler and decap | 71,278 | 73,077 | 643,301 | 51,526 | 479,194 |

The eight-slice top level carries 5,328 hold cells, most on the receive
stream outputs: its spine's registers arrive about 8 ps after the slices' at
FF, and the spine's delay chain has stages about 18 ps apart
(`runs/derivative-1.rst`).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the flow at full size through routing, the routed slice's timing
repair and the hand-off views, the slice first and then both blocks side by
side (`make -j2 ci-flow`). Then, side by side, the sign-off command's lock,
design and bench checks at every level with the mutant and coverage checks
of both blocks, and the early sign-off of each level's placed design. Then
the floorplan check, the placed and routed slack and router checks of both
blocks against `signoff/pending`, the equivalence of each level's last
netlist with the RTL, the scan shift simulation of the slice, the four-state
reset run and the reset sweep of both blocks, the check of the slice's
timing views against flat timing, the check that every block port stands
over its slice pin, the count of placed cells by class, and each own check's
self-test on a bad input. A clean-clone run of `f1c046a`, these layouts,
passed 17 of 17 steps in 29 minutes with the machine otherwise idle and
rebuilt all three layouts byte for byte (`ci-6`). A clean-clone run of `0c1cb3e` passed 17 of 17
steps in 46 minutes (`ci-2`), beside a whole sign-off run on the same
machine, and one of `da69b5f` passed 17 of 17 in 77 minutes (`ci-3`),
beside the eight-slice block's whole run; the first run with both blocks, with the source and early checks
in groups of their own, took 57 minutes (`ci-1`). The aim is 30 minutes.
The mutant runs of the two blocks, 22 to 26 minutes each, and the flow,
about 10 minutes, set the time.

`make signoff` rebuilds every level, runs the whole sign-off of the slice,
then of `c2c_top` and `c2c_top8`, and the project's own checks of each
block: flat timing across both levels (`make flat-timing`,
`flat-timing8`), the counter latency, the layout targets
(`make check-targets`, `check-targets8`), the scan shift through every
chain, the reset runs, the equivalence checks, the own static drop of the
slice, the top part and both levels flat (`make ir-slice ir-top ir-top8`),
the view check, the port checks, the cell counts, the reset sweeps and the
hand-off views. The targets of the eight-slice block end in `8`. It runs
outside CI. `SIGNOFF_FLAGS` passes options to the sign-off runs (for example
`--record`; the command takes `--release` only without `--record`, so the
release runs are runs of their own) and `SIGNOFF_JOBS` their parallel jobs
(default `THREADS`). Every layout of release 2.0 was built with
`THREADS=8`, and a build with another thread count may not repeat them. The
release 2.0 build and its order are in `doc/release-2.0.rst`. Two runs of the sign-off command cannot
share a build folder at once: the command refuses the second. Other
targets: `make synth`, `slice-place`, `slice-cts`, `slice-route`,
`slice-eco`, `slice-final`, `top-place`, `top-route`, `top-final`,
`top8-place`, `top8-route`, `top8-final`, `make bench`, `make position-bad`
(the bench on copies with a slice tied to the wrong position, which must
fail), and `make model` (the protocol models, outside CI; needs Debian's
`rumur`).

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, plus the team's synthesis, layout, simulation and equivalence
tools described in `tools/README.rst`. `build/` is created by the flow.

## Hand-off

`make handoff` and `make handoff8` build `build/handoff/` and
`build/handoff8/` from the routed databases of `c2c_top` and `c2c_top8`:
the slice's and the block's GDS (the block's with every slice in place), LEF
abstracts, Liberty at SS, TT and FF (each written in a session with one
corner; the block's from a flat session of both levels), netlists, SPEF
(ASAP7 has one RC corner, so one file serves the minimum and the maximum),
the SDC of each mode, the slice budgets as a file of their own, the H-tree
script and a generated manifest with checksums. On the present layouts
`make handoff-check8` passes for `c2c_top8` (every view within 8 ps of flat
timing, the sources as the build read them), and `make handoff-check` passes for
`c2c_top`. The integration notes
(`doc/integration.rst`) tell chip integration how to place and feed either
block.

## Where things are

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: the integration notes
- `rtl/`: the RTL, one module per file (`c2c_top.sv` and `c2c_top8.sv` are the blocks); `tb/`: the testbench of either block and the macro models
- `model/`: the reference model and the protocol models; `tests/cases/`: the bench's case files
- `constraints/`: SDC by level and mode; `flow/`: the layout scripts; `tools/`: the tool-specific parts
- `design.json`, `designs/`: the design descriptions of the six-slice block, the slice and the eight-slice block
- `signoff/`: sign-off configurations, the locked limits and the open items; `runs/`: run records
