Lynton-C2C release 2.0
======================

Release 2.0 of Lynton-C2C is commit ``a5a4122``. It holds two blocks built
on one hardened slice: the eight-slice block ``c2c_top8``, four slices on
each side of the spine, and the six-slice block ``c2c_top``, released again
on the new slice. The slice, ``c2c_top`` and ``c2c_top8`` are each signed off
by the sign-off command under its release bars (``release-slice-3``,
``release-top-3`` and ``release-top8-1``, each SIGNOFF PASS), from one clean
checkout of that commit with an empty build folder. The repository holds no
tag for it, so the release is named by its commit. The commits after it
change only these notes, the README, the run records and the other
documents.

What changed since 1.1
----------------------

Release 1.1 (commit ``8f4922e``) holds the six-slice block only.

* The eight-slice block ``c2c_top8`` (``rtl/c2c_top8.sv``,
  ``designs/c2c_top8.json``, ``signoff/c2c_top8.toml`` with its locked
  limits, constraints by mode). Slices 0 to 3 stand west of the spine at
  positions 3 to 0, slices 4 to 7 east at positions 0 to 3. The die is
  1,378.19 x 139.32 um (192,009 um2 against the 200,000 um2 goal, 9.89:1).
  It has 25 scan chains, ``scan_in[24:0]`` and ``scan_out[24:0]``.
