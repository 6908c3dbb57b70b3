Top placement
=============

The first top placement ran on stand-in inputs for eight slices (a slice view
whose arcs just met the slice budgets). The stream outputs missed by 15.1 ps:
the top applies its 5% derate to the slice view's arcs a second time, so a
slice exactly at its 390 ps budget leaves the top short.

``top-place-6`` places the six-slice top with the placed slice's views. Die
1,127.0 x 140.67 um, channels 11.86 to 11.90 um, 12,807 cells. Worst slack by
interface after placement, in ps:

.. list-table::
   :header-rows: 1

   * - interface
     - setup
     - hold
   * - stream in
     - 148.3
     - 45.2
   * - stream out
     - 86.8
     - 119.0
   * - PHY in
     - 625.0
     - 46.5
   * - PHY out
     - 494.7
     - 141.8
   * - hops into slices
     - 234.3
     - 149.2
   * - spine registers
     - 14.0
     - 44.9
   * - scan out
     - 0.1
     - 311.7

The tree reaches the six taps at 210.6 to 211.2 ps, with root-to-tap lengths of
484.0 to 486.0 um. These arrivals are estimates against a stand-in tap load,
since the slice view was written before the slice's own tree. The port buffer
and wire take up to 64.9 ps on stream outputs and 55.6 ps on PHY inputs,
against the 50 ps that the slice budgets reserve for them; the slack above
still holds because the slice's own paths are short of their budgets.

Not measured: routing, hold at FF, IR drop.

``top-place-7`` repeats the placement on the ``place-7`` slice, whose receive
scan chain now ends on a flop away from the north scan pins. Every interface
still meets setup and hold except the scan outputs (-2.4 ps on ``scan_out[15]``,
listed in ``signoff/pending``); stream outputs +89.6 ps, spine registers +55.0
ps.
