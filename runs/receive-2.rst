Receive repairs: playout behind dropped heads, lane hunt on data markers, utilization and flat timing
=====================================================================================================

Two defects that the first receive repair left were mended in the RTL, and
the slice and both blocks laid out once more: a vector on time was still lost
behind three or more dropped heads, and vector data that looks idle in lanes
of both the first and the last word of every frame kept a link from locking or
held it a lane off. The same layout was to bring the slice back within 62%
utilization and close flat timing in both blocks.

RTL and bench
-------------

The playout now judges every frame once, at its header read, and drops it
there when its header is bad, its time has passed, its tag is less than ten
after the last kept or released one, or it is too far ahead. Kept frames enter
two places or wait in a queue of eight. The release reads the frame again
from word 0, so the gearbox keeps no header words. The lane hunt records each
lane's run of frame words and searches the lane delays that fit all four runs,
and until a lock's first good frame a frame with a bad body counts as bad.

The bench cases were written from the reports by another author than the
RTL. On the RTL of ``28a33aa`` they fail in both blocks:

.. list-table::
   :header-rows: 1

   * - case
     - ``28a33aa``
     - repaired RTL
   * - C behind 3 to 6 dropped heads, y = 10 to 25 (``playout_heads``)
     - C lost for y = 10 to 13 with 3 heads, up to 24 with 6
     - C on time in all 64 cases
   * - ``TX_OFFSET`` lowered by 31 to 34 and 42 to 45 during traffic (``tx_offset_drop``)
     - first vector 10 to 13 after the last kept one dropped
     - every vector 10 or more after the last kept one on time
   * - lanes of word 0 and word 5 idle-like (``hunt_word0``)
     - 0 of 30 delivered
     - every vector from the fifteenth on, intact

The twelve sign-off runs pass in both blocks on seeds 1 to 3, and the bench
of ``28a33aa`` passes unchanged on the repaired RTL.

Backlog figures (``backlog-1``)
-------------------------------

With links looped back at an offset of 119 cycles, whose bench channel adds 23,
every slice sent a run of vectors 10 cycles apart. Over 576 slice runs with lane
skew (random skews, and seven forced patterns with one or every lane three
words late) the first vector dropped as late was the 41st to 49th, the 41st in
82 runs. Over 240 runs without skew it was the 49th to 52nd, the 49th in 32.
So 96 cycles cover a run of 40 with lane skew up to three words and of 48
without. The runs use a copy of the bench with a ``measure_run`` test, built
outside the repository.

Utilization
-----------

``route-23`` was 63.15% utilized against the requirements' 62%. Three
attempts followed.

1. RTL area. The gearbox lost its 704 header flops, and flop-to-flop banks
   hold alternate polarities so that each register takes the one before it
   from the scan flop's only, inverted, output (3,171 inverters fewer). The
   lane hunt's repair added 932 cells. Synthesis went from 11,231.9 to
   11,061.3 um2 and the placed slice from 61.6% to 60.2%.
2. Hold margin. The flow pads hold to 10 ps in the clock tree, route and
   routed repair steps. A trial at 6 ps cut the tree step's hold buffers from
   2,592 to 2,436, about 11 um2, which is not worth the margin that flat timing
   needs inside a block (4 to 6 ps worse than alone).
3. The clock tree. The hold cells grew where the core clock's flops spread
   (see below). With the playout's small gated banks on enables, the tree of
   ``route-25`` spreads half as far as that of ``route-24`` and carries 515
   fewer hold cells.

=====================  ========  ==================  ========  ==========================================
run                    placed    routed              hold      note
                                                     cells
=====================  ========  ==================  ========  ==========================================
``route-23``           61.6%     63.15%              4,480     previous layout
``route-24``           60.2%     62.68% with taps    4,504     repaired RTL, region split
``route-25``           60.3%     61.98%, 62.52%      3,989     small gated banks on enables, tree spread
                                 with taps                     37 ps
=====================  ========  ==================  ========  ==========================================

The routed figures are those of ``make check-targets``, which leaves out the
3,887 tap and end-cap cells (113 um2), except where the row says "with
taps". The sign-off's report counts them. ``route-25`` meets the 62% by the
project's count and misses it by 0.52 points by the sign-off's.
Slice layout
------------

