Power recovery
==============

Release 2.1 gates the clocks of the slice's register file ports and
register banks (specification, section Clock gating) and returns the
eight-slice block's spine branch through a second tree buffer, so that it
keeps step with the slice taps at both corners. This record gives the
measurements before the change, the layouts that decided the gated slice,
the hold cells of the blocks' top levels, and what stayed open.

Where the power went
--------------------

``release-slice-3`` is release 2.0's slice in its release build, hosted in
``c2c_top`` at position 2. ``power-1``, ``idle-1`` and ``stream-1`` are the
same layout hosted in ``c2c_top8`` at position 3, where the slice's bench
now reaches every counter tap. Each is the command's power check alone
(``--only power``), over the whole workload run, the idle window (150 to
480 ns, links up, no vector) and the streaming window (582.4 to 851.6 ns,
one vector every 11 cycles each way).

=================  ===================  ===========  ==========  ============
figure (mW)        ``release-slice-3``  ``power-1``  ``idle-1``  ``stream-1``
=================  ===================  ===========  ==========  ============
slice              130.68               129.00       125.01      153.67
register files     101.52               101.46       101.25      102.61
logic              29.16                27.54        23.76       51.06
sequential         17.07                16.63        15.80       23.65
clock              7.72                 7.72         7.72        7.72
combinational      4.37                 3.20         0.25        19.69
=================  ===================  ===========  ==========  ============

The whole run is a light load: 48 vectors in 3,496 core cycles, most of
them bring-up and drain. Over it the register file ports are in use in
8.26% of core cycles and 14.73% of word cycles; while vectors stream, in
54.7% and 96.9% (``duty-2``, ``make duty`` in the eight-slice host).
``duty-1`` measured the same counts in the six-slice host before the RTL
changed (11.55% and 20.60% over its shorter run), and 6 reads of the
receive buffer for each vector, the header prefetch among them.

Gated slice
-----------

Every layout below has ``route-17``'s floorplan and flow, with the gated
RTL. Timing is the flow's, on extracted wires after the routed repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``route-18``
     - first gated RTL, 82 gates; the clock tree step hangs each port gate,
       not the macro pin, on the tree net that gives the pin its lead
     - global routing overflowed in the channel between receive macros 2 and
       3 (143% of what detailed routing can fill, 44 gcell edges short)
   * - ``route-19``
     - the register files' constant pins on one tie cell each, kept from
       later splits (22 tie cells in place of 1,063)
     - routed, but 32 router violations at the receive row's clock pins and
       setup -18.0 ps on ``rx_data``, whose gated registers arrived 20 to 25
       ps after the slice's mean
   * - ``route-20``
     - ``rx_data`` off its gate, port gates on the far side of their buffers
       from the macro
     - global routing overflowed in the same channel again (142%); the
       receive interface gates pull their 71 registers into a cluster there
   * - ``route-21``
     - the receive interface registers off their gates, 73 gates
     - 0 router violations, setup +1.2 ps and hold +2.7 ps on the core
       clock in the flow; the sign-off command's slack check found hold at FF
       2.6 ps short on ``sched_in`` and ``tx_data`` (25 endpoints)
   * - ``route-22``
     - the routed repair pads hold on the hop and stream inputs 15 ps past
       their budgets
     - 0 router violations; the command's slack check passes, setup +17.8 ps
       and hold +6.0 ps; kept

The gates' subtrees set the depth of the slice's trees. The core clock's
mean insertion at SS rose from 252.5 ps (``route-17``) to 337.8 ps, the
receive word clock's from 198.3 to 226.3 ps, and the transmit word clock's
from 140.0 to 190.0 ps, whose eight read port gates hang on its root net.
The flow and the sign-off command each take the register nearest the
slice's mean clock arrival as the reference of the port budgets, each on
its own extraction. On ``route-21`` the flow took a gated gearbox register
and the command an ungated playout register, and the hop and stream inputs
that the flow had repaired to 10 ps came out 2.6 ps short of hold at FF.
The routed repair now pads those inputs 15 ps past their budgets. The
slice carries 4,880 hold cells in ``route-21`` against about 2,265 in
``route-17``, most of them on scan paths between gated and ungated branches
and on the PHY inputs.

Hold cells of the eight-slice top level
---------------------------------------

``make hold-groups8`` traces each hold cell of a routed top to the
endpoints it serves and counts them by group, with each group's worst hold
slack at FF and that slack without the cells' own delays.

