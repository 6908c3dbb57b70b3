Release sign-off runs
=====================

These runs come from one clean checkout of commit ``4651a25`` with an empty
build folder, in which ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built
both levels (``route-14``, ``top-route-17``; the same DEF, GDS and SPEF,
byte for byte, as the scratch build that decided them) and ran the sign-off
command and the project's own checks. The sign-off command was version
1.6d.

What was run, in order
----------------------

``make signoff`` was started twice in that checkout by mistake, a second
apart. Both flows wrote the same files (checked by their sums against the
scratch build). The second's slice sign-off was refused, since the first's
held the slice's run folder, and it went on to the top's sign-off
(``signoff-top-4``) while the first ran the slice's (``signoff-slice-5``).
The first was then stopped, its slice run left to finish; the second ran the
project's own checks and the hand-off after the top's run. The slice's
release run (``release-slice-1``, ``--release``, its own folder) ran beside
them. ``signoff-top-4`` had started before any run of the slice had finished,
so its ``levels`` check found none; the top's release run
(``release-top-1``) was started once both slice runs had passed, from commit
``980c452`` in the same checkout, which differs from ``4651a25`` only in
documents, run records, the cell class count and the open items (the top's
drop row removed, see below).

Slice (signoff-slice-5, release-slice-1)
----------------------------------------

``signoff-slice-5`` (with ``--record``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    figures: ... die_area_um2=21623 cell_area_um2=8771.3 power_mw=130.32
             setup_slack_ns=0.021535 hold_slack_ns=0.009534
    SIGNOFF PASS c2c_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``release-slice-1`` (``--release``)::

    PASS  ir           2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS c2c_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The worst drop is 0.368% on VDD and 0.372% on VSS, both at transmit register
file 0 (107.43, 65.76 um). Setup is worst from ``tx_data[124]`` to its input
register (+21.5 ps), hold at FF +9.5 ps. Mutants: 30 of 30 and 20 of 20.
DRC ran on 48 of the slice's 238 windows.

Top (signoff-top-4, release-top-1)
----------------------------------

``signoff-top-4`` (with ``--record``)::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
            note: nothing fails under the pending row c2c_top:ir in signoff
            1.6d: remove the row if its fault is mended
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  levels       0 of 1 items passed
            fail c2c_slice: no run of its own has judged this GDS
    SIGNOFF FAIL c2c_top (not signed off): 28 passed; failed: levels

Setup +26.9 ps (the spine's counter, ``count_east[1]`` to ``count_east[31]``),
hold at FF +12.5 ps. Its drop, 0.50% on VDD and 0.44% on VSS, and its power,
4.2 mW, leave the slices out: no slice run existed when it started, and the
command counts each slice at its own run's power. The ``c2c_top:ir`` row was
removed after this run and put back after ``release-top-1``.
DRC ran on 292 of the die's 1,456 windows and found no marker beyond the
rules that stock blocks break too; the 34 M4.S.2 markers of ``signoff-top-3``
are gone. Mutants: 28 of 30 and 17 of 20; the survivors are those that
``tb/README.rst`` lists.

``release-top-1`` (``--release``, after both slice runs)::

    PASS  levels       1 of 1 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.3036 % (at most 2.5), 37.1 mV at u_slice0 (83.4, 69.678)
            fail drop/VSS: 4.4601 % (at most 2.5), 31.2 mV at u_slice2 (428.952, 69.678)
    FAIL  record       15 of 16 items passed
            fail power_mw: 786.15, recorded as 4.2024 (within 0.084)
    SIGNOFF FAIL c2c_top (not signed off): 28 passed; failed: ir, record

With each slice at its own run's 130.3 mW the drop is that of
``signoff-top-3``; ``ir`` is the ``tool:`` row again. ``record`` fails
because ``signoff-top-4`` recorded the top's power without the slices. Setup,
hold, DRC and the other checks gave the figures of ``signoff-top-4``.

Project checks (make signoff, same build)
-----------------------------------------

======================  ==========================================================
check                   result
======================  ==========================================================
``flat-timing``         pass in both modes; func SS setup +11.8 ps, FF hold +10.2 ps (``flat-11``)
``counter-latency``     4 register stages in each of the 6 slices
``check-targets``       0 failed (slice utilization 61.42%, SLVT 9.76%, hold cells 2.47%)
``scan-shift``          chains 0 to 2 pass (5,247, 5,780 and 606 flops)
``reset-x``             30 control outputs known in all 600 cycles
``equivalence``         slice and top netlists equivalent to the RTL
``ir-slice``            0.339% VDD, 0.304% VSS (limit 0.5%)
``ir-top``              0.565% VDD, 0.515% VSS (limit 2.5%)
``check-views``         every arc of the slow, typical and fast views within 8 ps
``check-ports``         0 failed
``check-slack``         0 failed (run on the release build after ``make signoff``)
``check-route``         0 failed (the same)
``check-floorplan``     0 failed (the same)
``cell-classes``        382,993 cells without fill (3 scan input buffers per slice
                        and 1 at the top counted as other; the class was added in
                        ``0943797``)
``reset-sweep``         33 of 33
``handoff``             every view built; in ``make signoff`` its last check failed on the
                        block views' scan outputs (up to 20.8 ps early at SS);
                        with them listed as ``views_scan_out`` (``5a44bae``),
                        ``make handoff-check`` on the same folder passes
======================  ==========================================================
