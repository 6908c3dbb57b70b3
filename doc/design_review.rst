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

Third review
------------

This review covered the specification's changes to the receive capture, the
outlines, the spine's clock branch and the stream budgets, and its findings
rest on the requirements, the specification and the interface document alone.
The specification and the interface document now carry the fixes, except where a row says otherwise; the covering runs and their results follow each row.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - The interface document still says that ``phy_rx_data`` is sampled at each rising edge of ``phy_rx_clk``. A PHY or a bench built from it centres each word on that edge by launching it at the falling edge, which is now the capture edge, so all 512 input registers sample their data while it changes.
     - serious
     - State under PHY ports in the interface document that the PHY changes its data 0 to 420 ps after the rising edge of the clock it forwards, that the slice samples at the falling edge with a 50% duty cycle assumed, and which word is the first taken after ``phy_rx_rst_n`` rises. Give the receive word clock's insertion at the input registers at SS, on which the 300 ps of setup margin rests.
     - flat timing of the PHY inputs (``flat-8``: setup +314.0 ps at SS, hold +307.8 ps at FF); ``test=reset_rx`` and ``test=reset_phy_first`` with the PHY model changing its data just after the rising edge (pass)
   * - 17
     - The receive word chain now holds falling-edge flops, but Test says only that no chain mixes clock domains. If an SDFL follows an SDFH in a chain stitched by location, the SDFL samples half a cycle after the SDFH has taken its next bit, so the chain shifts as one flop shorter than it is and every pattern bit behind that point is off by one.
     - minor
     - State the order in Test: the falling-edge input registers lead each receive word chain, straight behind ``scan_in[1]``, and no falling-edge flop follows a rising-edge one, which is why no lock-up latch is needed.
     - chain order check on the placed slice (``make check-floorplan``, ``route-10``: 512 falling-edge flops lead chain 1, pass, and its self-test fails on a swapped flop); scan shift simulation (``make scan-shift``)
   * - 18
     - The 100 ps for the top covers its port path (79 ps on outputs) and the tap spread (20 ps), but not the 5% variation on the H-tree from the root to the tap, which the slice's own budget run never sees. A far slice's stream output that meets 440 ps at the slice and 79 ps at the top has its launch clock derated late by 5% of 254.2 ps (the 426.7 ps insertion less the slice's own 172.5 ps), which is 12.7 ps. It needs 79 + 20 + 12.7 = 111.7 ps, and 102.5 ps even at the 10.8 ps spread measured, so a slice and a top that each just meet their budgets miss flat timing. The hop budgets of the same section allow 60 ps for the same tree.
     - serious
     - Derive the top's share for each direction from its port path, the tap spread and the tree's variation on both clock paths, about 125 ps for outputs (79 + 20 + 2 x 12.7) and 75 ps for inputs (30 + 20 + 2 x 12.7). That gives ``rx_*`` 0 to 465 ps and ``tx_*`` 0 to 415 ps. Otherwise give the top a bound on its output path that keeps the total under 100 ps.
     - fixed with ``rx_*`` 0 to 465 ps and ``tx_*`` 0 to 415 ps; ``flat-8``: stream outputs +28.7 ps and inputs +27.6 ps at SS on all six slices; ``top-route-12`` on the slices' views: +20.6 ps
   * - 19
     - RTL freeze still gives the slice as 162.324 x 135.540 um (22,001 um2) and the top as 1126.332 x 140.400 um (158,137 um2), while Floorplan gives 160.92 x 134.46 um and 1,033.3 x 139.32 um. The freeze outlines miss both die area goals (21,700 and 152,000 um2), and a reader cannot tell which outline the specification sets. The 61.08% utilization and 4.43% of hold cells in Floorplan also belong to the former outline.
     - minor
     - Give one outline per level. Replace the freeze table by the Floorplan outlines, or mark it as the outlines of the frozen runs and refer to Floorplan. Name ``route-5`` as the source of the utilization and hold cell figures.
     - ``route-10`` and ``top-route-12``: 21,622 um2 and 143,890 um2, utilization 61.38%, hold cells 1.59% of the slice's cell area (``make check-targets``)
   * - 20
     - The 13% growth is given as route-5's 13.4% less part of its 396 um2 of hold cells, which yields no number. Route-5 grew by 1,056 um2, of which the 396 um2 of PHY input hold cells were part, so without them the growth is 8.4%. At 13% the core is at 62.0%, and 490 rows is the largest outline of 1.2 to 1 within the 21,700 um2 goal, so 13.0% is the most growth both targets allow.
     - note
     - State the growth as derived, 8.4% measured without the PHY hold cells against 13.0% allowed by the 62% and 21,700 um2 targets, so the margin of 4.6 points is visible.
     - the growth is now route-6's measured 11.2% with 1.8 points in hand, which route-7 and route-8 showed to be needed; ``route-10``: 61.38%
   * - 21
     - The spine's width does not follow from its derivation. 417.6 um2 x 1.5 at 30% density over the 134.46 um slice height is 15.53 um, or 288 sites (15.55 um). The 15.44 um given is 286 sites, the result for the former height of 135.54 um, and puts the spine at 30.2%. Its north pins are 42 (``core_clk``, ``core_rst_n``, ``sync_pulse``, ``scan_en`` and 19 of each scan port), not 41.
     - note
     - Recompute with the new height: spine 15.55 um, die width 1,033.45 um, die area 143,980 um2, still within the 152,000 um2 goal. Correct the pin count.
     - the floorplan computes the width from the present slice (15.55 um in ``top-route-12``); the pin count is corrected to 42
   * - 22
     - Core clock tree still gives the root-to-tap paths as 484.6 um by design, a figure of the 100 um spine and the 174.2 um pitch. With the 15.44 um spine and the 172.8 um pitch the tap at position 2 lies 433.8 um from the spine's centre, so the paths are about 438.8 um. The spine's branch is to carry about the wire of a root-to-tap path, and built to 484.6 um it would carry some 46 um of M6 and M7 wire that no tap has.
     - minor
     - Derive the tree's lengths from the new pitch and spine width, and give the branch's wire length from the same derivation.
     - ``top-route-12``: 437.0 to 440.0 um; ``flat-8``: tap spread 6.9 ps, spine registers at 374 to 378 ps against the slices' 363 to 405 ps at SS
   * - 23
     - The spine's leaf tree is hung on the delay stage nearest the slices' mean arrival at SS only. Its delay cells stand in for the slice's own 172.5 ps tree, whose wire inside the slice scales less from SS to FF than cells do, the cause that the specification gives for the all-cell branch being 24 ps early at FF. The chosen stage can also be half a stage off at SS. Nothing bounds the spine's arrival at FF, where an early spine can fail hold on its scan output against the block's mean arrival and on its counter and ring outputs into slices 2 and 3.
     - minor
     - Choose the stage at both corners, and state the window around the slices' mean arrival that the spine's registers must meet at SS and at FF, taken from the hop and scan port hold budgets.
     - fixed in part: each slice view's session writes the slices' mean register arrival at its corner, and the stage is chosen at SS and FF together (the stage whose larger offset of the two is the smaller). Measured so, the stage chosen at SS alone had been 3.6 ps early to 0.9 ps late at FF, not the 16 ps that the earlier estimate gave. ``top-route-16``: +9.0 ps at SS, +8.0 ps at FF; ``flat-10`` meets setup at SS (+10.8 ps) and hold at FF (+10.1 ps). No window is stated: the stages stand 18 ps apart at SS, so the offset can reach 9 ps
   * - 24
     - Port budgets says that, of the 658 ps left after uncertainty, the sending slice takes 200 ps to its pin. The hop output budget of 478 ps leaves it 180 ps after uncertainty, by the same count that gives the stream budgets' 218 ps. Nor does the sum close, since 200 + 60 + 10 is 270 ps, not the 300 ps of the input budget.
     - note
     - Write the hop derivation in one convention, either 180 ps to the pin with 478 ps or 200 ps with 458 ps, and name the margin between the sum and 300 ps.
     - fixed (180 ps to the pin, 50 ps margin); ``flat-8``: counter and ring hops met at SS and FF

Eight-slice derivative
----------------------

The eight-slice block ``c2c_top8`` and the slice change that serves it were
reviewed twice. The first review read the requirements, the plan and the
six-slice block's specification and interface, and recomputed the tree
lengths (every root-to-tap path 611.5 um), the counter's four cycles at
positions 0 to 3, the ring's 17 hop registers, the 54 spine pins, the
channels, the die area and the capacity, which held (D12 to D14). A second,
fresh review read only the requirements and the specification after it was
brought to both blocks, and recomputed the straps and counter taps, the ring
latencies, the decoder targets, the outlines, the tree segments, the spine
pins, the power and bump counts and the frame format, which held apart from
D15 to D18.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - D12
     - The reused slice sets the height at 134.46 + 2 x 2.43 = 139.32 um and the width at 1,378.2 um, so the block is 9.9:1 against the requirements' about 11:1. An 11:1 strip of the same length would be 125.3 um tall, lower than the slice alone.
     - minor
     - None to the outline. The slice keeps its shape of about 1.2:1, since 11:1 would need a slice of about 1.34:1. The specification derives the 9.9:1 and the integration notes give the strip's height.
     - the eight-slice floorplan run and the layout targets check, which report the die and its ratio
   * - D13
     - With the package's slice count left at 6 in the eight-slice block, a write to slice 7 (address 0x7000) gets the error response and slices 6 and 7 can never be configured. With the count at 8 in the six-slice block, an access to slice 6 goes round the ring, no slice takes it, and the response carries no error bit.
     - serious
     - The package holds no slice count. Each top passes its count through the spine to the decoder, and the bench and the reference model take it from the block. The slice takes its position on the strap ``slice_position[1:0]``, so one slice serves positions 0 to 3.
     - a bench case in each block that writes and reads back a register of its last slice and expects the error response from the first slice number beyond it
   * - D14
     - The position strap and the fourth tap change the slice's pins, logic and layout, so the six-slice block built from the same tree no longer matches release 1.1, and every figure measured on it (tap spread, skew, insertion, drop, utilization) would describe a build that no longer exists.
     - serious
     - The six-slice block is released again with the eight-slice block, with a whole sign-off and every figure measured afresh. Release 1.1 stays buildable from its commit. The specification's RTL freeze section records the change with this finding as its reason.
     - the release build of both blocks from one clean checkout, and the six-slice bench passing unchanged
   * - D15
     - The stream budgets gave the top 75 ps on inputs (30 + 20 + 25) and 125 ps on outputs (79 + 20 + 25), with 5% variation taken on the six-slice tree. The eight-slice tree is one pitch (172.7 um, about 73 ps at SS) longer, so its variation is about 28.6 ps and the top needs about 78.6 ps and 127.6 ps. One set of slice budgets would not hold in every placement.
     - serious
     - Derive the share on the longer tree with 30 ps of variation: the top takes 80 ps and 130 ps, the slice's ``tx_*`` budget becomes 0 to 420 ps and ``rx_*`` 0 to 470 ps, set before the slice is hardened again.
     - the slice's sign-off run with the new budgets; flat timing of both blocks on every stream port at SS
   * - D16
     - The 60 ps skew allowance on a neighbour hop is smaller than the port rule's terms where two slices share only the root: 20 + 2 x 25 = 70 ps in the six-slice block and about 78 ps in the eight-slice block. Setup still closes (180 + 78 + 10 = 268 ps within 300 ps), but the 40 ps hold allowance at FF is not derived.
     - note
     - State that the 60 ps is an allowance and give the rule's figure for each block. Flat timing at SS and FF judges every hop.
     - flat timing of each block, the hops across the spine and between positions 1 and 2 at SS and FF
   * - D17
     - The register file's power was given as 1.345 pJ on each edge of each clock pin, 6.33 mW per macro. Both edges of both clocks give 1.345 x 2 x (1.475 + 0.830) = 6.20 mW, while the command's report counts 101.52 / 16 = 6.345 mW.
     - note
     - State 6.20 mW from the edge energy and the 6.345 mW that the report counts. The 28.80 mW of logic comes from the measured total and does not change.
     - the slice's sign-off power report
   * - D18
     - The six-slice block was said to behave exactly as before at its ports, but the chains are stitched by location in every layout run, so a shift pattern of release 1.1 gives another ``scan_out`` sequence on the new layout.
     - note
     - Limit the claim to functional mode and state that scan patterns change with each layout.
     - the scan shift simulation through all 19 chains of the new six-slice block and all 25 of the eight-slice block

Clock gating
------------

The plan's power recovery was reviewed before the RTL changed, by one
reviewer who read the requirements, the plan and the earlier findings and
worked through the port gates' enable timing, scan shift through the gates,
the port gates during a reset of one domain and the area at the fixed
outline, which held apart from G1 to G4. The specification's section Clock
gating then had one fresh review, by a reviewer who had no part in it and
read only the requirements and the specification (G5 to G13).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A read pointer written as a reset and an advance, gated on its advance alone, gets no edge while its own reset holds the advance low. After ``core_rst_n`` alone in mid-traffic it keeps its count while the writer restarts at 0, and the reader takes words that were never written. A rewind after loss of lock is lost the same way, and a gated offset stays unknown after power-up.
     - serious
     - A bank's gate enable is the OR of every synchronous load of the bank, its reset and clear included. The specification lists each bank's enable and checks each reset's minimum length against the gate (no gate adds a cycle).
     - the bench's resets of each domain alone in mid-traffic, its loss-of-lock run and the four-state reset run, unchanged from release 2.0, on the gated RTL and netlist
   * - G2
     - The plan said that the write pointer crossing in Gray code moves by a frame of six words at once. From 2 to 8 four bits change, and a reader sampling mid-change can see 15 and take unwritten words.
     - note
     - None to the design. Each buffer crosses a count of whole frames in Gray code (modulo 32 in the receive buffer, 16 in the transmit buffer), one bit changing per frame, and each side keeps its own word address. The plan's wording was wrong.
     - the command's crossing check and the bench's buffer-full and reset runs
   * - G3
     - 2.69 pJ x (1.475 + 0.830) GHz x 16 gives 99.2 mW for the register files. Gated to their use while vectors stream they give about 69 mW, so a slice target of 100.0 mW would never bind beside 26.0 mW of logic, and a seventh read of the header word would make the two targets conflict.
     - note
     - Two targets that each bind: register files at most 75.0 mW and logic at most 26.0 mW. The specification states the reads per vector with the header prefetch.
     - the slice's sign-off power report and the own power runs
   * - G4
     - The spine's registers end about 200 paths of the eight-slice top, so a spine branch matched to the taps would remove about 200 hold cells, not 3,300; the neighbour hops would fit the count as well.
     - note
     - Break the hold cells down by endpoint group before the fix, and aim the fix at the largest group.
     - ``make hold-groups8`` before and after (``runs/power-1.rst``) and the cell classes check
   * - G5
     - The release and head banks are gated on ``armed`` and ``blocked``, which the section did not define. Read as one-cycle predictions of the release, a release after a sync pulse, an offset write or a first-cycle publication would load neither bank, and beats 3 to 9 would come from the previous base.
     - serious if so
     - The section now defines both. ``release_now`` is ``due && armed`` and a busy drop ``due && blocked``, so every load of the two banks happens with the gate open. Both gates are open while a head waits.
     - the bench's sync, registers and overload runs on the gated RTL and netlist; the structure of ``release_now`` and ``drop_busy`` in the RTL
   * - G6
     - The whole-run window of the workload is one vector in 52 cycles, so it understates the register files' power at the stated rate (about 72 mW against about 17 mW) and the logic power that the blocks' drop analysis takes.
     - serious
     - Open in part. The sign-off figure keeps the whole run, for comparison with release 2.0 and with the targets, and each block still counts each slice at its whole-run logic power. The own power runs add the streaming and idle windows, and the specification gives the streaming figures beside the judged ones. The drop of a block whose slices all stream at the stated rate is not judged.
     - the own power runs (``stream-1``, ``stream-2``, ``idle-1``, ``idle-2``)
   * - G7
     - The duties were measured in the six-slice bench (2,493 cycles), while the power is compared in the eight-slice host (3,496 cycles), so the duties and the power come from different runs.
     - minor
     - ``make duty`` runs the eight-slice host, as the slice's sign-off bench does, and reports the streaming window's times.
     - ``make duty`` (``duty-2``)
   * - G8
     - With gated ports the register files' Liberty power falls below the requirements' 1.5 mW per macro, so the slice's drop in sign-off no longer bounds the required case.
     - minor
     - The own flat drop check stays at 1.5 mW per register file and judges the required case. The command's figure is reported beside it.
     - ``make ir-slice``, ``make ir-top``
   * - G9
     - A port gate beside its macro in the channel between facing macros would switch every cycle where the rows end far from their supply vias, and the gate's delay ahead of the pin's buffer eats the pin's lead over its interface registers.
     - minor
     - Each port gate stands beside its pin's buffer in the strip above or below the macro's halo, on a supply via pair, and is hung on the tree net that gives the pin its lead after the gate and buffer.
     - the slice's drop in sign-off and ``make ir-slice``; setup and hold at the macro pins
   * - G10
     - The transmit framer's message word and index bank has no reset in its enable; if the index were a running count, a core reset mid-vector would misnumber the next frame.
     - note
     - None. The bank had no reset before the change either, and its reader takes it only with ``message_valid``, which the reset clears. The section says so.
     - the bench's core reset run and the reset sweeps
   * - G11
     - The seventh read was costed at 0.9 mW against 0.6 mW from the section's own duties, and the per-flop power did not match the instance list.
     - minor
     - Figures corrected from the instance list and the duty run.
     - the specification's figures against ``release-slice-3`` and ``duty-2``
   * - G12
     - ``phy_tx_data`` was left ungated because idle words change, but idle words are constant; the decoder's later stages see frame words only.
     - note
     - Reasons corrected. Both could be gated (about 0.4 mW and 1.4 mW at the workload); neither was built in this release.
     - ``make duty``
   * - G13
     - A counter that stops at 0xFFFF through its gate would pass it if an event could add more than one in a cycle.
     - note
     - None. Each event is a one-bit register, so a counter rises by at most one a cycle. The section says so.
     - the bench's registers run

Receive path
------------

The receive path's architecture changed twice after release 2.1: the playout
now judges every frame once at its header read, and the lane hunt searches the
lane delays that fit every lane's run of frame words. The changed sections
(specification: Receive path, Lock and deskew, Receive buffer, Playout;
interface: Receive stream, Transmit stream, Where requests meet) had one
review by a reviewer who had no part in the change and read only the
requirements, the specification and the interface document. It found no case
in which a legal vector is lost or released at the wrong cycle. The documents
carry the fixes named below.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Clock gating still says that a vector takes exactly six reads of the receive buffer and that the gearbox keeps each place's header word, while Playout reads word 0 at the judgement and again at the release, and once more for a frame that waited in the queue. The read-port duty and the power figures built on six reads no longer hold.
     - moderate
     - State the reads under the new playout in Clock gating and in its bank table, measured on the repaired RTL.
     - ``duty-3``; the slice's power at the streaming window in the sign-off run of the present layout
   * - R2
     - The interface drops any frame whose tag lies before that of the frame kept before it, the specification only while that frame waits or is being sent. After a sync pulse that moves the count back, frames of the new schedule are released by the specification and dropped by the interface.
     - moderate
     - Give the interface the specification's condition.
     - ``test=sync`` (reloads with kept frames, and ``tx_offset_drop``)
   * - R3
     - The early rule at the judgement was written as ``d + 2`` from 232, the form of the head's flags, whose difference is two cycles old. At the judgement ``d`` is fresh, so frames with ``d`` of 230 and 231 are dropped, which "more than 231 cycles ahead" does not say. "Due" in the 4k + 8 rule names no edge.
     - moderate
     - State the judgement's early rule on the fresh ``d`` (230 and more, a first beat more than 233 cycles ahead) and the 4k + 8 rule on the release decision.
     - no legal frame is affected: one that arrives 231 cycles ahead is judged with ``d`` below 224. ``test=frames`` (early heads at y = 18)
   * - R4
     - The backlog figures, runs of 39 with three words of skew and 51 without, imply that the skew costs about 8 cycles, where three words are 5.33.
     - moderate
     - Give figures that hold at every phase of the word clocks against the core clock: 39 with three words of skew and 47 without, eight vectors or 5.3 cycles apart. At some phases a run of 40 or 48, the longest runs seen in ``backlog-1``, loses its last vector.
     - ``backlog-1``
   * - R5
     - The transmit stream is said to fill above one vector every 11 cycles, but the link carries a frame every 10.66 cycles, and the receive stream's condition of 96 cycles leaves out the run limit.
     - moderate
     - The threshold is one vector every 10.66 cycles, and the receive stream's condition names the run limit.
     - ``test=workload`` (11.000 cycles a vector, nothing dropped)
   * - R6
     - A frame judged at the edge at which a sync pulse takes effect uses the count of the cycle before, advanced by one, so the interface's "from the cycle it takes effect" is a cycle early.
     - minor
     - The interface says from the cycle after.
     - ``test=sync``
   * - R7
     - The counters ``RX_LATE``, ``RX_EARLY`` and ``RX_BAD_HEADER`` are described as head drops, though most drops now come at the judgement.
     - minor
     - Describe them as frame drops.
     - ``test=frames`` (``playout_heads`` checks all three counters)
   * - R8
     - The retirement table gives the next release at X + 10 because the last word has been read then, but it is read at X + 8.
     - minor
     - State that the decision is armed again a cycle after the last read, and a decision before X + 10 is a drop as late.
     - ``test=frames`` (``playout_gap``: C released at y = 10)
   * - R9
     - The order in which the read port serves a release, the read-out, a read into a freed place and a judgement read is not stated, and the drop rate after a sync pulse depends on it.
     - minor
     - State the order and the earliest read into a freed place.
     - ``test=sync`` (``offset_drop``: the 4k + 8 window)
   * - R10
     - "A run lies inside its frame" is false for frames back to back, where a long run taken at its end can span two frames.
     - minor
     - Say that it holds for a frame that follows an idle word. The bound of 174 wrong hunts already asks for idle words before the frame.
     - ``test=lockloss``
   * - R11
     - The documents do not say what a receive reset does to a vector that has been decided but has not put out its first beat, nor that the places and the queue are cleared.
     - minor
     - A decided vector is read out and leaves whole, and the places and the queue are cleared with the buffer.
     - ``test=reset_rx`` and the receive reset sweep

Results
-------

The table gives the result of the run or test that covers each finding, from
the runs named (see the runs table). Bench runs pass on seeds 1 to 20 on the
RTL, and on the synthesized and routed netlists in the sign-off command's
gate-level check (``signoff-slice-2``, ``signoff-top-1``).
Rows D12 to D18 come from the present layouts, the slice ``route-17`` and the
blocks ``top-route-22`` (``c2c_top``) and ``top8-route-5`` (``c2c_top8``), with
their flat timing runs ``flat-14`` and ``flat8-1``.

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
   * - D12
     - ``make check-targets8`` on ``top8-route-5`` reports the die at 1,378.188 x 139.320 um, 192,009 um2 against the 200,000 um2 goal, and its ratio of 9.89:1, which is reported and not judged. The strip is 139.32 um tall in both blocks.
   * - D13
     - ``test=registers`` and ``test=positions`` pass in both blocks. The registers run writes and reads back a register of the last slice and gets the error response from slices 6 and 7 in ``c2c_top`` and from 9 and 10 in ``c2c_top8``, where 8 is the spine. The positions run checks every slice's tags and first beats against the spine's count, and it fails on a copy of the block with one slice tied to the wrong position (``make position-bad``). The counter reaches the compare register in four register stages in every slice of both blocks, position 3 included (``make counter-latency8``, ``make counter-latency``). ``test=workload`` gives 11.000 cycles per vector on all eight slices of ``c2c_top8``, and the eight-slice bench meets the mutant targets (27 of 30 and 18 of 20 against 26 and 14) and covers 100% of lines and branches.
   * - D14
     - Closed by release 2.0 (commit ``a5a4122``): one clean checkout rebuilt the slice and both blocks, the six-slice block's bench passed with what it expects at its ports unchanged, and the slice, the six-slice block and the eight-slice block are SIGNOFF PASS under the release bars (``release-slice-3``, ``release-top-3``, ``release-top8-1``). Every figure of the six-slice block was measured afresh on the new slice (``signoff-top-8``, ``flat-15``, ``drop-7``), or is marked as release 1.1's.
   * - D15
     - The slice signed off with ``tx_*`` at 0 to 420 ps and ``rx_*`` at 0 to 470 ps (``signoff-slice-7``: SIGNOFF PASS, setup +12.1 ps, hold +9.9 ps). Flat timing of both blocks meets every stream port at SS, the inputs by +44.4 ps and the outputs by +19.1 ps in ``c2c_top8`` (``flat8-1``), and by +37.3 ps and +44.7 ps in ``c2c_top`` (``flat-14``).
   * - D16
     - Flat timing of both blocks meets every counter and ring hop at SS and FF, setup by 156.2 ps or more and hold by 26.3 ps or more in ``c2c_top8`` (``flat8-1``), and by 153.9 ps and 26.3 ps in ``c2c_top`` (``flat-14``).
   * - D17
     - The specification now states both figures, 6.20 mW per macro from the edge energy and the 6.345 mW that the command's power report counts. ``signoff-slice-7`` again reports 101.52 mW in the 16 register files, so the slice's logic draws 29.16 mW.
   * - D18
     - The scan shift simulation passes through all 25 chains of ``top8-route-5`` and all 19 of ``top-route-22`` (``make scan-shift-top8``, ``make scan-shift-top``). The specification limits the claim to functional mode and states that scan patterns change with each layout.
   * - G1, G10
     - On the gated RTL the bench's resets of each domain alone, its loss-of-lock run and the whole bench pass unchanged on the slice, ``c2c_top`` and ``c2c_top8`` (``signoff-slice-9``: 17 of 17 runs, on RTL and both netlists); the four-state reset runs and the reset sweeps of both blocks ran in CI on the gated RTL.
   * - G2
     - ``signoff-slice-9``: crossings 11 of 11.
   * - G3, G6
     - ``signoff-slice-9``: 12.68 mW in the register files and 21.33 mW of logic over the whole run, against 75.0 and 26.0 mW. While vectors stream: 72.41 mW and 48.41 mW (``stream-2``). The blocks count each slice at 45.33 mW.
   * - G4
     - ``make hold-groups8``: 4,475 of release 2.0's 5,328 top-level hold cells were on the receive stream outputs; ``top8-route-7`` carries 1,510, of which 40 on those outputs.
   * - G5
     - ``signoff-slice-9``: bench 17 of 17 on RTL and both netlists, sync, registers and overload runs among them.
   * - G7
     - ``duty-2``: 48 vectors in 3,496 core cycles, the host of ``power-1``.
   * - G8
     - ``make ir-slice`` on ``route-22`` at 1.5 mW per register file: 0.420% on VDD and 0.322% on VSS against 0.5%; the command reads 0.302%.
   * - G9
     - ``route-22``: 0 router violations; the port gates stand beyond their buffers from the macros.
   * - G11, G12, G13
     - The specification's figures and reasons, as corrected; ``signoff-slice-9``'s registers run passes.
