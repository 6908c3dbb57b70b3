Top routing and flat timing
===========================

The top ``c2c_top`` was routed on the routed slice's abstract and views
(``route-5``), and then timed flat with every slice in place.

Spine tree and corners
----------------------

The spine's registers hang on a delayed branch of the H-tree, built to meet
the slices' mean register arrival at SS. Its first delay cells were RVT
buffers, whose delay falls faster from SS to FF than the slices' LVT tree:
matched at SS, the branch came 47 ps early at FF, and the stream inputs of
every slice failed hold on the slices' fast views by up to 38.6 ps. The branch
now uses LVT buffers, and the routing stage reads the slow and fast views
together so that hold is repaired at FF. Functional mode drops the setup from
the scan inputs, which case analysis on ``scan_en`` closes; before that the
scan inputs failed by up to 385 ps on the way to the far slices.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk setup (ps)
     - hold at FF (ps)
     - router violations
   * - ``top-route-1``
     - one corner, RVT branch
     - +3.9
     - not repaired at FF
     - 0
   * - ``top-route-2``
     - both corners, LVT branch
     - -24.9
     - -10.5 (1,027 ends)
     - 0
   * - ``top-route-3``
     - repair on extracted wires with 20 ps and 15 ps of margin
     - -1.8 (29 ends)
     - -0.6 (3 ends)
     - 0
   * - ``top-route-4``
     - M8 straps 0.6 um wide, bumps in four rows
     - -10.3 (22 ends)
     - +0.8
     - 0

Figures are on the slices' views, after extraction. ``top-route-4`` changed
only the power grid (the M6 pads of 0.8 um straps broke the rule of 640 nm at
most, ``signoff-1.rst``), yet the routes moved: its setup misses are on slice
0's transmit stream inputs. The top adds about 6,100 hold cells, mostly on the
transmit stream inputs, where the fast view asks for more than the routed
slice needs.

Flat timing
-----------

``make flat-timing`` reads both routed netlists, each slice's SPEF at its
instance and the top's SPEF, in one session for each mode and corner.
``flat-2`` timed ``top-route-3`` and ``flat-3`` timed ``top-route-4``. Excerpt
of ``flat-3``'s functional run at SS::

    flat: group sched hop u_slice2      setup      91.3 ps  hold     278.7 ps
    flat: group ring into spine         setup     276.2 ps  hold      85.5 ps
    flat: group playout u_slice0        setup      92.0 ps  hold     251.3 ps
    flat: group port stream in          setup      -8.8 ps  hold     110.0 ps
    flat: group port stream out         setup       3.5 ps  hold      82.3 ps
    flat: group port PHY in             setup     254.7 ps  hold     142.9 ps
    figure: core_clk_tap_spread 14.3 ps (limit 20)
    figure: core_clk_skew_block 45.8 ps (limit 120)
    figure: core_clk_insertion 430.8 ps (limit 650)

Every counter hop, ring hop (the spine crossing included), playout decision
and PHY port path meets setup and hold at SS and FF in both modes. The misses:

* ``flat-2``: the stream output ``rx5_data[120]`` missed setup by 12.7 ps; the
  far slice's output crossed 87 ps of the top's wire and buffers to its port,
  against the 50 ps that the slice's budget leaves for it. In ``flat-3`` the
  stream outputs meet setup by 3.5 ps, and the stream input ``tx0_data[6]``
  misses it by 8.8 ps instead.
* ``scan_out[18]``, the end of the spine's chain, misses hold at FF in both
  modes, by 3.5 ps in ``flat-2`` and 4.2 ps in ``flat-3``, against the mean
  arrival of all the block's registers.

Both are listed in ``signoff/pending``. A wider share for the top in the
slice's stream budgets (the top's buffer and wire take up to 80 ps, not 50) is
the next step, and needs the slice to be routed again. The counter reaches
every slice's compare register in 4 register stages (``make
counter-latency``).
