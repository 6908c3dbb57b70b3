Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the requirements and the
specification. Each finding below was shown with a concrete failing case. The
table gives the fix that the specification now carries and the bench run,
assertion or flow run that covers it. Bench runs are named by their plusargs
(``test=NAME``); their results stand in the runs table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The counter, through a spine register and three entry registers, reaches slice 0 five cycles late, or puts the one-cycle playout decision across a slice boundary.
     - serious
     - Two counter copies at the spine's edges drive ``sched_in``. Each slice registers it on entry, and the compare register takes ``sched_in``, the entry register or one or two delay registers by ``slice_id``.
     - ``test=workload`` (the same tag on all six slices releases in one cycle); flat timing of the ``sched_in`` paths
   * - 2
     - The ring hop from slice 3 to slice 4 crosses the 100 um spine with the whole tree's variation.
     - minor
     - One ring register in the spine on the crossing.
     - flat timing of the hop at SS and FF
   * - 3
     - ``phy_tx_rst_n`` alone mid-traffic: the core side reopens at word 3 of a vector, so every later frame is misaligned.
     - serious
     - A peer acts on a reset only between frames. A writer keeps its word count running and reopens at a first word. Frames lost per reset are stated in the specification (Resets).
     - ``test=reset_core``, ``test=reset_rx``, ``test=reset_tx``, ``test=reset_all``
   * - 4
     - A sync reload moves the count past a prefetched head's time, the equality never fires and the head holds the buffer for 2^32 cycles.
     - serious
     - A registered modular difference flags a head that is behind. It is dropped and counted in ``RX_LATE``.
     - ``test=sync``
   * - 5
     - A burst corrupts the tag's top byte, and the head waits for 11 ms while the buffer fills.
     - serious
     - Heads more than 231 cycles ahead are dropped (``RX_EARLY``), and heads with an uncorrectable header word are dropped (``RX_BAD_HEADER``).
     - ``test=errors``, ``test=sync``
   * - 6
     - A 4-word fragment is written when the transmit buffer has four words free, and every later frame is misaligned.
     - serious
     - Frame-granular publishing, admission only with a whole slot free, and a rewind of a frame cut by an abort or a reset.
     - ``test=overload``, ``test=lockloss``
   * - 7
     - Eight streams can offer more register accesses than the ring carries.
     - minor
     - One access outstanding per slice, a queue of two, overflow dropped and counted in ``REG_DROP``.
     - ``test=registers``; ring model
   * - 8
     - Equal receive and transmit halves overfill the receive half (77% after scan).
     - serious
     - The boundary is set by area from the trial synthesis.
     - placement density per region (runs table)
   * - 9
     - The slice outline has no growth allowance, so routed utilization reaches 69 to 76%.
     - serious
     - The outline is sized from the scan netlist with measured growth, and 62% is read on the routed slice.
     - utilization script on the routed slice
   * - 10
     - 2.0% of IR drop at the top is likely exceeded.
     - serious
     - 0.5% inside the slice and 2.5% at the top, with bumps as pad-sized source areas on the M9 straps.
     - ``signoff`` ir at both levels
   * - 11
     - A 10 ps reserve does not cover the top's port buffer and tap spread.
     - minor
     - A 50 ps reserve: stream 390 ps and PHY 470 ps at the slice.
     - flat timing of the port paths; top timing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - A Gray word pointer that steps by six changes several bits at once, so a core edge during the change can see an empty buffer or a fragment.
     - serious
     - Frame counts that step by one (modulo 32 on receive, 16 on transmit) cross in Gray code. Word addresses are derived locally.
     - reset and workload runs; ``crossings`` check of the sign-off command
   * - 13
     - One bad byte in an idle word makes it a frame's first word, and the next five frames are assembled one word off.
     - serious
     - An idle decision that tolerates four bad bytes (60 of 64 bytes); lane markers need 12 of 16.
     - ``test=errors`` (idle masks)
   * - 14
     - A double-byte error that RS miscorrects gives a good-looking tag 100 cycles late, and the next nine vectors are dropped behind it.
     - serious
     - A CRC-16 over the header, checked before the tag is used. A head that fails it is dropped.
     - ``test=errors`` (miscorrected tag case)
   * - 15
     - A sync reload moves the count so that the next head's time comes while the previous vector is still leaving, and the two collide.
     - serious
     - A busy flag covers the ten beats. A head whose time comes while busy is dropped as late.
     - ``test=sync``; playout model

Results
-------

The table gives the result of the run or test that covers each finding, from
the runs named (see the runs table). Bench runs pass on seeds 1 to 20 on the
RTL, and on the synthesized and routed netlists in the sign-off command's
gate-level check (``signoff-slice-2``, ``signoff-top-1``).

.. list-table::
   :header-rows: 1

   * - no.
     - result
   * - 1
     - ``test=workload`` passes on all six slices. The counter reaches every slice's compare register in 4 register stages (``make counter-latency``). Flat timing (``flat-2``): every counter hop meets setup by 79.1 ps or more at SS and hold at FF.
   * - 2
     - Flat timing (``flat-2``): the ring hop into the spine meets setup by 279.2 ps at SS and hold by 68.0 ps; every ring hop into a slice meets both.
   * - 3
     - The four reset runs pass.
   * - 4 to 7
     - ``test=sync``, ``test=errors``, ``test=overload``, ``test=lockloss`` and ``test=registers`` pass; the ring model passes (761,298 states).
   * - 8
     - Placement regions hold each part to its share; the receive part is now 59% used (``route-5`` floorplan).
   * - 9
     - The routed slice is 61.1% utilized (``make check-targets`` on ``route-5``), within the 62% of the specification.
   * - 10
     - Open. The slice's static drop is 0.73% against its 0.5% share (``signoff-slice-2``). The top's drop was 10.5% with two rows of bumps (``signoff-top-1``); the bumps now stand in four rows and the next run measures it.
   * - 11
     - Open in part. The top's port buffer and wire take up to 80 ps on stream outputs against the 50 ps reserve; flat timing misses one stream output by 12.7 ps (``flat-2``), and the top misses setup by 4.8 ps on stream inputs on the slices' views (``signoff-top-1``).
   * - 12 to 15
     - ``test=workload``, the reset runs, ``test=errors`` and ``test=sync`` pass; the slice's ``crossings`` check passes (11 of 11 items, ``signoff-slice-2``); the playout model passes.
