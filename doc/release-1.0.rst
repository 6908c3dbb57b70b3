Lynton-C2C release 1.0
======================

Release 1.0 of the Lynton-C2C block is commit ``7e727f0``. Its figures come
from one build of commit ``4651a25`` in a clean checkout with an empty build
folder. The commits after it and up to ``7e727f0`` change documents, the run
records and the count of placed cells by class only. The tag ``v1.0`` was
made in a working copy and is not in the repository, so the release is named
by its commit.

What the release holds
----------------------

* The RTL of the block (``rtl/``, one module per file), with the register
  files, clock gates and synchronizers behind wrappers, frozen at ``b902ec5``
  with the one change since that the specification's section RTL freeze
  gives.
* The self-checking testbench (``tb/``), the reference model and the protocol
  models (``model/``) and the bench's case files (``tests/cases/``).
* The constraints of both levels in the functional and shift modes
  (``constraints/``).
* The flow of both levels from synthesis to GDS (``flow/``, ``tools/``), the
  slice's routed timing repair, the top's H-tree script, and the hand-off
  views that ``make handoff`` builds.
* The sign-off configurations and the open items (``signoff/``), the
  project's own checks (``scripts/``), and the run records (``runs/``).
* The specification, the interface, the design review and the integration
  notes (``doc/``).

How it was built and signed off
-------------------------------

The release build ran in a clean checkout of ``4651a25`` with an empty build
folder: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which builds both
levels from the RTL to GDS, runs the whole sign-off of each level and then
the project's own checks and the hand-off views. ``runs/signoff-3.rst`` gives
what ran, in order, with excerpts of the reports; two runs of the sign-off
command that shared a folder are among them. ``make signoff`` ended with a
failure from its last step, ``make handoff``, whose check of the block views
against flat timing failed on the scan outputs; with those listed as an open
item (``5a44bae``), ``make handoff-check`` on the same hand-off folder passes.

===================  =======  ============================================  ============================
run                  level    options                                       verdict
===================  =======  ============================================  ============================
``signoff-slice-5``  slice    ``--record``                                  SIGNOFF PASS
``release-slice-1``  slice    ``--release``                                 SIGNOFF PASS
``signoff-top-4``    top      ``--record``; started before the slice's      SIGNOFF FAIL (``levels``)
                              runs had finished
``release-top-1``    top      ``--release``, after both slice runs          SIGNOFF FAIL (``ir``,
                                                                            ``record``)
===================  =======  ============================================  ============================

Figures
-------

The layouts are ``route-14`` (slice) and ``top-route-17`` (block); flat
timing is ``flat-11``. Timing is at SS with 5% OCV for setup and at FF for
hold, on extracted wires; figures that rest on the register files'
typical-only view are estimates.

==========================================  ===============================  ==================================
figure                                      limit                            release
==========================================  ===============================  ==================================
slice die                                   at most 21,700 um2               160.81 x 134.46 um, 21,623 um2
block die                                   at most 152,000 um2              1,032.80 x 139.32 um, 143,890 um2
core clock setup, slice / top / flat        0                                +21.5 / +26.9 / +11.8 ps
hold at FF, slice / top / flat              0                                +9.5 / +12.5 / +10.2 ps
word clocks setup, receive / transmit       0                                +25.4 / +291.4 ps (flow)
vector rate, each slice, each way           one every 11 core cycles         11.000 cycles per vector
static drop, slice (VDD / VSS)              0.5%                             0.368% / 0.372%
static drop, block (VDD / VSS)              2.5%                             5.30% / 4.46% (tool item);
                                                                             own check 0.565% / 0.515%
tap spread / skew in a slice / in block     20 / 60 / 120 ps                 5.1 / 23.4 / 44.6 ps
insertion delay                             650 ps                           409.8 ps
slice utilization                           62%                              61.42%
channels                                    12 um                            11.844 to 11.892 um
SLVT share / hold cell area                 28% / 7%                         9.76% / 2.47% of the block
counter latency                             equal, at most 4                 4 stages in each slice
slice power at the workload (TT)            none                             130.3 mW, most in register files
coverage, lines and branches                90%                              100% and 100% at both levels
mutants, all / control                      26 of 30 / 14 of 20              slice 30 / 20; top 28 / 17
placed cells without fill                   about 294,000 with 8 slices      382,993 with 6 slices
==========================================  ===============================  ==================================


Open items
----------

``release-top-1`` failed ``ir`` (5.30% on VDD, 4.46% on VSS against 2.5%)
and ``record``. ``ir`` is the ``tool:`` row ``c2c_top:ir``: the command
counts each register file at its kit Liberty's 6.33 mW against the
requirements' 1.5 mW, and the own check at 1.5 mW gives 0.565% and 0.515%.
``record`` compares with the figures that ``signoff-top-4`` wrote, and that
run, started before any slice run existed, counted the slices at no power
(4.2 mW against 786.2 mW); a top run with ``--record`` after the slice's run
would mend it and was not made. The top is not signed off.

``signoff/pending`` also keeps four items of the project's own checks. The block's
timing views in the hand-off give the scan outputs up to 20.8 ps (SS), 13.7
ps (TT) and 10.1 ps (FF) earlier than flat timing, over the 8 ps tolerance of
``make check-views``, because the top's scan output buffers stand away from
their pins at the spine; every other arc agrees. Three are of the placed top
(``make check-slack``): with ideal clocks, before the spine's
leaf tree exists, the placed top misses hold on the spine's registers
(-102.5 ps) and on the stream outputs (-76.8 ps) and setup on the stream
inputs (-56.9 ps). The routed top meets them on the slices' views and flat
timing meets them.

Weaknesses that stay, listed here and in the documents named:

* Five mutants of the top's bench survive: one needs 65,536 frame gaps to
  reach; four are argued equivalent in ``tb/README.rst``, not proved.
* The top places 4,330 hold cells, mostly on the transmit stream inputs,
  whose minimum budget of 0 ps counts from the spine's registers.
* The spine's leaf tree is hung on the delay stage nearest the slices' mean
  at SS and FF together; the stages stand 18 ps apart at SS, so it sits
  13 ps before the slices' mean at SS in ``top-route-17``. No window is
  stated (review finding 23).
* The block's Liberty cannot hold the reset inputs' bound, which ignores
  clock latency; the integration notes give the bound for the chip's
  constraints.
* The receive reset's reopening bound in the bench is stricter than the
  specification's 24 cycles (``tb/README.rst``).
* DRC is judged on the command's sampled windows (48 of 238 in the slice,
  292 of 1,456 in the block); the project's own scan of the whole slice and
  block GDS for the M4 spacing that ``signoff-top-3`` found reads none.


Not run
-------

* ``make model`` (the protocol models) was not run for this release; its
  last runs are those that the specification names.
* No gate-level simulation beyond the sign-off command's own.
* No silicon or chip-level run of any kind.