* The slice takes its position on the strap ``slice_position[1:0]``,
  static in its crossings, and its compare register takes ``sched_in``
  itself at position 3, so one layout stands at positions 0 to 3. The
  package holds no slice count: each block passes its count through the
  spine to the decoder, and an access to a slice number at or above the
  count gets the error response in both blocks (Design review, findings D13
  and D14; the specification's section RTL freeze, commit ``bc8f07b``).
* The slice's stream budgets are derived on the longer eight-slice tree:
  ``tx_*`` 0 to 420 ps, ``rx_*`` 0 to 470 ps (finding D15).
* The slice was hardened again at the released outline, 160.812 x 134.460
  um (``route-17``). The CRC check's cells are padded by three sites, since
  with two the new netlist crowded one corner of its column
  (``runs/derivative-1.rst``). Each slice counts at the top at 53.16 mW, its
  logic power in its own sign-off run plus 16 x 1.5 mW.
* One set of top scripts builds both blocks (``flow/top``), with the H-tree
  as a full binary tree whose root-to-tap paths are equal (about 611 um in
  the eight-slice block) on M6 and M7. The six-slice block is
  ``top-route-22``, the eight-slice block ``top8-route-5``.
* The bench is built for either block. It adds the positions run (every
  slice's tags and first beats against the spine's count, failing on a copy
  with one slice tied to the wrong position: ``make position-bad``), the
  registers run through all slices at once with the last slice and the
  first number beyond it, and the eight-slice reset sweep. The six-slice
  bench expects at its ports what it expected in release 1.1.
* Own checks of the eight-slice block, named as those of the six-slice
  block with ``8`` at the end: flat timing, counter latency read from the
  straps, layout targets with the die and its ratio, scan shift through 25
  chains, reset-x, equivalence, the drop of the top part and of both levels
  flat, ports, cells by class, the hand-off views and their check.
* ``make signoff`` builds the slice once and both blocks, signs off the
  three levels and runs both blocks' own checks; ``SIGNOFF_JOBS`` sets the
  sign-off runs' jobs apart from the flow's threads. CI builds both blocks
  side by side after the slice and runs the command's source and early
  checks of the three levels side by side.

How it was built
----------------

One clean clone of the repository at ``a5a4122``, with ``build/`` a link to
an empty folder. The checkout was not moved and nothing in it was edited
during the build:

1. ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record``
   built every level from synthesis to GDS and the hand-off views (about
   eight minutes), then ran the whole sign-off of the slice and of
   ``c2c_top`` with ``--record``. Every layout came out byte for byte as
   ``route-17``, ``top-route-22`` and ``top8-route-5`` (SHA-256 of the GDS
   and DEF of each level, the slice's netlist and its slow and fast views,
   compared with the build that made those runs). Both recorded runs wrote
   ``runs/signoff.csv`` equal to the committed file, so the checkout stayed
   clean.
2. ``make signoff`` was stopped after ``c2c_top``'s recorded run, before
   ``c2c_top8``'s, for time: the sign-off runs took 30 and 58 minutes, and
   the six whole runs one after another would have ended past the time
   that this build had. ``c2c_top8``'s recorded figures are therefore those
   of ``signoff-top8-1`` (commit ``e212b82``), on the same layout byte for
   byte; its release run's ``record`` check compares this build with them.
3. The project's own checks of both blocks, the same targets that ``make
   signoff`` runs (``make -k -j2 THREADS=8`` with the lists
   ``OWN_CHECKS`` and ``OWN_CHECKS8`` written out), at a lower priority.
4. Beside them, ``signoff run signoff/NAME.toml -j 14 --release --out
   build/signoff/NAME_release`` for the slice, then ``c2c_top``, then
   ``c2c_top8``, one at a time.
5. ``make model`` ran in the same checkout during the slice's flow, and
   ``make position-bad`` beside the release run of ``c2c_top``.
6. After the release runs, ``signoff run signoff/c2c_top8.toml -j 14
   --record --out build/signoff/c2c_top8`` in the same checkout, the
   recorded run that step 2 had left out, beside a clean-clone CI run of the
   notes' commit. It wrote ``runs/signoff.csv`` equal to the committed file.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - options
     - verdict
   * - ``signoff-slice-8``
     - ``c2c_slice``
     - ``--record``, in ``make signoff``
     - SIGNOFF PASS, 28 checks
   * - ``signoff-top-8``
     - ``c2c_top``
     - ``--record``, in ``make signoff``
     - SIGNOFF PASS, 29 checks
   * - ``release-slice-3``
     - ``c2c_slice``
     - ``--release``
     - SIGNOFF PASS, 29 checks
   * - ``release-top-3``
     - ``c2c_top``
     - ``--release``
     - SIGNOFF PASS, 30 checks
   * - ``release-top8-1``
     - ``c2c_top8``
     - ``--release``
     - SIGNOFF PASS, 30 checks
   * - ``signoff-top8-2``
     - ``c2c_top8``
     - ``--record``, after the release runs (step 6)
     - SIGNOFF PASS, 29 checks

Every run is of ``a5a4122``. The recorded runs gave the figures of
``signoff-slice-7``, ``signoff-top-7`` and ``signoff-top8-1`` to the last
digit. ``c2c_top8``'s recorded run came after its release run (step 6), so
``release-top8-1``'s ``record`` check compared with ``signoff-top8-1``'s
figures, which ``signoff-top8-2`` then repeated.

Own checks
----------

The own checks of both blocks ran in this build on ``a5a4122`` (step 3) and
passed, with no make error, in 33 minutes. Their figures equal those of ``flat-14``, ``flat8-1``,
``drop-6`` and ``drop8-1`` on the same layouts; this build's runs are named
``flat-15``, ``flat8-2``, ``drop-7`` and ``drop8-2``.

.. list-table::
   :header-rows: 1

   * - check
     - ``c2c_top8``
     - ``c2c_top``
   * - flat timing, both levels, func and shift at SS and FF (``flat8-2``, ``flat-15``)
     - pass; worst setup +4.5 ps (receive word clock, inside a slice), core clock +15.2 ps at SS; hold +3.2 ps at FF
     - pass; worst setup +4.5 ps (receive word clock), core clock +15.2 ps at SS; hold +8.0 ps at FF
   * - tap spread / flop skew in a slice / across the block / insertion
     - 4.0 / 33.5 / 37.6 / 465.6 ps
     - 5.1 / 33.5 / 41.5 / 426.6 ps
   * - counter latency
     - 4 register stages in each of the 8 slices, every strap at its place
     - 4 register stages in each of the 6 slices
   * - layout targets
     - 0 failed: die 192,009 um2; SLVT 6.91%, hold cells 2.31% of the block
     - 0 failed: die 143,883 um2; SLVT 6.89%, hold cells 1.92%; slice utilization 61.47%
   * - scan shift
     - 25 of 25 chains
     - 19 of 19 chains; the slice's 3 chains alone
   * - reset-x
     - 40 control outputs known in all 600 cycles, RTL and gates
     - 30 control outputs known in all 600 cycles, RTL and gates
   * - reset sweep
     - 33 of 33 runs pass
     - 33 of 33 runs pass
   * - equivalence of the last netlist with the RTL
     - block equivalent
     - slice and block equivalent
   * - static drop, own analysis, top part (2.5%) (``drop8-2``, ``drop-7``)
     - 0.648% VDD, 0.590% VSS
     - 0.652% VDD, 0.590% VSS; the slice alone 0.299% VDD, 0.331% VSS (0.5%)
   * - static drop, both levels flat (3%)
     - 0.967% VDD, 0.843% VSS
     - 0.967% VDD, 0.843% VSS
   * - timing views
     - block views within 8 ps of flat timing (in the hand-off check)
     - slice and block views within 8 ps of flat timing
   * - ports
     - 0 failed; 54 spine ports between slices 3 and 4
     - 0 failed; 42 spine ports between slices 2 and 3
   * - cells by class, without fill
     - 509,580
     - 380,349
   * - hand-off views and their check
     - built, ``handoff-check`` passes
     - built, ``handoff-check`` passes
   * - ``make position-bad``: the bench's positions run on broken copies
     - fails, as it must, with one slice tied to the wrong position and with an extra ring register
     - fails, as it must, with one slice tied to the wrong position

Figures
-------

The layouts are ``route-17`` (slice), ``top-route-22`` (``c2c_top``) and
``top8-route-5`` (``c2c_top8``), rebuilt in this build. Timing is at SS with
5% OCV for setup and at FF for hold, on extracted wires; figures that rest on
the register files' typical-only view are estimates. Sign-off figures are
those of the release runs; flat, drop and layout figures those of this
build's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - slice
     - ``c2c_top8``
     - ``c2c_top``
   * - die
     - slice 21,700 um2; blocks 200,000 and 152,000 um2
     - 160.81 x 134.46 um, 21,623 um2
     - 1,378.19 x 139.32 um, 192,009 um2, 9.89:1
     - 1,032.75 x 139.32 um, 143,883 um2
   * - core clock setup (sign-off; flat)
     - 0
     - +12.1 ps
     - +27.8 ps; flat +15.2 ps
     - +48.3 ps; flat +15.2 ps
   * - hold at FF (sign-off; flat)
     - 0
     - +9.9 ps
     - +5.8 ps; flat +3.2 ps
     - +5.2 ps; flat +8.0 ps
   * - worst setup, flat, any clock
     - 0
     -
     - flat +4.5 ps (receive word clock, inside a slice)
     - flat +4.5 ps (receive word clock, inside a slice)
   * - vector rate, each slice, each way
     - one every 11 core cycles
     - 11.000
     - 11.000
     - 11.000
   * - static drop, sign-off (VDD / VSS)
     - slice 0.5%, top 2.5%
     - 0.372%
     - 2.16% / 1.83%
     - 2.16% / 1.82%
   * - static drop, own check: top part / flat (VDD)
     - 2.5% / 3%
     - slice alone 0.299% / 0.331% (0.5%)
     - 0.648% / 0.967%
     - 0.652% / 0.967%
   * - tap spread / skew in a slice / across the block
     - 20 / 60 / 120 ps
     -
     - 4.0 / 33.5 / 37.6 ps
     - 5.1 / 33.5 / 41.5 ps
   * - insertion delay
     - 650 ps
     -
     - 465.6 ps
     - 426.6 ps
   * - channels between slices
     - 12 um
     -
     - 11.844 to 11.892 um
     - 11.844 to 11.892 um
   * - SLVT share / hold cell area
     - 28% / 7%
     - 6.84% / 1.75%
     - 6.91% / 2.31% of the block
     - 6.89% / 1.92% of the block
   * - counter latency
     - equal, at most 4
     -
     - 4 stages in all eight
     - 4 stages in all six
   * - power at the workload (TT)
     - none
     - 130.68 mW (Liberty's register files)
     - 429.54 mW, each slice at 53.16 mW
     - 322.89 mW, each slice at 53.16 mW
   * - coverage, lines and branches
     - 90%
     - 99.89%, 99.68%: the slice's run uses the six-slice bench, which never
       reaches the position-3 tap (``rtl/c2c_sched.sv`` line 28); the
       eight-slice bench does
     - 100%, 100%
     - 100%, 100%
   * - mutants, all / control
     - 26 of 30 / 14 of 20
     - 30 / 20
     - 27 / 18
     - 28 / 17
   * - placed cells without fill
     - about 294,000 with eight slices
     - 59,857
     - 509,580
     - 380,349

Models
------

``make model`` in the release checkout:

===============================  ============================================  =======
model                            result                                        time
===============================  ============================================  =======
ring                             no error, 761,298 states, 3,086,586 rules     295 s
playout                          no error, 716,392 states, 31,791,908 rules    110 s
ring with a seeded fault         caught (a response for a slice that awaits
                                 none)
playout with a seeded fault      caught (writer overwrites a slot still in
                                 use)
===============================  ============================================  =======

The ring model took 295 s of its 300 s limit, beside the slice's flow. It
keeps the six-slice ring's size; the eight-slice ring's latency is derived
in the specification and checked by the bench's positions run.

Open items
----------

``signoff/pending`` holds no row of the sign-off command. Two items of the
project's placed-top check stay open, both repaired by the route step:

* ``slack_place_top8_scan_out_setup``, -139.1 ps: in the placed eight-slice
  block, timed with its trees' latencies before any repair, the outermost
  slices' scan outputs cross three slices and their channels to the spine's
  pins over buffer chains on estimated wires (routed core clock setup
  +13.9 ps in ``top8-route-5``).
* ``slack_place_top_scan_out_setup``, -118.8 ps: the same in the six-slice
  block (routed core clock setup +33.0 ps in ``top-route-22``).

Weaknesses that stay:

* ``c2c_top8``'s recorded run of this build, ``signoff-top8-2``, came after
  its release run and not inside ``make signoff`` (steps 2 and 6).
* The slice's sign-off bench is the six-slice bench, which never sets the
  position strap to 3, so the slice's own run covers 99.89% of lines and
  99.68% of branches; ``c2c_top8``'s bench reaches the position-3 tap in
  slices 0 and 7.
* The eight-slice top level carries 5,328 hold cells, most on the receive
  stream outputs: its spine's registers arrive about 8 ps after the slices'
  at FF, and the spine's delay chain has stages about 18 ps apart. The hold
  cells are within the 7% target (2.31% of the block).
* Both blocks meet the drop requirement only with register files near the
  requirements' 1.5 mW; at the kit Liberty's 6.33 mW the six-slice block
  read 5.30% on VDD in release 1.1 (``signoff-top-5``). The command draws
  each slice's current at one node per M5 pin strap, which overstates the
  top's drop against the own flat analysis.
* Survivors of the blocks' mutant checks: ``c2c_top8`` 22, 25, 27, 91 and
  100, ``c2c_top`` 21, 23, 90, 96 and 105. Mutant 105 is killed by the long
  run ``gap_saturate`` outside the command's runs. The others are argued
  equivalent in the bench notes and not proven.
* DRC is judged on the command's sampled windows: 48 of 238 in the slice,
  292 of 1,456 in ``c2c_top`` and 387 of 1,932 in ``c2c_top8``.
* The ring model took 295 s of its 300 s limit, and keeps the six-slice
  ring's size.
* The slice flow reacts strongly to small netlist changes (the crowded CRC
  column of ``route-15``); the three-site padding holds it for this netlist.
* The blocks' Liberty cannot hold the reset inputs' bound, which ignores
  clock latency; the integration notes give it for the chip's constraints.

Not run
-------

* No clean-clone CI run of ``a5a4122`` itself. CI ran from a clean clone
  of the notes' commit ``da69b5f`` beside step 6, on the same build inputs; 17 of 17 steps passed
  (``ci-3``).
* The own checks' self-tests were not run in this build; CI runs them.
* No gate-level simulation beyond the sign-off command's own.
* No silicon or chip-level run of any kind.
