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

Release 2.1, in progress, gates the clocks of the slice's register file
ports and register banks to recover power, with the bench of release 2.0
unchanged, and moves the eight-slice block's spine branch to remove its
top level's hold cells at their cause (specification, section Clock gating;
`runs/power-1.rst`). Its slice layout is `route-22` and its blocks are
`top-route-24` and `top8-route-7`; the section Release 2.1 below gives the
state of each run. The release 2.0 figures follow.

The layouts are the routed slice `route-17` and the routed blocks
`top-route-22` and `top8-route-5` (`runs/derivative-1.rst`). The release
build of `a5a4122` rebuilt all three byte for byte (`runs/signoff-5.rst`).
The sign-off command is version 1.6d.

- The slice: `SIGNOFF PASS` under `--release` (`release-slice-3`, 29
  checks) and with `--record` (`signoff-slice-8`, 28 checks), both of
  `a5a4122`. Setup +12.1 ps at SS, hold +9.9 ps at FF, static drop 0.372%
  against its 0.5% share, 130.68 mW.
- The eight-slice block: `SIGNOFF PASS` under `--release` (`release-top8-1`,
  30 checks, `levels` against the slice's runs of this build and DRC
  on 387 sampled windows among them), of `a5a4122`. Setup +27.8 ps, hold
  +5.8 ps at FF, static drop 2.16% on VDD and 1.83% on VSS against its 2.5%
  share, 429.54 mW with each slice at 53.16 mW. Its recorded run of
  `a5a4122` (`signoff-top8-2`, 29 checks) came after the release runs: the
  release build stopped `make signoff` before it for time, and the release
  run's `record` check compared with `signoff-top8-1`'s equal figures.
- The six-slice block: `SIGNOFF PASS` under `--release` (`release-top-3`,
  30 checks) and with `--record` (`signoff-top-8`, 29 checks), both of
  `a5a4122`. Setup +48.3 ps, hold +5.2 ps at FF, static drop 2.16% on VDD and
  1.82% on VSS, 322.89 mW. Its bench expects at its ports what it expected
  in release 1.1, and adds the eight-slice bench's new cases.

Flat timing of both levels meets setup at SS and hold at FF in the
functional and shift modes in both blocks: +4.5 ps and +3.2 ps in
`c2c_top8` (`flat8-2`), +4.5 ps and +8.0 ps in `c2c_top` (`flat-15`); the
worst setup path is inside a slice on its receive word clock in both. The
project's own checks pass on both blocks in the release build: counter
latency (four stages in every slice, position 3 included), layout targets,
scan shift through every chain (25 and 19), reset-x, the reset sweeps (33
of 33 runs each), equivalence, the static drop of the top part and of both
levels flat (`drop8-2`, `drop-7`), timing views, ports, cells by class, and
the hand-off views of both blocks with their checks. The placed and routed
slack checks pass against `signoff/pending` in CI (`ci-2`).

Each slice counts at the top at 53.16 mW, its logic power in
`signoff-slice-7` plus the requirements' 1.5 mW for each of its 16 register
files. At the kit Liberty's 6.33 mW per register file the block would not
meet the requirements' 3% (`runs/drop-1.rst`, release 1.1).

`signoff/pending` holds no item of the sign-off command. Two items of the
project's placed-top check stay open: judged with the latencies of their
trees, the placed blocks miss setup on the outer slices' scan outputs
(`c2c_top8` -139.1 ps, `c2c_top` -118.8 ps) before any repair, and the
route step repairs them.

The RTL was frozen at `b902ec5`. Two changes since have their reasons in the
specification's section RTL freeze: the falling-edge capture of the receive
word, and the position strap with the slice count passed from each top
(commit `bc8f07b`, Design review, findings D13 and D14).

## Release 2.1, in progress

Figures of the gated slice and its blocks, against release 2.0's. Power is
the sign-off command's figure at the workload, whole run, with the slice
hosted in `c2c_top8` at position 3 in both columns (`power-1` is release
2.0's layout in that host).

| target | limit | release 2.0 | release 2.1 | runs |
|---|---|---|---|---|
| slice register files | at most 75.0 mW | 101.46 mW | 12.68 mW | power-1, signoff-slice-9 |
| slice logic (slice less register files) | at most 26.0 mW | 27.54 mW | 21.33 mW | power-1, signoff-slice-9 |
| slice, whole run | at most 101.0 mW | 129.00 mW | 34.01 mW | power-1, signoff-slice-9 |
| slice while vectors stream (own run) | | 153.67 mW | 120.82 mW (72.41 mW register files, 48.41 mW logic) | stream-1, stream-2 |
| slice with links idle (own run) | | 125.01 mW | 18.72 mW (2.06 mW register files, 16.66 mW logic) | idle-1, idle-2 |
| `c2c_top8` top-level hold cells | at most 2,000 | 5,328 | 1,510 | top8-route-5, top8-route-7 |
| `c2c_top` top-level hold cells | | 1,349 | 1,379 | top-route-22, top-route-24 |
| slice sign-off | SIGNOFF PASS | release-slice-3 | PASS, 28 checks, setup +17.8 ps, hold +6.0 ps | signoff-slice-9 |
| `c2c_top8` sign-off | SIGNOFF PASS | release-top8-1 | SIGNOFF PASS, 29 checks, setup +27.4 ps, hold +7.9 ps, 366.69 mW, drop 1.84% VDD / 1.56% VSS | signoff-top8-3 |
| `c2c_top8` flat timing (own check) | setup and hold met in both modes | +4.5 ps / +3.2 ps | FAIL: func SS setup -3.4 ps (tx5_data[222] into slice 5); hold +3.0 ps; tap spread 2.3 ps, skew 50.1 / 52.7 ps, insertion 574.6 ps | flat8-2, flat8-3 |
| `c2c_top8` layout targets, counter latency (own checks) | | pass | pass: SLVT 10.91%, hold buffers 3.99% of block area, 4 stages in every slice | check-targets8, counter-latency8 |
| slice coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.89% / 99.68%; 30, 20 | 100% / 100%; 30 of 30, 19 of 20 | signoff-slice-9 |

The slice's sign-off bench now hosts it in `c2c_top8` at position 3, so
that every counter tap is reached. Each block counts each slice at 45.33
mW, its new logic power plus 16 x 1.5 mW. Not yet run on the gated slice:
`c2c_top`'s whole sign-off (its routed layout meets setup +20.5 ps and hold
+13.2 ps in the flow), the remaining own checks of both blocks (scan shift
of the blocks, drop, views, ports, hand-off), and the release build from one
clean checkout. The eight-slice block's flat timing misses one stream input
by 3.4 ps at SS, where the slice's routed repair pads the stream inputs for
hold. `runs/power-1.rst` records what was run. A clean-clone CI run of
`3bcd1d5` passed 17 of 17 steps in 72 minutes (`ci-5`), beside the
sign-off runs.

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
self-test on a bad input. A clean-clone run of `0c1cb3e` passed 17 of 17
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
