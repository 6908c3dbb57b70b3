Static drop of the top: the sign-off command against the own check
====================================================================

On ``top-route-20`` the sign-off command read 5.30% of drop on VDD at the
top (``signoff-top-5``) and the project's own check 0.562%. Both put their
worst VDD pin at ``u_slice0`` (83.4, 69.678) on M1, the centre of slice 0 as
placed. The drops differed 9.4 times for 2.47 times the power. This record
takes the difference apart, runs the command at the requirements' power and
replaces the own check's model of the slices by a flat analysis. All runs are
on the layout of ``top-route-20``, which the build of ``1fea295`` and every
later build give byte for byte.

Runs
----

============  ==================================================================
run           what was run
============  ==================================================================
``drop-1``    the command's ``ir`` check alone (``signoff run --only ir``) with
              ``power.macro_mw.c2c_slice = 52.80`` added to a copy of the top's
              configuration, the line that ``7304283`` then committed
``drop-2``    ``make ir-top`` of ``b464217``: the top with the slices as blocks
              at 52.80 mW, then both levels flat, in the router's drop analysis
``drop-3``    the script of ``drop-2``, top part only, run once in OpenROAD's
              drop analysis instead of the router's (2.79 mW of the top's own
              cells, whose names it did not take, left at no power)
``drop-4``    the flat run of ``drop-2`` with every register file at 6.34 mW,
              the command's Liberty power, instead of 1.5 mW
============  ==================================================================

The node tables were read with ``scripts/ir_nodes.py`` (worst pins, current
through each via layer within 5 um of the worst pin, and the M5 current at
the worst pin's height). The figures below are its output and the runs' logs.

Where a slice's current enters the top's grid
---------------------------------------------

Both analyses read the slice as its LEF abstract. Its supply pins are the M5
straps every 2.7 um, and the top joins them from M6 through via stacks. The
pin reported "on M1 at the slice's centre" is not a wire of the layout but
the solver's node for the instance's supply terminal, which is joined to the
pin shapes. The two solvers join it differently:

* OpenROAD's analysis, which the command runs, puts one node on every M5 pin
  strap at the height of the slice's centre (y = 69.678 um) and draws the
  strap's share of the slice's current there. The M5 segments that end at
  that height carry 15 times the mean current of the other M5 segments, and
  the current then runs along the 0.12 um strap to the nearest M5-M6 vias,
  up to 1.3 um away (the top's M6 crosses every 2.58 um).
* The router's analysis spreads the terminal's current over every node of
  the pin shapes. No M5 node lies at the centre's height, and the M5
  segments carry about a fifth of the mean current of OpenROAD's.

.. list-table:: VDD at slice 0, within 5 um of the worst pin
   :header-rows: 1

   * - figure
     - ``signoff-top-5``
     - ``drop-1``
     - ``drop-3``
     - ``drop-2``, top part
   * - solver
     - OpenROAD
     - OpenROAD
     - OpenROAD
     - router
   * - slice power (mW)
     - 130.32
     - 52.80
     - 52.80
     - 52.80
   * - worst pin (mV)
     - 37.12
     - 15.04
     - 13.47
     - 4.53
   * - M5-M6 vias, count and mA in all
     - 22, 7.250
     - 22, 2.938
     - 22, 2.785
     - 30, 0.200
   * - M8-M9 vias, count and mA in all
     - 28, 9.348
     - 28, 3.787
     - 28, 3.428
     - 26, 0.348
   * - M5 segments at y = 69.678, mean mA
     - 1.592
     - 0.645
     - 0.643
     - none
   * - other M5 segments within 100 um, mean mA
     - 0.107
     - 0.043
     - 0.038
     - 0.008

With the same script, resistances and power, OpenROAD's analysis reads 13.47
mV and the router's 4.53 mV, so the way the slice's current is joined to its
pins accounts for about three of the 9.4 times. The rest is power (2.47
times: 6.33 mW against 1.5 mW per register file) and resistance (1.15 times,
below).

Layer resistances
-----------------

The command sets each layer's resistance per square, and each via's per
cut, whatever ``set_layer_rc`` said: M1 to M7 are the platform's per-length
values at each layer's minimum width (M1 1.268, M5 0.463, M6 0.380, M7 0.401
ohm per square), the vias the platform's per-cut values (V5 11.8, V6 and V7
8.2, V8 6.3 ohm), and M8 and M9 take M7's 0.401, since the platform gives
them none. The own check had given M8 and M9 the extraction rules' per-length
values through ``set_layer_rc``, which the drop analysis does not read as a
per-square value. It now sets the same table as the command (printed in its
log), and its top part went from 3.93 to 4.53 mV.

The command at the specification's power
-----------------------------------------

The slice's Liberty views carry no power, so ``macro_mw.c2c_slice`` sets each
slice's power at the top rather than adding to one. ``drop-1`` put each slice
at 52.80 mW (its logic power in ``signoff-slice-5``, 28.80 mW, plus 16 x 1.5
mW):

======  ==================  =======================================
rail    drop                worst pin
======  ==================  =======================================
VDD     15.04 mV, 2.149%    ``u_slice0`` (83.400, 69.678)
VSS     12.65 mV, 1.808%    ``u_slice2`` (428.952, 69.678)
======  ==================  =======================================

The check passes against 2.5%, with 0.35 points to spare on VDD. The row
``c2c_top:ir`` was removed.

Both levels flat
----------------

``drop-2`` builds one layout of 867,334 cells from the top's DEF and the
routed slice's DEF (cells and supply wiring at each slice's place and
orientation) and draws every cell's current at its own rails: every slice
cell at the sign-off workload's power, every register file at 1.5 mW, the
top's cells as in the top part. It took 63 s and 2.4 GB.

======================  ==================  ==================  ==========================================
analysis (``drop-2``)   VDD                 VSS                 worst VDD pin
======================  ==================  ==================  ==========================================
flat, both levels       6.74 mV, 0.963%     6.43 mV, 0.919%     ``u_slice0/clkbuf_leaf_56_core_clk`` (17.256, 55.098)
top, slices as blocks   4.53 mV, 0.647%     4.16 mV, 0.594%     ``u_slice0`` (83.400, 69.678)
slice alone             2.37 mV, 0.339%     2.13 mV, 0.304%     ``clkbuf_3_0__f_phy_tx_clk`` (113.238, 28.890)
======================  ==================  ==================  ==========================================

The flat worst lies in slice 0 left of the first column of VDD bumps (x =
26.4 um), where the die's edge leaves each strap fed from one side. The 12
M5-M6 via stacks within 5 um of it carry 0.188 mA together, and the worst
top-level cell in the flat run reads 0.803%. The other five slices read 0.59
to 0.67%.

With every register file at the command's 6.34 mW (``drop-4``), the flat
analysis reads 3.215% on VDD, over the 3%, and 2.352% on VSS, at transmit
register file 7 of slice 0 (7.764, 37.968). The drop therefore depends
strongly on the register files' power, and the block meets the requirements
only under their 1.5 mW.

Grid
----

At the specification's power the command's figure keeps 0.35 points of its
2.5%, the own top part 1.85 points and the flat analysis 2.04 points of 3%,
so the top's grid was left as it is.

Not run
-------

The command's ``ir`` was not run at 1.5 mW per register file inside the
slice's own run: the slice's run keeps its Liberty's power and meets 0.5%
there (0.368% in ``signoff-slice-5``). ``drop-3`` ran once and is not part of
any make target.