``route-24``: the gearbox's smaller read side narrowed the receive macro
channels to 6.588 um, where global routing found 623 nets for 594 tracks
between register files 2 and 3. Held at 6.858 um they still overflowed (673
nets for 642 tracks): the placer filled the strip north of the register files
with link cells, whose nets crossed the channels. The receive part is now split
20 rows below the register files, the link south and the release side north.
``route-24`` then routed with no violation, but its core clock spread 82 ps at
SS against the 60 ps that the slice's flops may spread: the clock tree step's
port register lifts brought two leaves 23 and 38 ps ahead of the mean, and the
playout's queue entries and other small gated banks came up to 49 ps after it.
Its routed setup was -2.2 ps (``sched_out[24]``) and flat timing failed on
the spread (78.1 ps in ``c2c_top``).

``route-24a`` to ``route-24c`` changed the clock tree step only. A lift that
brings a leaf more than 10 ps ahead of the mean is taken back (73.6 ps). Moving
each late bank gate onto an earlier tree net made it worse (77.4 ps), because
the gates' small banks stayed on their own branches. Lifting late leaves and
delaying early ones by a buffer reached 60.5 ps at placement estimates.

``route-25``: the playout's queue entries and its last sequence number load
through enables instead of gates of their own. The tree builder then balanced
the core clock to 37.0 ps at SS with the lift guard alone, and the late-leaf
lift found nothing to move.

Blocks and flat timing
----------------------

``top8-route-9`` and ``top-route-26`` padded hold to 10 ps. The flow counts
the stream ports from one register near the mean clock arrival at both
corners, and the sign-off from the register nearest the mean at each corner.
In ``c2c_top8`` the sign-off then saw 25 to 35 ps more hold on the transmit
stream inputs than the flow, and the padding left ``tx3_data[114]`` 1.6 ps
short of setup at SS. ``top8-route-10`` pads to 5 ps and meets setup by
11.0 ps in the sign-off's timing. The same margin in ``c2c_top``
(``top-route-27``) missed hold by 0.8 ps on ``tx1_data[62]``, so that block,
which has 20 ps of setup to spare, pads to 10 ps again (``top-route-28``).

The top now tightens each reset port's bound by the slice's synchronizer
insertion, and the slice's timing views keep their derates on the check arcs.
Flat timing of both levels passes in both modes at SS and FF:

===========================  ======================  ======================
figure                       ``c2c_top8`` (flat8-5)  ``c2c_top`` (flat-17)
===========================  ======================  ======================
core clock setup at SS       +9.7 ps                 +9.7 ps
core clock hold at FF        +2.6 ps                 +9.1 ps
stream inputs at SS, FF      +15.9 ps, +4.6 ps       +37.2 ps, +13.5 ps
flops apart in a slice       58.5 ps                 58.5 ps
flops apart in the block     61.2 ps                 66.5 ps
===========================  ======================  ======================

Before: ``flat8-4`` missed setup by 42.3 ps on ``core_rst_n`` into slice 7's
reset synchronizer and ``flat-16`` by 7.2 ps on ``tx5_data[72]``.

Sign-off
--------

Every level gives SIGNOFF PASS with ``--record`` on these layouts:

======================  =========  =========  ==========  ==============  ============
run                     setup      hold (FF)  power       drop            mutants
======================  =========  =========  ==========  ==============  ============
``signoff-slice-11``    +13.8 ps   +1.3 ps    126.40 mW   0.456%, 0.472%  30/30, 18/20
``signoff-top8-5``      +11.0 ps   +3.2 ps    598.50 mW   1.87%, 1.85%    26/30, 17/20
``signoff-top-10``      +26.3 ps   +4.5 ps    448.80 mW   1.87%, 1.84%    28/30, 16/20
======================  =========  =========  ==========  ==============  ============

``c2c_top8``'s mutant run had caught 25 of 30 against 26 in ``ci-7``; the
``lock_body`` case catches the 17th, a frame check that ignores
uncorrectable codewords in words 1 to 4.

Not run: the release build from a clean checkout with ``--release``. The
slice's own drop check misses its 0.5% share (0.510% and 0.582% at two clock
buffers in the transmit part) while the sign-off reads 0.472%.
