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
out again (`runs/receive-2.rst`). The playout judges every frame once, when
its header is read, and drops a late, early, badly headed or crowded frame
there, so that no number of frames dropped between two vectors costs a later
one whose tag is ten or more cycles after the last kept one. The lane hunt
takes each lane's run of frame words and searches the lane delays that fit
all four runs, and until a lock has seen a good frame a frame with a bad body
counts as bad. Vector data that looks idle in lanes of a frame's first or
last word then costs a bounded number of hunts, at most 174 wrong ones.
Vector data can still keep a link from locking where a whole lane of every
frame looks idle, and data built to pass every check at two alignments is
kept at the first one tried (specification, Lock and deskew). The
specification's sections Playout, Lock and deskew, Receive path, Clock gating
and RTL freeze, the interface's Where requests meet, Receive stream and
Transmit stream, and the design review's section Receive path state the rules.
The layouts are the slice `route-25` and the blocks `top-route-28` and
`top8-route-10`. The sign-off command is version 1.6d.

Every level gives SIGNOFF PASS with `--record` on these layouts: the slice (`signoff-slice-11`), `c2c_top8` (`signoff-top8-5`) and `c2c_top` (`signoff-top-10`). The design is not signed off in full, because one of the project's own checks fails: the slice's own static drop check (0.582% against its 0.5% share, `ir_slice` in `tb/pending`). Every other own check passes, flat timing of both blocks included.

Release 2.0 (commit `a5a4122`) stays the last release built from a clean
checkout; the release build with `--release` was not run for these layouts.
No ECO script or metal change outside the flow was needed: the flow's routed
repair stages closed every level.

