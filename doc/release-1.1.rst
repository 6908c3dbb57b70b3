Lynton-C2C release 1.1
======================

Release 1.1 of the Lynton-C2C block is commit ``8f4922e``. Both levels are
signed off by the sign-off command under its release bars: the slice in
``release-slice-2`` and the top in ``release-top-2``, each SIGNOFF PASS. The
repository holds no tag for it, so the release is named by its commit.

What changed since 1.0
----------------------

Release 1.0 (commit ``7e727f0``, built from ``4651a25``) signed off the slice
but not the top, whose release run failed ``ir`` and ``record``.

* The top's layout is ``top-route-20`` (from ``1fea295``), no longer
  ``top-route-17``. The scan output buffers are held beside their pins, the
  spine's delay stage is measured on the two best predicted stages, and
  routing repairs hold only once the stage is set, to a 10 ps margin. The top
  places 1,714 hold cells instead of 4,330, and flat timing at SS gains 9.2
  ps (``runs/closure-3.rst``). The slice is unchanged (``route-14``).
* The block's timing views give the scan outputs within 1.25 ps of flat
  timing, so the hand-off has no open item.
* The top's static drop is judged at the requirements' power: each slice at
  52.80 mW, its logic power in its own sign-off run plus 16 x 1.5 mW (the
  specification's section Power). The command passes ``ir`` at 2.149% on VDD
  and the ``tool:`` row ``c2c_top:ir`` is gone (``runs/drop-1.rst``).
* The project's own drop check uses the command's layer resistances and
  judges both levels flat against the requirements' 3% per rail.
* The placed top is judged with the latencies that its trees bring. The three
  items of ideal clocks are closed, and two placement misses that routing
  repairs are listed instead.
* The equivalence make targets are named for what they do (``make
  equivalence``).
* ``make model`` was run (below).
* The surviving mutants have new answers: a long run kills mutant 105, and
  the four argued equivalent were tried with the equivalence checker and a
  bounded search (commits after ``8f4922e``, outside the release runs).

How it was built
----------------

The build ran in one clean checkout with an empty build folder, in this
order:

1. Checkout of ``b904525``, ``make ci-flow THREADS=8``. Every layout came out
   byte for byte as ``route-14`` and ``top-route-20`` (SHA-256 of the DEF,
   GDS and netlists compared).
2. The checkout was moved to ``7304283`` (``git reset`` to the new commit;
   the commits in between change make target names, comments, the 1.0
   notes, the top's power setting and the open items). No stage's content
   stamp changed, so nothing was rebuilt. ``make signoff THREADS=8
   SIGNOFF_FLAGS=--record`` then ran the whole sign-off of the slice and of
   the top and the project's own checks, and ended with exit 0.
3. The release run of the slice, ``--release``, in a folder of its own. While
   it ran, the checkout was moved to ``8f4922e``, which adds the placed top's
   check and the flat drop check, replaces the three placed-top items in
   ``signoff/pending`` and commits ``runs/signoff.csv`` as the run in step 2
   had written it. The rows of ``signoff/pending`` that the command reads
   did not change.
4. On ``8f4922e``: ``make -k ir-slice ir-top check-slack check-route
   check-floorplan THREADS=4``, the own checks that changed, all passing.
5. The release run of the top, ``--release``, after the slice's own run.

=====================  =======  ==============================  ==========================
run                    level    options, commit                 verdict
=====================  =======  ==============================  ==========================
``signoff-slice-6``    slice    ``--record``, ``7304283``       SIGNOFF PASS, 28 checks
``signoff-top-6``      top      ``--record``, ``7304283``       SIGNOFF PASS, 29 checks
``release-slice-2``    slice    ``--release``, see step 3       SIGNOFF PASS, 29 checks
``release-top-2``      top      ``--release``, ``8f4922e``      SIGNOFF PASS, 30 checks
=====================  =======  ==============================  ==========================

The project's own checks on that build:

==========================  ============================================================  ==================
check                       result                                                        run
==========================  ============================================================  ==================
flat timing                 pass in both modes at SS and FF; func SS setup +21.0 ps,      ``flat-13``
                            FF hold +10.2 ps; stream inputs +26.0 / +17.9 ps
counter latency             4 register stages in each of the 6 slices
layout targets              0 failed (utilization 61.42%, SLVT 9.85%, hold area 2.06%)
scan shift                  chains 0 to 2 pass (5,247, 5,780 and 606 flops)
reset-x                     30 control outputs known in all 600 cycles, RTL and gates
reset sweep                 33 of 33 runs pass
equivalence                 slice and top netlists equivalent to the RTL
static drop, slice          0.339% VDD, 0.304% VSS (0.5%)                                 ``drop-5``
static drop, top part       0.647% VDD, 0.594% VSS (2.5%)                                 ``drop-5``
static drop, flat           0.963% VDD, 0.919% VSS (3%)                                   ``drop-5``
views                       every arc of the slice and block views within 8 ps of flat
ports                       0 failed
cell classes                380,896 cells without fill
placed, routed slack        0 failed against ``signoff/pending``
floorplan                   0 failed
hand-off and its check      built, ``make handoff-check`` passes
==========================  ============================================================  ==================

Figures
-------

The layouts are ``route-14`` (slice) and ``top-route-20`` (block). Timing is
at SS with 5% OCV for setup and at FF for hold, on extracted wires; figures
that rest on the register files' typical-only view are estimates.

==========================================  ===============================  ==================================
figure                                      limit                            release
==========================================  ===============================  ==================================
slice die                                   at most 21,700 um2               160.81 x 134.46 um, 21,623 um2
block die                                   at most 152,000 um2              1,032.80 x 139.32 um, 143,890 um2
core clock setup, slice / top / flat        0                                +21.5 / +26.9 / +21.0 ps
hold at FF, slice / top / flat              0                                +9.5 / +12.7 / +10.2 ps
word clocks setup, receive / transmit       0                                +25.4 / +291.4 ps (flow)
vector rate, each slice, each way           one every 11 core cycles         11.000 cycles per vector
static drop, slice (VDD / VSS)              0.5%                             0.368% / 0.372% (command),
                                                                             0.339% / 0.304% (own)
static drop, top (VDD / VSS)                2.5%                             2.149% / 1.808% (command),
                                                                             0.647% / 0.594% (own)
static drop, both levels flat               3%                               0.963% / 0.919% (own)
tap spread / skew in a slice / in block     20 / 60 / 120 ps                 5.3 / 23.4 / 41.5 ps
insertion delay                             650 ps                           409.7 ps
slice utilization                           62%                              61.42%
channels                                    12 um                            11.844 to 11.892 um
SLVT share / hold cell area                 28% / 7%                         9.85% / 2.06% of the block
counter latency                             equal, at most 4                 4 stages in each slice
power at the workload (TT)                  none                             slice 130.3 mW (Liberty's register
                                                                             files); block 320.7 mW with each
                                                                             slice at 52.80 mW
coverage, lines and branches                90%                              100% and 100% at both levels
mutants, all / control                      26 of 30 / 14 of 20              slice 30 / 20; top 28 / 17
placed cells without fill                   about 294,000 with 8 slices      380,896 with 6 slices
==========================================  ===============================  ==================================

The slice's figures are those of ``signoff-slice-6``, which equal
``signoff-slice-5``'s; the top's are those of ``signoff-top-6``.

Models
------

``make model`` ran on ``9548a30`` (the models are unchanged since 1.0):

===============================  ============================================  =======
model                            result                                        time
===============================  ============================================  =======
ring                             no error, 761,298 states, 3,086,586 rules     270 s
playout                          no error, 716,392 states, 31,791,908 rules    117 s
ring with a seeded fault         caught (a response to a slice awaiting none)
playout with a seeded fault      caught (writer overwrites a slot in use)
===============================  ============================================  =======

The ring model took 270 s of its 300 s limit on a loaded machine.

Open items
----------

``signoff/pending`` holds no row of the sign-off command. Two items of the
project's placed-top check stay open, both repaired by the route step:

* ``slack_place_top_scan_out_setup``, -129.4 ps: the outer slices' scan
  outputs reach the spine's pins over about 580 ps of buffer chains on
  estimated wires before any repair (scan_out[1] +117.4 ps after routing).
* ``slack_place_top_scan_into_slices_hold``, -33.7 ps: a short path from a
  scan input port before hold repair (+28.5 ps after routing).

Weaknesses that stay:

* The block meets the drop requirement only with register files near the
  requirements' 1.5 mW. At the kit Liberty's 6.33 mW the command reads 5.30%
  on VDD at the top (``signoff-top-5``) and the flat own check 3.215%
  (``drop-4``).
* The command draws each slice's current at one node per M5 pin strap at the
  slice's centre height, which overstates the top's drop against the flat
  analysis (``runs/drop-1.rst``).
* Five mutants of the top's bench survive the sign-off's draw. Mutant 105 is
  killed by the long run ``gap_saturate``, outside the sign-off's runs. Mutants
  21, 23, 90 and 96 are argued equivalent and not proven: the equivalence
  checker finds them unequal at the register files' pins or leaves them
  undecided, and a bounded search finds no difference within 35 to 107 half
  core periods, too shallow for a proof (``tb/README.rst``, section
  Mutants). The argument for 21 holds only with resets of the specified
  minimum length and running word clocks.
* The placed-top check runs at SS only and uses the offset of the spine's
  stage that the route step measured, so it needs a routed top.
* DRC is judged on the command's sampled windows (48 of 238 in the slice,
  292 of 1,456 in the block).
* The block's Liberty cannot hold the reset inputs' bound, which ignores
  clock latency; the integration notes give it for the chip's constraints.

Not run
-------

* No gate-level simulation beyond the sign-off command's own.
* No silicon or chip-level run of any kind.
