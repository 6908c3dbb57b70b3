Release 2.0 build and its sign-off runs
=======================================

One clean clone of ``a5a4122`` with an empty build folder, in the order that
the release 2.0 notes give. The checkout was not moved. The flow rebuilt
``route-17``, ``top-route-22`` and ``top8-route-5`` byte for byte (SHA-256 of
each level's GDS and DEF, the slice's netlist and its slow and fast views,
compared with the working build that made ``signoff-slice-7``,
``signoff-top-7`` and ``signoff-top8-1``).

Recorded runs
-------------

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` ran
the flow and then ``signoff-slice-8`` (30 minutes)::

    PASS  slack        42 of 42 items passed, 334 s
    PASS  drc          3 of 3 items passed, 1073 s
            note: the deck ran on 48 of the die's 238 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1156 s
    PASS  power        5 of 5 items passed, 1574 s
    PASS  ir           2 of 2 items passed, 1700 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS c2c_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff-top-8`` (58 minutes)::

    PASS  slack        42 of 42 items passed, 71 s
    PASS  power        15 of 15 items passed, 757 s
    PASS  ir           2 of 2 items passed, 973 s
            note: static, with ideal supplies: VDD at the 480 points of power.sources; VSS at the 488 points of power.sources
    PASS  mutants      2 of 2 items passed, 1621 s
    PASS  drc          3 of 3 items passed, 3461 s
            note: the deck ran on 292 of the die's 1456 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS c2c_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both wrote every figure of ``runs/signoff.csv`` as committed (``git status``
stayed clean). ``make signoff`` was then stopped, before ``c2c_top8``'s
recorded run: at these run times the six whole runs one after another would
have ended past the time that the build had. That run followed the release
runs instead (below).

Release runs
------------

``release-slice-3`` (``signoff run signoff/c2c_slice.toml -j 14 --release
--out build/signoff/c2c_slice_release``, 27 minutes, beside the own
checks)::

    PASS  slack        42 of 42 items passed, 279 s
    PASS  drc          3 of 3 items passed, 947 s
    PASS  mutants      2 of 2 items passed, 1049 s
    PASS  power        5 of 5 items passed, 1525 s
    PASS  ir           2 of 2 items passed, 1622 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS c2c_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``release-top-3`` (the same for ``c2c_top``, 48 minutes; ``levels`` read
``build/signoff/c2c_slice_release/report.json``)::

    PASS  slack        42 of 42 items passed, 64 s
    PASS  power        15 of 15 items passed, 697 s
    PASS  ir           2 of 2 items passed, 873 s
            note: static, with ideal supplies: VDD at the 480 points of power.sources; VSS at the 488 points of power.sources
    PASS  mutants      2 of 2 items passed, 1457 s
    PASS  drc          3 of 3 items passed, 2852 s
            note: the deck ran on 292 of the die's 1456 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS c2c_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``release-top8-1`` (the same for ``c2c_top8``, 61 minutes; ``levels`` read
``build/signoff/c2c_slice_release/report.json``, and ``record`` compared
with the figures of ``signoff-top8-1``)::

    PASS  slack        42 of 42 items passed, 83 s
    PASS  bench        31 of 31 items passed, 665 s
    PASS  power        19 of 19 items passed, 718 s
    PASS  ir           2 of 2 items passed, 929 s
            note: static, with ideal supplies: VDD at the 648 points of power.sources; VSS at the 648 points of power.sources
    PASS  mutants      2 of 2 items passed, 1528 s
    PASS  drc          3 of 3 items passed, 3649 s
            note: the deck ran on 387 of the die's 1932 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_vector=11 synth_cells=2603 die_area_um2=1.9201e+05 ... power_mw=429.54
      period_ns=0.678 setup_slack_ns=0.02776 hold_slack_ns=0.005803 ...
    SIGNOFF PASS c2c_top8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``ir`` read 2.1634% on VDD and 1.8316% on VSS, mutants 27 of 30 and 18
of 20, coverage 100% of 988 lines and 368 branches.

``signoff-top8-2`` (``signoff run signoff/c2c_top8.toml -j 14 --record
--out build/signoff/c2c_top8`` in the same checkout after the release runs,
62 minutes, beside the clean-clone CI run ``ci-3``)::

    PASS  ir           2 of 2 items passed, 1016 s
    PASS  mutants      2 of 2 items passed, 1446 s
    PASS  drc          3 of 3 items passed, 3704 s
            note: the deck ran on 387 of the die's 1932 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=429.54 period_ns=0.678 setup_slack_ns=0.02776 hold_slack_ns=0.005803 ...
    SIGNOFF PASS c2c_top8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote ``runs/signoff.csv`` equal to the committed file, as the other two
recorded runs did.

Own checks
----------

The own checks of both blocks (``make -k -j2 THREADS=8`` with the targets of
``OWN_CHECKS`` and ``OWN_CHECKS8``, at a lower priority beside the release
runs) ended with no error in 33 minutes. Excerpts::

    latency: PASS: exactly 4 register stages in each of the 6 slices, every slice_position strap at its place on the chain
    latency: PASS: exactly 4 register stages in each of the 8 slices, every slice_position strap at its place on the chain
    flat: clock core_clk                setup      15.2 ps  hold      27.3 ps      (both blocks, func, SS)
    flat: clock phy0_rx_clk             setup       4.5 ps  hold      33.6 ps      (both blocks, func, SS)
    ir: pass VDD: worst drop 2.09 mV (0.299%, limit 0.5%) at clkbuf_1_0_0_core_clk in slice (102.600, 104.490) on M1, 131135 pins
    ir: pass VDD: worst drop 4.56 mV (0.652%, limit 2.5%) at u_slice0 in top (83.400, 69.678) on M1, 72739 pins
    ir: pass VDD: worst drop 4.54 mV (0.648%, limit 2.5%) at u_slice0 in top (83.400, 69.678) on M1, 103809 pins
    ir: pass VDD: worst drop 6.77 mV (0.967%, limit 3%) at clkbuf_leaf_111_core_clk in u_slice0 (17.094, 48.618) on M1, 1152881 pins
    scan_shift: all 19 chains passed
    scan_shift: all 25 chains passed
    equiv: PASS slice build/c2c_slice/6_final.v in 97 s
    equiv: PASS top build/c2c_top/7_final.v in 4 s
    equiv: PASS top8 build/c2c_top8/7_final.v in 4 s
    handoff-check: PASS c2c_top
    handoff-check: PASS c2c_top8

Flat timing at FF gave hold +8.0 ps (``c2c_top``, ``flat-15``) and +3.2 ps
(``c2c_top8``, ``flat8-2``), both on the core clock. ``make model`` ran in
the same checkout during the flow (ring 295 s of its 300 s limit, playout
110 s, both seeded faults caught). ``make position-bad`` ran beside
``release-top-3`` (21 minutes) and passed: the positions run failed, as it
must, on the eight-slice and the six-slice block each with one slice tied to
the wrong position, and on the eight-slice block with an extra ring
register::

    position-bad: PASS, the strap fault was seen
    position-bad: PASS, the strap fault was seen
    position-bad: PASS, the ring fault was seen