| target | limit | result | runs |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 28 checks: setup +13.8 ps, hold +1.3 ps (FF) | signoff-slice-11 |
| `c2c_top8` sign-off | SIGNOFF PASS | PASS, 29 checks: setup +11.0 ps, hold +3.2 ps (FF), 598.50 mW | signoff-top8-5 |
| `c2c_top` sign-off | SIGNOFF PASS | PASS, 29 checks: setup +26.3 ps, hold +4.5 ps (FF), 448.80 mW | signoff-top-10 |
| slice utilization | 62% | 61.98% routed by `make check-targets`, which leaves out the 3,887 tap and end-cap cells; 62.52% in the sign-off's report, which counts them | route-25, signoff-slice-11 |
| core clock setup, both levels flat | met | +9.7 ps at SS in both blocks | flat8-5, flat-17 |
| hold, both levels flat | met | +2.6 ps (`c2c_top8`) and +9.1 ps (`c2c_top`) at FF | flat8-5, flat-17 |
| flop skew in a slice / across the block | 60 ps / 120 ps | 58.5 ps / 61.2 ps (`c2c_top8`), 58.5 ps / 66.5 ps (`c2c_top`) | flat8-5, flat-17 |
| tap spread / insertion | 20 ps / 650 ps | 2.3 ps / 556.7 ps (`c2c_top8`), 5.2 ps / 515.5 ps (`c2c_top`) | flat8-5, flat-17 |
| vector rate, each slice, each way | one every 11 core cycles | 11.000 | signoff-slice-11, signoff-top8-5, signoff-top-10 |
| slice power while vectors stream | none | 126.40 mW: register files 77.92 mW, logic 48.49 mW | signoff-slice-11 |
| static drop, slice | 0.5% | sign-off 0.456% VDD, 0.472% VSS; **own check 0.510% VDD, 0.582% VSS** | signoff-slice-11, drop-9 |
| static drop, top part | 2.5% | sign-off 1.87% VDD, 1.85% VSS (`c2c_top8`), 1.87%, 1.84% (`c2c_top`), five bump rows; own check 0.592% VDD, 0.649% VSS in both blocks | signoff-top8-5, signoff-top-10, drop8-4, drop-9 |
| static drop, both levels flat | 3% | own check 1.108% VDD, 1.335% VSS in both blocks | drop8-4, drop-9 |
| die area | slice 21,700 um2, `c2c_top8` 200,000 um2, `c2c_top` 152,000 um2 | 21,623 um2; 192,009 um2; 143,883 um2 | make check-targets, check-targets8 |
| SLVT share | at most 28% of cells | slice 7.91%; 8.96% of `c2c_top8`, 8.97% of `c2c_top` | make check-targets, check-targets8 |
| hold buffers | under 7% of cell area | slice 2.92%; 3.27% of `c2c_top8`, 3.09% of `c2c_top` | make check-targets, check-targets8 |
| top-level hold cells | none (release 2.1's aim was 2,000 in `c2c_top8`) | 3,526 in `c2c_top8`, 1,667 in `c2c_top`, nearly all on the transmit stream inputs | make hold-groups8, hold-groups |
| coverage | 90% of lines and branches | slice 99.52%, 99.72%; 100%, 100% in `c2c_top8`; 100%, 100% in `c2c_top` | signoff-slice-11, signoff-top8-5, signoff-top-10 |
| mutants | 26 of 30, 14 of 20 caught | slice 30 of 30, 18 of 20; `c2c_top8` 26 of 30, 17 of 20; 28 of 30, 16 of 20 in `c2c_top` | signoff-slice-11, signoff-top8-5, signoff-top-10 |

Timing is at SS with 5% OCV for setup and at FF for hold, on extracted wires.
Figures that rest on the register files' typical-only view are estimates.

What is not met, or is thin:

- The slice's own static drop check reads 0.510% on VDD and 0.582% on VSS
  against the slice's 0.5% share, at two clock buffers in the transmit part,
  while the sign-off reads 0.456% and 0.472%; both levels flat stay within the
  3% at 1.335%. It is listed as `ir_slice` in `tb/pending`.
- The slice's flops spread 58.5 ps in flat timing against 60 ps, and the
  slice's sign-off hold is +1.3 ps. The eight-slice block's flat hold is
  +2.6 ps at FF.
- The slice's utilization is 61.98% by the project's count and 62.52% by the
  sign-off's, which adds the tap and end-cap cells; the outline has about
  80 um2 left within the die-area goal.
- The top level pads the transmit stream inputs with 3,526 hold cells in
  `c2c_top8`. The flow and the sign-off count those ports from different
  registers near the mean clock arrival at FF, so the flow pads hold that
  the sign-off does not need; the hold margin is 5 ps in `c2c_top8` and 10 ps
  in `c2c_top` for that reason (`flow/top/route.tcl`).
- The blocks' sign-off configurations count each slice at 73.20 mW, measured on
  `route-23`; `route-25` draws 72.48 mW by the same count, so the blocks'
  power and drop are 0.72 mW a slice high.
- The slice's stream input budget gives the top 30 ps of wire, but the top's
  routed share reaches 79 to 102 ps at SS once its hold cells are counted.
  Flat timing closes because the slice's inputs keep about 22 ps in hand.
- Mutant survivors with no better test: in `c2c_top8`, 0 (the playout's crowded term in its early drop: a frame both crowded and more than 229 cycles ahead, which the bench never sends), 2 and 98 (the end of a lane delay search that finds no candidate, which the bench never reaches), 19 (a counter cleared instead of counted when an event meets an access to its own address), 28 (an inverted synchronizer stage of the corrected-codeword event), 93 (the transmit framer's word valid) and 102 (the receive writer's word valid); 0 and 2 as above, 91, 94 and 98 of the same kinds as 93, 98 and 102, and 106 (the playout's released tag loaded on every armed cycle rather than only at a release; the tag is read only while a vector is out) in `c2c_top`.
- The placed blocks miss scan timing before the route step's repair, and the
  placed slice its PHY inputs before the clock tree; `tb/pending` lists the
  four figures, each met after routing.

Own checks run on these layouts: flat timing of both blocks, counter
latency, the layout targets, scan shift through every chain of the slice and
both blocks, reset-x, equivalence of the slice and `c2c_top8`, the reset
sweeps of both blocks, the timing views, ports, cells by class, the drop of
every level, the hand-off views of both blocks, and the floorplan, placed and
routed slack checks. All of them pass except the slice's own drop check. A clean-clone CI run of `06b332c` passed 16 of
17 steps in 47 minutes beside the sign-off runs: the eight-slice block's
mutant run caught 25 of 30 against 26 (`ci-7`). The bench has since gained
the `lock_body` case, which catches the 17th (a frame check that ignores
uncorrectable codewords in words 1 to 4).

## Targets and results

The Status table above gives the present layouts' figures. `runs/README.rst`
holds every run, and `runs/signoff.csv` the main figures of the last recorded
sign-off run of each level.

## Placed cells by class

`make cell-classes` and `make cell-classes8` count the routed layouts
`route-25`, `top-route-28` and `top8-route-10`. The requirements estimate
about 294,000 cells with eight slices; eight slices place 491,514 cells
without fill, and nothing is padded or cut to meet the estimate.

| class | c2c_slice | c2c_top8 top level | `c2c_top8` (8 x slice + top) | c2c_top top level | `c2c_top` (6 x slice + top) |
|---|---|---|---|---|---|
| logic | 24,912 | 1,790 | 201,086 | 1,765 | 151,237 |
| flip-flop | 12,089 | 807 | 97,519 | 807 | 73,341 |
| clock gate | 71 | 0 | 568 | 0 | 426 |
| register file | 16 | 0 | 128 | 0 | 96 |
| clock tree | 613 | 51 | 4,955 | 48 | 3,726 |
| H-tree | 0 | 17 | 17 | 16 | 16 |
| hold | 3,989 | 3,526 | 35,438 | 1,667 | 25,601 |
| repair | 10,416 | 944 | 84,272 | 476 | 62,972 |
| port buffer | 1,758 | 12,146 | 26,210 | 9,304 | 19,852 |
| tap and end cap | 3,887 | 9,511 | 40,607 | 7,388 | 30,710 |
| tie | 84 | 42 | 714 | 32 | 536 |
| total without fill | 57,835 | 28,834 | 491,514 | 21,503 | 368,513 |
| filler and decap | 69,374 | 71,781 | 626,773 | 51,143 | 467,387 |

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
