Receive read-out flag and first hunt after a receive reset
==========================================================

Two defects of the receive path were mended in the RTL, and the slice and
both blocks laid out once more. A vector with an uncorrectable codeword in
words 1 to 5, or a failed CRC-32, left without ``rx_error`` when the next
vector was released ten cycles after it. A receive reset released inside a
frame could leave a link with lane skew without lock for as long as frames
kept coming one idle word apart.

RTL and bench
-------------

The gearbox cleared its error flag at the start of each release. Since the
release reads word 0 again, a vector's last beat leaves eleven cycles after
its start, so the start of a release ten cycles later cleared the flag a
cycle before that beat. The flag now clears when word 0 of the next frame
arrives, which is at the earliest in the cycle of that beat. The word
registers and beat selects of a vector are not touched before its last beat.

The deskew reset its marker history to idle, so the first frame word taken
after a receive reset counted as a falling marker, and the markers of the
first two words after reset belong to words that stood at the pins before the
port accepts any. A reset released inside a frame made the frame's tail a
short run in a late lane, which the hunt paired with the next frame's runs in
the early lanes. Edges now count from the second word that the port accepts.

The bench cases were written from the specification by another author than
the RTL, and run on a copy of the RTL of ``a4bdb71`` (seed 1):

.. list-table::
   :header-rows: 1

   * - case
     - ``a4bdb71``
     - repaired RTL
   * - tags ten cycles apart, the first frame damaged (``error_pairs``)
     - fails: 429 checks in ``c2c_top``, 593 in ``c2c_top8``; ``RX_ERROR`` never rose
     - passes, seeds 1 to 3, both blocks
   * - receive reset released at each word of a frame, skewed lanes (``reset_in_frame``)
     - fails: 1,404 and 1,898 checks; nothing delivered after 54 of 126 and 73 of 168 resets
     - passes, seeds 1 to 3, both blocks

On the old RTL a first accepted word at word 2 to 4 of a frame lost the link
where one idle word came before the frame, and at word 1 to 3 where two did.
The twelve sign-off runs pass on the repaired RTL in both blocks with seed 1.

Slice layout
------------

The RTL change moved the slice's placement, and each step after it met a
problem in turn. The runs below share the placement and differ from the clock
tree step on.

1. Clock tree (``route-26a``). The port register lifts hung 128 stream
   output registers alone on one tree net, which delayed the leaves beside
   them to 443.6 ps at SS against a mean of 369 ps. The core clock's flops
   spread 72.2 ps after the tree step, with setup at -54.7 ps, and the run
   was stopped there. Each lift step now takes back its moves onto a net
   below which a register then arrives after the slice's latest register
   before the step. Every lift of this placement was taken back, for a
   spread of 28.8 ps and port registers 11.8 ps before to 14.8 ps after the
   mean. A trial that hung each leaf's late port registers on a buffer of
   their own brought them a whole buffer level, about 30 ps, ahead of the
   mean, and was not kept.
2. Global route (``route-26b``). Routing ended on five overflowed gcell
   edges, all of zero capacity inside the transmit register files, where
   routes enter a macro's column from its pin side beside a full channel
   (three scan hold nets, a read data net and an encoder net). The same
   steps from the RTL of ``a4bdb71`` start from 17,991 overflowed edges,
   against 18,532 here, and end on none, so the transmit channels route with
   few tracks to spare either way. A trial that held the encoder above the
   transmit register files ended on 590 edges and was not kept. Routed in
   detail with the overflow allowed, the slice had no router violation. The
   route step now goes on past up to ten edges of zero capacity inside
   register files and stops on any other overflow.
3. Utilization (``route-26c``). The slice came to 62.14% by ``make
   check-targets``, with 4,651 hold cells against 3,989 in ``route-25``. The
   register file clock pins are placed against their registers' arrival,
   which was measured before the port gates were hung, and the receive write
   clocks came 20 to 40 ps after their registers, so hold cells padded all
   512 write data inputs. The pins are now placed twice more against the
   registers as they then arrive. The tree step's hold cells went from 2,752
   to 2,363, and the slice to 61.89% with 4,261 hold cells (``route-26d``).
