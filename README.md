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

The receive path was repaired once more and the slice and both blocks laid
out again (`runs/receive-3.rst`). A vector released ten cycles before the
next keeps its `rx_error`, and a receive reset released inside a frame no
longer leaves a link with lane skew without lock: the hunt counts marker
edges from the second word that the port accepts. The specification's
sections Playout, Lock and deskew and RTL freeze, the interface's Transmit
stream and the integration notes' Resets state the rules. The layouts are
the slice `route-26` and the blocks `top-route-29` and `top8-route-11`. The
sign-off command is version 1.6d.

Every level gives SIGNOFF PASS with `--record` on these layouts: the slice (`signoff-slice-12`), `c2c_top8` (`signoff-top8-6`) and `c2c_top` (`signoff-top-11`).

The design is not signed off in full, because two of the project's own
checks fail: the slice's own static drop check (0.587% on VDD against its
0.5% share, `ir_slice` in `tb/pending`) and the flat timing of `c2c_top8`,
which misses setup by 1.0 ps at one transmit stream input
(`flat_top8_stream_in_setup`). Every other own check passes, the flat timing
of `c2c_top` included.

Release 2.0 (commit `a5a4122`) stays the last release built from a clean
checkout; the release build with `--release` was not run for these layouts.
The routed repair step of the slice (`flow/slice/eco.tcl`) now changes the
routed layout itself: it gives five schedule inputs their buffers back and
cuts two early clock leaves, and routes the touched nets again. No other
ECO script or metal change is in the tree.

