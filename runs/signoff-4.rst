Release 1.1 build and its sign-off runs
=======================================

One clean checkout with an empty build folder, in the order that
``doc/release-1.1.rst`` gives. The flow of ``b904525`` rebuilt ``route-14``
and ``top-route-20`` byte for byte; no stage was rebuilt when the checkout
moved to ``7304283`` and then to ``8f4922e``.

Sign-off runs
-------------

``signoff-slice-6`` (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on
``7304283``)::

    PASS  slack        42 of 42 items passed, 306 s
    PASS  drc          3 of 3 items passed, 1958 s
    PASS  power        5 of 5 items passed, 2352 s
    PASS  ir           2 of 2 items passed, 2496 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS c2c_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff-top-6`` (the same ``make signoff``, after the slice)::

    PASS  slack        42 of 42 items passed, 92 s
    PASS  power        15 of 15 items passed, 1027 s
    PASS  ir           2 of 2 items passed, 1219 s
            note: static, with ideal supplies: VDD at the 480 points of power.sources; VSS at the 488 points of power.sources
    PASS  drc          3 of 3 items passed, 4486 s
            note: the deck ran on 292 of the die's 1456 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS c2c_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``ir`` read 15.04 mV (2.149%) on VDD and 12.65 mV (1.808%) on VSS,
as in ``drop-1``, and its power 320.71 mW, of which 316.8 mW are the six
slices at 52.80 mW. Setup +26.9 ps and hold +12.7 ps are those of
``signoff-top-5``.

``release-slice-2`` (``signoff run signoff/c2c_slice.toml -j 8 --release``)::

    PASS  slack        42 of 42 items passed, 329 s
    PASS  drc          3 of 3 items passed, 1789 s
    PASS  ir           2 of 2 items passed, 2017 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS c2c_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``release-top-2`` (``signoff run signoff/c2c_top.toml -j 8 --release``)::

    PASS  slack        42 of 42 items passed, 82 s
    PASS  power        15 of 15 items passed, 889 s
    PASS  ir           2 of 2 items passed, 1080 s
    PASS  drc          3 of 3 items passed, 4053 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS c2c_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

``make signoff`` ran its own checks on ``7304283`` after the two sign-off
runs and ended with exit 0: flat timing (``flat-13``: every clock and port
group passes in the functional and shift modes at SS and FF; core clock
setup +21.0 ps at SS, hold +10.2 ps at FF, stream inputs +26.0 ps setup and
+17.9 ps hold, tap spread 5.3 ps, skew 23.4 / 41.5 ps, insertion 409.7 ps),
counter latency, layout targets, scan shift, reset-x, equivalence, views,
ports, cell classes, the reset sweep (33 of 33) and the hand-off with its
check. Its drop checks were those of ``7304283``; on ``8f4922e`` the new drop
check and the placed-top check ran again (``drop-5``)::

    ir: pass VDD: worst drop 2.37 mV (0.339%, limit 0.5%) at clkbuf_3_0__f_phy_tx_clk in slice (113.238, 28.890) on M1, 131960 pins
    ir: pass VDD: worst drop 4.53 mV (0.647%, limit 2.5%) at u_slice0 in top (83.400, 69.678) on M1, 75580 pins
    ir: pass VDD: worst drop 6.74 mV (0.963%, limit 3%) at clkbuf_leaf_56_core_clk in u_slice0 (17.256, 55.098) on M1, 867334 pins
    ir: pass VSS: worst drop 6.43 mV (0.919%, limit 3%) at macro_clock_buffer_3013326 in u_slice0 (11.640, 22.428) on M1, 867334 pins
    ir: flat run 0:45.65 wall clock, peak memory 2.40 GB
    check_slack: 0 failed
    check_route: 0 failed
    check_floorplan: 0 failed

Not run
-------

The selftests of the own checks were not run in this build; the CI runs
them. ``make handoff`` ran once, inside ``make signoff`` on ``7304283``; the
later commits do not touch the hand-off scripts.
