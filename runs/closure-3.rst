Closure runs, third part
========================

These runs took up what the release build of ``4651a25`` left open at the
top: the block views' scan outputs (up to 20.8 ps early against flat timing)
and the record of the top's power. They were made in the working tree's
build folder; the slice stages were rebuilt there from the floorplan on and
gave the same DEF, GDS and views as ``route-14`` byte for byte, so the slice
sign-off ``signoff-slice-5`` stands for them (its recorded input sums equal
the rebuilt files'). Timing is at SS for setup and at FF for hold, on
extracted wires; the flow's own figures use the constraints' 5% derates.

Scan output buffers of the top (top-route-18)
---------------------------------------------

In ``top-route-17`` the driver of each slice scan output port was a load or
slew buffer that the routed repair had put 11 to 54 um from the pin at the
spine, and the block views, which end an output arc at its driving cell,
left the wire after it out. ``flow/top/place.tcl`` now moves the port buffer
of each scan output beside its pin after stitching, holds it and the spine
chain's scan buffers (20 cells) in place, and keeps the short pin nets free
of further buffers. The placed drivers stand at most 1.6 um from their pins.

``top-route-18`` routed clean but met core clock setup by only +2.5 ps
(``top-route-17``: +21.5 ps), on stream outputs such as ``rx1_data[250]``.
The spine's leaf tree now sat on stage 3 of its delay chain, 12.8 ps after
the slices' mean register at SS and 10.4 ps at FF (``top-route-17``: 13.0 ps
before). The stream ports count from the spine's registers, so the later
spine asked the outputs for more hold.

The spine stage and the first repair (top-route-19)
---------------------------------------------------

The log of ``top-route-18`` showed where the top's hold cells came from: the
route step repaired setup and hold right after the spine's leaf tree was
built, while the tree still hung on the chain's last stage, 171 ps after the
slices' registers at SS. That repair found 1,638 hold misses and inserted
3,934 hold buffers; the stage was chosen afterwards and moved the spine about
160 ps earlier, and the buffers stayed. ``flow/top/route.tcl`` now only
legalizes the tree there, chooses the stage on global routes, and repairs
after that.

The stage's offset had been predicted from the chain's own delays, and the
prediction missed the spine's arrival after the move by 8.3 ps
(``top-route-18``: +4.5 ps predicted, +12.8 ps after) and by 4.9 ps
(``top-route-17``), against stages about 18 ps apart at SS. The step now
hangs the tree on each of the two best predicted stages in turn and keeps
the one whose measured offsets, SS and FF, are smaller:

========================  =====================  =====================
stage                     predicted (SS / FF)    measured (SS / FF)
========================  =====================  =====================
``htree_spine_delay3``    +4.1 / +5.6 ps         +14.6 / +11.0 ps
``htree_spine_delay2``    -14.3 / -4.5 ps        -3.4 / +0.8 ps
========================  =====================  =====================

On stage 2 the spine's registers arrive 4.8 ps before the slices' mean at SS
and 0.3 ps after it at FF. Before any repair the global routes then missed
setup on 3 core clock ends (-25.6 ps) and hold on 2 (-35.7 ps), against 560
and 15 in ``top-route-17``. The repair on global routes inserted 593 hold
buffers; the routed repair then inserted 4,017 more, on the transmit stream
inputs, whose worst hold was already +8.0 ps: it repairs to a margin of
15 ps. Core clock setup +21.0 ps, hold +17.5 ps.

The routed hold margin (top-route-20, flat-12)
----------------------------------------------

The 15 ps margin of the routed repair was set for the views' difference
from flat timing when the slice views carried a driving cell and mixed
corners. Every arc of the slice views now agrees with flat timing within
8 ps (``make check-views``), so ``tools/hooks/top_route_end.tcl`` repairs
hold to 10 ps, as the repair on global routes does. ``top-route-20``: 1,121
routed hold buffers, 1,714 hold cells at the top in all (``top-route-17``:
4,330), top cell area 1,379 um2 in ``signoff-top-5`` (1,563 in
``signoff-top-4``); core clock setup +21.0 ps and hold +14.0 ps on the
slices' views; no router violation, wiring fault or antenna violation.

Flat timing ``flat-12`` of the whole block on ``top-route-20`` passes in
both modes: core clock setup +21.0 ps at SS (``flat-11``: +11.8 ps), hold
+10.2 ps at FF (inside a slice, as before); stream inputs +26.0 ps setup and
+17.9 ps hold at FF, stream outputs +48.8 and +23.5 ps; tap spread 5.3 ps,
skew 23.4 ps in a slice and 41.5 ps across the block, insertion 409.7 ps.

``make handoff`` on ``top-route-20`` writes the block views, and
``make handoff-check`` passes with no open item: the scan outputs now agree
with flat timing within 1.25 ps at SS, 1.03 ps at TT and 0.61 ps at FF,
and every other arc of the block and slice views within 8 ps. The open item
``views_scan_out`` was taken out of ``signoff/pending``. ``make
cell-classes`` counts 380,896 placed cells without fill (was 382,993).

The top's run with --record (signoff-top-5)
-------------------------------------------

``signoff run signoff/c2c_top.toml -j 8 --record`` on ``top-route-20``,
sign-off command 1.6d, after ``signoff-slice-5`` (whose report the run's
``levels`` check read):

.. code-block:: text

   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed, 4611 s
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
         drop/VDD  5.3034 % (at most 2.5), 37.1 mV at u_slice0 (83.4, 69.678)
         drop/VSS  4.4601 % (at most 2.5), 31.2 mV at u_slice2 (428.952, 69.678)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: power_mw=785.85 macro_power_mw=781.95 setup_slack_ns=0.026948
            hold_slack_ns=0.012681 cell_area_um2=1379.2 wire_length_um=59033
   SIGNOFF OPEN c2c_top (not signed off): 28 passed; open: ir;
   not applicable: frozen, antenna, rebuilt, faults, record

The only open check is ``ir``, the ``tool:`` row ``c2c_top:ir``: the
command counts each register file at its Liberty's 6.33 mW, 781.95 mW of
the block's 785.85 mW. ``runs/signoff.csv`` now holds the top's figures of
this run, with the slices' power, in place of those of ``signoff-top-4``.
The own check with every register file at 1.5 mW (``make ir-top`` on
``top-route-20``) gives 0.562% on VDD and 0.555% on VSS against 2.5%
(0.565% and 0.515% on ``top-route-17``). ``make check-targets``: SLVT 9.85%
of the block's cells, hold cells 2.06% of its cell area (2.47% before);
``make counter-latency``: 4 register stages in each slice.

A run under ``--release`` was not made on this layout: the release bars
allow nothing open, so it would fail ``ir`` on the same row.

The clean-clone CI run of ``f44f4f4`` (``.ci/run``, 8 threads, empty build
folder) rebuilt both levels from the committed files; its slice DEF and GDS
and its top DEF, GDS and netlist have the same SHA-256 sums as those signed
off here.

Not run on this layout: the slice's sign-off again (its files are unchanged),
a release run of either level, the reset sweep, scan shift, reset-x and
equivalence outside the clean-clone CI run of ``f44f4f4``, which passed 16 of
16 steps, and ``make model``.
