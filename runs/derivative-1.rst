Slice for both blocks
=====================

The slice was hardened again after the position strap ``slice_position[1:0]``
and the fourth counter tap went into its RTL (commit ``bc8f07b``), so that
one layout serves the six-slice and the eight-slice block. The floorplan,
flow and limits are those of ``route-14``; the stream budgets were derived
again on the eight-slice tree (``tx_*`` 0 to 420 ps, ``rx_*`` 0 to 470 ps,
Design review, finding D15). Timing is the flow's, at SS for setup and FF
for hold on extracted wires, after the routed repair.

Crowded CRC column (route-15)
-----------------------------

``route-15`` left 676 router violations after detailed routing and 117 after
the routed repair, with one wiring fault, and missed setup on two stream
outputs by 3.2 ps. The routability map of its placement showed the cause: one
cell of 4.6 um at x = 36 um, y = 60 um held 538 crowding violations on 87 nets
(``route-14``: at most 184 anywhere). The cells there were 142 full adders and
206 XOR and XNOR gates that feed the CRC check's registers, padded by two
sites like the rest of the check. The netlist of the new RTL had packed them
into one corner of the column. ``flow/slice/place.tcl`` now pads the check's
cells by three sites.

Outline held (route-16 and route-17)
------------------------------------

``route-16`` routed with no violation, but its die came out at 160.758 x
134.190 um instead of the released 160.812 x 134.460 um, because the
floorplan sizes the core from the netlist's cell area. Both blocks and the
chip's strip are drawn for the released outline, so the floorplan now holds
the core at 158.652 x 132.300 um and reports the derived core beside it
(158.60 x 132.03 um, which fits). ``route-17`` is the released outline with
the three-site padding.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - router violations
     - setup core_clk (ps)
     - hold (ps)
   * - ``route-15``
     - 160.758 x 134.190
     - 676, 117 after repair, 1 wiring fault
     - -3.2
     - +10.0
   * - ``route-16``
     - 160.758 x 134.190
     - 0
     - +0.2
     - +10.1
   * - ``route-17``
     - 160.812 x 134.460
     - 0
     - +0.6
     - +10.2

Sign-off (signoff-slice-7)
--------------------------

``signoff-slice-7`` is the whole sign-off of ``route-17`` with ``--record``,
run from a clean worktree of commit ``a26e9ea``:

.. code-block:: text

   figures: bench_cycles_per_vector=11 synth_cells=43908 die_area_um2=21623
     core_area_um2=20990 cell_area_um2=8783.4 power_mw=130.68
     setup_slack_ns=0.012092 hold_slack_ns=0.009907
   SIGNOFF PASS c2c_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

The static drop is 0.372% against the slice's 0.5% share, utilization 62.0%.
The logic power is 130.68 mW less 101.52 mW in the 16 register files, 29.16
mW, so each slice counts at 53.16 mW at the top of both blocks. The bench in
that run is the six-slice bench of that commit, so the position-3 tap of the
compare register was not reached there; the eight-slice block's bench
reaches it.

Both blocks on the new slice (top-route-22, top8-route-1 to top8-route-5)
-------------------------------------------------------------------------

The top flow now builds both blocks from the same scripts. The eight-slice
H-tree is a full binary tree, so every root-to-tap path has the same wire by
construction (609.6 to 612.6 um planned, 611.1 um derived). The open
question was the spine's branch, which must copy a tap's wire so that the
spine's registers track the slices' between SS and FF. Four places for its
first buffer were tried:

.. list-table::
   :header-rows: 1

   * - run
     - first buffer of the spine's branch
     - spine against the slices, SS / FF (ps)
     - routed tap spread (ps)
     - hold buffers
   * - ``top8-route-1``
     - root net, inner channel
     - +0.8 / -10.0
     - n/m
     - 7,561
   * - ``top8-route-3``
     - east middle net, beside the inner buffer
     - +4.2 / +6.5
     - 13.5
     - 3,194
   * - ``top8-route-4``
     - east middle net, beside the middle buffer
     - +18.6 / +23.9
     - 3.0
     - 6,351, hold repair at its buffer limit
   * - ``top8-route-5``
     - root net, middle channel
     - -4.0 / +9.4
     - 5.3
     - 5,328

``top8-route-5`` keeps the tap spread well inside its 20 ps and was kept.
About 4,500 of its hold buffers stand on the receive stream outputs, because
the spine's registers arrive about 8 ps after the slices' at FF and the
chain's stages are about 18 ps apart, so no stage brings both corners
closer. ``top8-route-3`` had fewer hold buffers but a spread of 13.5 ps.
The hold buffers take 2.31% of the eight-slice block's cell area against the
7% target.

.. list-table::
   :header-rows: 1

   * - figure
     - ``c2c_top`` (``top-route-22``)
     - ``c2c_top8`` (``top8-route-5``)
   * - die (um)
     - 1,032.75 x 139.32
     - 1,378.19 x 139.32
   * - placed WNS, ideal clocks (ps)
     - -68.8
     - -68.8
   * - after global route and repair, setup / hold (ps)
     - +33.9 / +12.7
     - +1.9 / +11.2
   * - extracted, setup / hold at FF (ps)
     - +33.0 / +10.9
     - +13.9 / +13.1
   * - router violations, overflow
     - 0, none
     - 0, none
   * - hold buffers
     - 1,349
     - 5,328

Both blocks were rebuilt from commit ``1112415`` with every stage redone, and
gave the same setup and hold figures again (the hold buffer counts are from
the runs as first made). The routed pictures are
``c2c_top_route.png`` and ``c2c_top8_route.png`` with their spines.

Sign-off of the eight-slice block (signoff-top8-1)
--------------------------------------------------

``signoff-top8-1`` is the whole sign-off of ``top8-route-5`` with
``--record``, run from a clean worktree of commit ``e212b82``, after
``signoff-slice-7`` on the same slice GDS:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 6287 s
           note: the deck ran on 387 of the die's 1932 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_cycles_per_vector=11 synth_cells=2603 die_area_um2=1.9201e+05
     power_mw=429.54 setup_slack_ns=0.02776 hold_slack_ns=0.005803
   SIGNOFF PASS c2c_top8: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

The static drop reads 2.16% on VDD and 1.83% on VSS against the top's 2.5%,
with each slice at 53.16 mW. Mutants 27 of 30 and 18 of 20, coverage 100% of
lines and branches. The DRC took 105 minutes of the run, beside a CI run.

Sign-off of the six-slice block on the new slice (signoff-top-7)
----------------------------------------------------------------

``signoff-top-7`` is the whole sign-off of ``top-route-22`` with
``--record``, run from a clean worktree of commit ``49d0ffa``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3271 s
           note: the deck ran on 292 of the die's 1456 windows; --seed draws others
   figures: bench_cycles_per_vector=11 synth_cells=2575 die_area_um2=1.4388e+05
     power_mw=322.89 setup_slack_ns=0.048308 hold_slack_ns=0.0052
   SIGNOFF PASS c2c_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

Against release 1.1 (``signoff-top-6``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-top-6``
     - ``signoff-top-7``
   * - setup at SS (ps)
     - +26.9
     - +48.3
   * - hold at FF (ps)
     - +12.7
     - +5.2
   * - static drop VDD / VSS
     - 2.149% / 1.808%
     - 2.16% / 1.82%
   * - power (mW)
     - 320.71
     - 322.89
   * - mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The bench's ``positions`` run is new in both blocks, and ``registers`` adds
accesses from all slices at once, the last slice and the numbers beyond the
count. What the six-slice bench expects at the ports for the cases of
release 1.1 is unchanged.