| target | limit | result | runs |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 28 checks: setup +7.9 ps, hold +4.4 ps (FF) | signoff-slice-12 |
| `c2c_top8` sign-off | SIGNOFF PASS | PASS, 29 checks: setup +12.0 ps, hold +1.8 ps (FF), 598.79 mW | signoff-top8-6 |
| `c2c_top` sign-off | SIGNOFF PASS | PASS, 29 checks: setup +26.4 ps, hold +3.7 ps (FF), 449.03 mW | signoff-top-11 |
| slice utilization | 62% | 61.89% routed by `make check-targets`, which leaves out the 3,887 tap and end-cap cells | route-26 |
| core clock setup, both levels flat | met | **-1.0 ps at SS in `c2c_top8`** (tx5_data[183]), +11.1 ps in `c2c_top` | flat8-6, flat-18 |
| hold, both levels flat | met | +6.1 ps (`c2c_top8`) and +10.3 ps (`c2c_top`) at FF | flat8-6, flat-18 |
| flop skew in a slice / across the block | 60 ps / 120 ps | 53.0 ps / 54.6 ps (`c2c_top8`), 53.0 ps / 62.4 ps (`c2c_top`) | flat8-6, flat-18 |
| tap spread / insertion | 20 ps / 650 ps | 1.5 ps / 611.3 ps (`c2c_top8`), 6.2 ps / 571.9 ps (`c2c_top`) | flat8-6, flat-18 |
| vector rate, each slice, each way | one every 11 core cycles | 11.000 | signoff-slice-12, signoff-top8-6, signoff-top-11 |
| slice power while vectors stream | none | 127.35 mW: register files 77.93 mW, logic 49.42 mW | signoff-slice-12 |
| static drop, slice | 0.5% | sign-off 0.4997% VDD, 0.402% VSS; **own check 0.587% VDD**, 0.448% VSS | signoff-slice-12, drop-10 |
| static drop, top part | 2.5% | sign-off 1.875% VDD, 1.845% VSS (`c2c_top8`), 1.875%, 1.839% (`c2c_top`), five bump rows; own check 0.600% VDD, 0.657% VSS in both blocks | signoff-top8-6, signoff-top-11, drop8-5, drop-10 |
| static drop, both levels flat | 3% | own check 1.315% VDD, 1.148% VSS in both blocks | drop8-5, drop-10 |
| die area | slice 21,700 um2, `c2c_top8` 200,000 um2, `c2c_top` 152,000 um2 | 21,623 um2; 192,009 um2; 143,883 um2 | make check-targets, check-targets8 |
| SLVT share | at most 28% of cells | slice 11.35%; 12.05% of `c2c_top8`, 12.00% of `c2c_top` | make check-targets, check-targets8 |
| hold buffers | under 7% of cell area | slice 3.20%; 3.49% of `c2c_top8`, 3.33% of `c2c_top` | make check-targets, check-targets8 |
| top-level hold cells | none (release 2.1's aim was 2,000 in `c2c_top8`) | 3,279 in `c2c_top8`, 1,518 in `c2c_top`, nearly all on the transmit stream inputs | make hold-groups8, hold-groups |
| coverage | 90% of lines and branches | slice 100%, 99.72%; 100%, 99.76% in `c2c_top8`; 100%, 99.76% in `c2c_top` (the one branch not reached is the hunt's delay of 3 for a lane whose rising marker came four or more words before the hunt ends, in `rtl/c2c_rx_deskew.sv`) | signoff-slice-12, signoff-top8-6, signoff-top-11 |
| mutants | 26 of 30, 14 of 20 caught | slice 30 of 30, 18 of 20; `c2c_top8` 26 of 30, 17 of 20; 28 of 30, 16 of 20 in `c2c_top` | signoff-slice-12, signoff-top8-6, signoff-top-11 |

Timing is at SS with 5% OCV for setup and at FF for hold, on extracted wires.
Figures that rest on the register files' typical-only view are estimates.

What is not met, or is thin:

- The flat timing of `c2c_top8` misses setup by 1.0 ps at SS from
  `tx5_data[183]` into slice 5, and eleven more transmit stream inputs keep
  less than 2 ps; their hold at FF keeps 7.2 ps or more. Each such input
  carries two top-level hold buffers and a hold cell of the slice, and its
  register is clocked 88 ps before the block's reference arrival. The top's
  own timing on the slice views gives +6.3 ps. The slice's stream input
  budget gives the top 30 ps of wire, and the top's routed share, hold cells
  counted, is far more.
- The slice's own static drop check reads 0.587% on VDD against the slice's
  0.5% share, at a clock buffer in the transmit part, while the sign-off
  reads 0.4997%; both levels flat stay within the 3% at 1.315%.
- The slice's routed setup is +1.9 ps and hold +1.5 ps in the flow, and its
  core clock tree is two levels deeper than in `route-25`.
- The blocks' sign-off configurations count each slice at 73.20 mW, measured
  on `route-23`; `route-26` draws 73.42 mW by the same count, so the blocks'
  power and drop are 0.22 mW a slice low.
- The slice's global route ends on overflowed edges of zero capacity inside
  the transmit register files (two in `route-26`), which the route step
  allows up to ten; the detailed router leaves no violation.
- Mutant survivors with no better test: in `c2c_top8`, 0 (the playout's crowded term in its early drop: a frame both crowded and more than 229 cycles ahead, which the bench never sends), 2 and 98 (the end of a lane delay search that finds no candidate, which the bench never reaches), 19 (a counter cleared instead of counted when an event meets an access to its own address), 28 (an inverted synchronizer stage of the corrected-codeword event), 93 (the transmit framer's word valid) and 102 (the receive writer's word valid); 0 and 2 as above, 91, 94 and 98 of the same kinds as 93, 98 and 102, and 106 (the playout's released tag loaded on every armed cycle rather than only at a release) in `c2c_top`.
- The placed blocks miss scan output and spine register timing before the
  route step's repair, and the placed slice its PHY inputs before the clock
  tree; `tb/pending` lists the five figures, each met after routing.

Own checks run on these layouts: flat timing of both blocks, counter
latency, the layout targets, scan shift through every chain of the slice and
both blocks, reset-x, equivalence of the slice and both blocks, the reset
sweeps of both blocks, the timing views, ports, cells by class, the drop of
every level, the hand-off views of both blocks, and the floorplan, placed and
routed slack checks. All of them pass except the slice's own drop check and
the flat timing of `c2c_top8`. A clean-clone CI run of `f53ea39`, these layouts, passed 17 of 17 steps in 58 minutes beside the sign-off runs and rebuilt the slice and `c2c_top8` byte for byte (`ci-8`).

## Targets and results

The Status table above gives the present layouts' figures. `runs/README.rst`
holds every run, and `runs/signoff.csv` the main figures of the last recorded
sign-off run of each level.

## Placed cells by class

`make cell-classes` and `make cell-classes8` count the routed layouts
`route-26`, `top-route-29` and `top8-route-11`. The requirements estimate
about 294,000 cells with eight slices; eight slices place 491,627 cells
without fill, and nothing is padded or cut to meet the estimate.

| class | c2c_slice | c2c_top8 top level | `c2c_top8` (8 x slice + top) | c2c_top top level | `c2c_top` (6 x slice + top) |
|---|---|---|---|---|---|
| logic | 26,773 | 1,787 | 215,971 | 1,757 | 162,395 |
| flip-flop | 12,092 | 807 | 97,543 | 807 | 73,359 |
| clock gate | 71 | 0 | 568 | 0 | 426 |
| register file | 16 | 0 | 128 | 0 | 96 |
| clock tree | 693 | 53 | 5,597 | 46 | 4,204 |
| H-tree | 0 | 20 | 20 | 19 | 19 |
| hold | 4,262 | 3,279 | 37,375 | 1,518 | 27,090 |
| repair | 8,231 | 1,068 | 66,916 | 596 | 49,982 |
| port buffer | 1,750 | 12,148 | 26,148 | 9,306 | 19,806 |
| other (input buffers put back on the routed slice) | 5 | 0 | 40 | 0 | 30 |
| tap and end cap | 3,887 | 9,511 | 40,607 | 7,388 | 30,710 |
| tie | 84 | 42 | 714 | 32 | 536 |
| total without fill | 57,864 | 28,715 | 491,627 | 21,469 | 368,653 |
| filler and decap | 70,663 | 73,419 | 638,723 | 51,694 | 475,672 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the flow at full size through routing, the routed slice's timing
repair and the hand-off views, the slice first and then both blocks side by
side (`make -j2 ci-flow`). Then, side by side, the sign-off command's lock,
design and bench checks at every level with the mutant and coverage checks
of both blocks, and the early sign-off of each level's placed design. Then
the floorplan check, the placed and routed slack and router checks of both
blocks against `tb/pending`, the equivalence of each level's last
netlist with the RTL, the scan shift simulation of the slice, the four-state
reset run and the reset sweep of both blocks, the check of the slice's
timing views against flat timing, the check that every block port stands
over its slice pin, the count of placed cells by class, and each own check's
self-test on a bad input. A clean-clone run of `f53ea39`, the present
layouts, passed 17 of 17 steps in 58 minutes beside the sign-off runs and
rebuilt the slice and `c2c_top8` byte for byte (`ci-8`); one of `f1c046a`
passed in 29 minutes with the machine otherwise idle (`ci-6`). A clean-clone run of `0c1cb3e` passed 17 of 17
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