4. Ports (``route-26d``). The sign-off's electrical check refused four
   schedule inputs (``sched_in[5]``, ``[15]``, ``[21]`` and ``[25]``), whose
   buffers setup repair on the global routes had taken out. Put back in the
   route step, before detailed routing (``route-26e``), the five buffers
   moved the detailed route to 50 violations, 15 after the routed repair,
   and setup to -155.5 ps, so that run was dropped. The routed repair step
   now puts them back on the routed layout and routes the ten nets again.
5. Flop spread (``route-26d``). Flat timing of ``c2c_top`` found the
   slice's flops 60.3 ps apart against 60 ps. Two leaves of transmit input
   and register block flops came 4.7 ps before every other leaf, and the
   gated leaves of one transmit register file's write registers last. The
   routed repair step now cuts a leaf BUFx12 whose flops all come more than
   60 ps before the latest flop, by the late SS arrival on the slice's own
   wires (64.4 ps on ``route-26d``), to BUFx4f. Both leaves were cut and
   flat timing found 53.0 ps (``route-26``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-25``
     - ``route-26``
   * - core clock flops at SS, tree step estimate
     - 37.0 ps
     - 28.7 ps
   * - core clock mean insertion at SS, tree step estimate
     - 313 ps
     - 369 ps
   * - flops apart in flat timing (``c2c_top``)
     - 58.5 ps
     - 53.0 ps
   * - utilization (``make check-targets``)
     - 61.98%
     - 61.89%
   * - hold cells
     - 3,989
     - 4,262
   * - routed setup / hold, flow
     - +2.3 / +6.9 ps
     - +1.9 / +1.5 ps
   * - router violations
     - 0
     - 0

The core clock tree is two levels deeper than in ``route-25`` (13 against
11), which the tree builder chose for this placement.

The blocks were laid out again on ``route-26``: ``top-route-29`` (routed
setup +20.0 ps, hold +10.0 ps at FF in the flow) and ``top8-route-11``
(+6.3 ps and +5.5 ps). Their placed scan outputs and spine registers miss
setup on estimated wires before the route step's repair, as listed in
``tb/pending``.

Sign-off and own checks
-----------------------

Every level gives SIGNOFF PASS with ``--record`` (runs of ``079768a`` and
``f53ea39``, whose layouts are the same):

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - setup / hold
     - power, drop
     - mutants, coverage
   * - ``signoff-slice-12``
     - 28
     - +7.9 ps / +4.4 ps
     - 127.35 mW (register files 77.93 mW); 0.4997% / 0.402%
     - 30 of 30, 18 of 20; 100% / 99.72%
   * - ``signoff-top8-6``
     - 29
     - +12.0 ps / +1.8 ps
     - 598.79 mW; 1.875% / 1.845%
     - 26 of 30, 17 of 20; 100% / 99.76%
   * - ``signoff-top-11``
     - 29
     - +26.4 ps / +3.7 ps
     - 449.03 mW; 1.875% / 1.839%
     - 28 of 30, 16 of 20; 100% / 99.76%

From the reports::

  SIGNOFF PASS c2c_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  ir  drop/VDD 0.49971 % (at most 0.5), 3.5 mV at clkbuf_0_u_tx__03325_ (143.046, 45.63)
  SIGNOFF PASS c2c_top8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  mutants all 86.667 % (at least 85), 26 of 30 caught
  SIGNOFF PASS c2c_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The branch that the bench no longer reaches is the hunt's delay of 3 for a
lane whose rising marker came four or more words before the hunt ends; the
first word taken after a receive reset used to reach it.

The own checks pass on these layouts except two. Flat timing of
``c2c_top8`` (``flat8-6``) misses setup by 1.0 ps at SS from
``tx5_data[183]`` into slice 5, and eleven more transmit stream inputs keep
less than 2 ps, with 7.2 ps or more of hold at FF, so no hold cell can go.
The slice's own drop check (``drop-10``) reads 0.587% on VDD against its
0.5% share, where the sign-off reads 0.4997%. ``c2c_top`` passes flat timing
(``flat-18``: setup +11.1 ps, hold +10.3 ps, flops 53.0 ps apart in a
slice). The clean-clone CI of ``f53ea39`` passed 17 of 17 steps in 58
minutes beside the sign-off runs and rebuilt the slice and ``c2c_top8``
byte for byte (``ci-8``).

Not run: the release build with ``--release``, the light-load power table
of the specification's Measurements, and a sweep of the word clocks' phases
for the transmit backlog figures.