.. list-table::
   :header-rows: 1

   * - group
     - ``top8-route-5`` (release 2.0)
     - best trial on release 2.0's slice
     - ``top8-route-6`` (``route-21``)
     - ``top8-route-7`` (``route-22``)
   * - receive stream outputs
     - 4,475 (-9.5 ps)
     - 494
     - 1,047 (+6.4 ps)
     - 40 (+7.9 ps)
   * - counter and ring hops
     - 328 (-13.9 ps)
     - 295
     - 376 (+0.1 ps)
     - 294 (+0.6 ps)
   * - scan
     - 11
     - 7
     - 17
     - 14
   * - transmit stream inputs and other
     - 514 (-30.6 ps)
     - 688
     - 3,381 (-38.2 ps)
     - 1,162 (-38.2 ps)
   * - all
     - 5,328
     - 1,484
     - 4,821
     - 1,510

The figure in parentheses is the group's worst hold slack at FF without the
cells' own delays. In release 2.0 the spine's registers, whose mean arrival
is the reference of the stream ports' budgets, arrived 5.9 ps after the
slices' mean at SS and 18.1 ps after it at FF on extracted wires, so every
receive stream output was padded. The branch now returns from the east
middle channel through a second tree buffer in the east inner channel,
with a matching load on the west arm, and keeps step with the taps within
1.4 ps between corners. Its stage is aimed at FF and trimmed by the
threshold voltage of its last two cells, and the repair on global routes
pads only the ends that miss the margin. On release 2.0's slice these
trials took the top level from 5,328 hold cells to 1,484 (tap spread 2.0 ps
at SS and FF, block skew 35.7 ps, insertion 467.2 ps), and ``c2c_top``
from 1,349 to 12.

On ``route-21`` the transmit stream inputs took 3,381 cells at the top,
because the gated slice's input registers stand later in its deeper tree.
The repaired ``route-22`` pads those inputs inside the slice, where one
cell serves every instance, and the top level of ``c2c_top8`` then carries
1,510 hold cells (``top8-route-7``, spine 0.8 ps after the slices' mean at
FF on global routes) and that of ``c2c_top`` 1,379 (``top-route-24``).
Both meet setup and hold on extracted wires in the flow: ``c2c_top8``
+23.0 ps and +7.2 ps, ``c2c_top`` +20.5 ps and +13.2 ps.

Results
-------

``signoff-slice-9`` is the whole sign-off of ``route-22`` with ``--record``:
SIGNOFF PASS, 28 checks, setup +17.8 ps and hold +6.0 ps, 100% of lines and
branches, 30 of 30 and 19 of 20 mutants. ``stream-2`` is the same layout's
power check over the streaming window, and ``idle-2`` over the idle
window.

=================  ===========  ===================  ============  ============  ==========  ==========
figure (mW)        ``power-1``  ``signoff-slice-9``  ``stream-1``  ``stream-2``  ``idle-1``  ``idle-2``
=================  ===========  ===================  ============  ============  ==========  ==========
slice              129.00       34.01                153.67        120.82        125.01      18.72
register files     101.46       12.68                102.61        72.41         101.25      2.06
logic              27.54        21.33                51.06         48.41         23.76       16.66
sequential         16.63        11.69                23.65         20.67         15.80       10.26
clock              7.72         6.41                 7.72          8.20          7.72        6.08
combinational      3.20         3.23                 19.69         19.55         0.25        0.32
=================  ===========  ===================  ============  ============  ==========  ==========

Over the whole run the register files fall from 101.46 to 12.68 mW and the
logic from 27.54 to 21.33 mW, against targets of 75.0 and 26.0 mW. While
vectors stream the register files draw 72.41 mW, near the 72 mW that their
ports' use predicts, and the logic 48.41 mW: at the stated rate most gated
banks load in most cycles, and the deeper trees draw more. Each block now
counts each slice at 45.33 mW (21.33 mW plus 16 x 1.5 mW). With the links
trained and idle the gated slice draws 18.72 mW against 125.01 mW.

``signoff-top8-3`` is the eight-slice block's whole sign-off on
``top8-route-7`` with ``--record``: SIGNOFF PASS, 29 checks, setup +27.4 ps, hold +7.9 ps,
366.69 mW with each slice at 45.33 mW, static drop 1.84% on VDD and 1.56% on
VSS. Its flat timing (``flat8-3``) misses setup at SS by 3.4 ps on one
transmit stream input of slice 5 (``tx5_data[222]``), where the slice's
routed repair now pads those inputs for hold; hold is met by 3.0 ps at FF,
the tap spread is 2.3 ps, the flop skew 50.1 ps in a slice and 52.7 ps
across the block, and the insertion 574.6 ps.

What stayed open
----------------

- ``flat8-3``'s setup miss of 3.4 ps on a transmit stream input: the
  15 ps of hold padding on the stream inputs is more than those inputs
  need, and takes setup slack that flat timing does not have.
- ``c2c_top``'s whole sign-off on the gated slice, the blocks' remaining
  own checks and the release build, which were not run.
- The slice's own hold cells, 4,880 in ``route-21``, about twice release
  2.0's, and its deeper trees (core clock insertion 337.8 ps at SS against
  252.5 ps).
- The placed blocks' scan items in ``signoff/pending``, which the route
  step meets.
