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

![routed top: six slices around the spine, with the H-tree on M6 and M7](runs/c2c_top_route.png)

The routed slice is in `runs/c2c_slice_route.png`.

The block is **not signed off**. Both levels are routed with no router
violation, streamed to GDS and run through the whole sign-off command
(`runs/signoff-1.rst`). The slice passes every check but its static drop
(0.73% against 0.5%). The top misses setup and hold by up to 6.3 ps on slice
0's stream inputs on the slices' views, and its static drop (7.4% against
2.5%). The RTL is frozen at commit `b902ec5` (see the specification's section
RTL freeze). `signoff/pending` lists every open item with its figure.

## Targets and results

Figures are from the runs named (see `runs/README.rst`). Timing is at SS with
5% OCV for setup and at FF for hold, on extracted wires. Figures that rest on
the register files' typical-only view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 678 ps, WNS >= 0 | slice +40.0 ps (sign-off); top -6.3 ps on 3 stream inputs of slice 0 (sign-off, slices' views); flat -8.8 ps on the stream input tx0_data[6] | signoff-slice-2, signoff-top-2, flat-3 |
| word clocks, setup | 1204.7 ps | slice receive +59.7 ps, transmit +283.6 ps | route-5 |
| hold at FF | >= 0 | slice +3.6 ps (sign-off); top -4.5 ps on 10 stream inputs of slice 0 (sign-off, slices' views); flat -4.2 ps on the spine's scan output | signoff-slice-2, signoff-top-2, flat-3 |
| vector rate, each slice, each way | one every 11 core cycles | 11.000 cycles per vector | bench, test=workload |
| cells | about 294,000 | 268,700 synthesized; 57,972 placed in a slice, 366,485 in the block | synth-1, route-5, top-route-4 |
| slice utilization | 62% routed | 61.1% | route-5 (make check-targets) |
| channels between slices | at most 12 um | 11.868 to 11.916 um | top-route-4 |
| layers | slice M1-M5, top M1-M7, tree M6-M7, supply M8-M9 | slice M2-M5, top M2-M7 with the tree on M6-M7, supply M8-M9 | route-5, top-route-4 |
| tap arrival spread | 20 ps | 14.3 ps | flat-3 |
| flop skew in a slice / across the block | 60 ps / 120 ps | 27.4 ps / 45.8 ps | flat-3 |
| insertion delay | at most 650 ps | 430.8 ps | flat-3 |
| SLVT share | at most 28% of cells | 6.05% of the block's cells | route-5, top-route-4 |
| hold buffers | under 7% of cell area | 5.24% of the block's cell area | route-5, top-route-4 |
| counter latency | equal in every slice, at most 4 | 4 register stages in each slice | make counter-latency |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.73%; top 7.4% | signoff-slice-2, signoff-top-2 |
| coverage | 90% of lines and branches | 100% and 100% | signoff-slice-2 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | signoff-top-1 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the flow at full size through routing and the hand-off views at both
levels (`make ci-flow`), the sign-off command's lock, design, bench, mutant and
coverage checks, the early sign-off on each level's placed design, the
floorplan check, the placed and routed slack and router checks against
`signoff/pending`, the equivalence of each level's last netlist with the RTL,
the scan shift simulation and the four-state reset run.

`make signoff` rebuilds every level, runs the whole sign-off of the slice and
then the top, and the project's own checks: flat timing across both levels
(`make flat-timing`), the counter latency, the layout targets
(`make check-targets`), the scan shift and reset runs and the equivalence
check. It runs outside CI. Other targets: `make synth`, `make slice-place`,
`slice-cts`, `slice-route`, `slice-final`, `top-place`, `top-route`,
`top-final`, `make bench`, and `make model` (the protocol models, outside CI;
needs Debian's `rumur`).

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, plus the team's synthesis, layout, simulation and equivalence
tools described in `tools/README.rst`. `build/` is created by the flow.

## Hand-off

After `make ci-flow`, `build/c2c_slice/` holds the slice's GDS (`6_final.gds`),
abstract (`c2c_slice.lef`), timing views (`c2c_slice_{slow,typical,fast}.lib`),
netlist (`6_final.v`) and parasitics (`6_final.spef`), and `build/c2c_top/`
the block's merged GDS, abstract, netlist and parasitics (`7_final.*`,
`c2c_top.lef`). The slice budgets are the slice constraints in `constraints/`,
and the H-tree script is `flow/top/htree.tcl`.

## Where things are

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review findings and what covers them
- `rtl/`: the RTL, one module per file; `tb/`: the top-level testbench and macro models
- `model/`: the reference model and the protocol models; `tests/cases/`: the bench's case files
- `constraints/`: SDC by level and mode; `flow/`: the layout scripts; `tools/`: the tool-specific parts
- `signoff/`: sign-off configurations, the locked limits and the open items; `runs/`: run records
