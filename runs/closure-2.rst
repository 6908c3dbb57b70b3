Closure runs, second part
=========================

These runs closed what ``signoff-slice-3`` and ``signoff-top-3`` left open:
the slice's static drop, the 34 M4 spacing markers that the top's sampled
DRC found inside slice 1, the scan outputs' view arcs and the hand-off's
block views. Timing is at SS for setup and FF for hold, on extracted wires;
the flow's own figures use the constraints' 5% derates. Runs ``route-12``,
``route-13``, ``top-route-14`` to ``top-route-16`` and ``flat-10`` were made
in scratch build folders on the working tree and decided the changes that
the release run then rebuilt from a clean checkout.

M4 spacing at a register file's pin edge (route-11)
---------------------------------------------------

The 34 markers of ``signoff-top-3`` (M4.S.2, 40 nm end-to-end spacing on M4)
lie at x 42.056 to 42.083 um of the slice's own frame in every slice, at the
west pin edge of receive register file 3. Each is an M4-M5 supply via of the
macro grid: an M5 strap crosses that pin edge, and its via onto the macro's
M4 supply pin, which starts 48 nm inside the edge, stands 27 nm from the end
of a signal pin's access wire on the same track. The slice's own run had not
sampled that window. A scan of the whole slice GDS for M4 pairs under 40 nm
in x found 12 such pairs, all there. ``flow/slice/pdn.tcl`` now takes out
every M4-M5 supply via within 45 nm of a register file's signal pins (44
vias, all in that macro); the strap keeps its vias on the rails and the macro
those of its other straps. The same scan of ``route-11`` and of the block
built on it found no pair.

Static drop of the slice (route-11 to route-13)
-----------------------------------------------

In ``signoff-slice-3`` the worst drop, 0.563% on VDD, sat at the clock buffers
of the upper transmit register files, in the channel between a facing pair.
The channel rows there end up to 2.2 um past their last supply via: a row
gets M2-M5 vias only where an M5 strap crosses it, and the straps inside the
macros' halo get none. ``route-11`` put those buffers in the open strip
above the macros' halo, as the receive row's; ``signoff-slice-4`` then gave
0.539% on VDD at the lower transmit row's buffers, (113.08, 47.79) um, and
0.42% on VSS at a core clock leaf buffer at a channel row's end beside
receive register file 5 (the own check at 1.5 mW a register file: 0.537%
and 0.549%). ``route-13`` puts the lower row's buffers in the strip below
the macros, and trades each clock buffer that stands more than 0.8 um from a
via of either rail onto a via pair of its row, with a cell of its row that is
at least as wide (53 of 203 such buffers found a partner). The own check on
``route-13`` with ``signoff-slice-4``'s instance powers (the few new
instances estimated) read 0.266% on VDD and 0.331% on VSS.

Scan outputs (route-11 to route-13, top-route-13 to top-route-16)
-----------------------------------------------------------------

``route-11`` holds the scan output buffers beside their pins, as the other
output buffers, so that the views keep the wire before them; ``make
check-views`` then found every arc of the slow and fast views within 8 ps of
flat timing. The far slices' core chains then showed their true length at
the top: each chain ended in the slice's east strip, about 75 um from its
scan output pin, and the top's wire from slice 0 or 5 to the spine adds
about 190 ps. ``top-route-14`` missed setup by 24.5 ps on ``scan_out[15]``
in functional mode, and by 15.2 ps on the spine's 32-bit counter, where the
routed repair had stopped for area (its log: "further steps gained less than
they cost"). With the repairs of both levels weighing period over area
(``set_opt_config -area_per_period 10``), ``top-route-15`` met the counter
and missed ``scan_out[15]`` by 17.4 ps. ``route-13`` starts and ends each
chain in the strip under its scan pins: it runs west from there, jumps to
the east end and comes back, so the last flop stands near the pin; the jump
is a shift path only. ``top-route-16`` met setup.

Spine stage at two corners (top-route-13 to top-route-16)
---------------------------------------------------------

Each slice view's session now writes the slices' mean core clock arrival at
its corner, and the top hangs the spine's leaf tree on the delay stage whose
larger offset from the slices' mean, of SS and FF, is the smaller. The
stages are about 18 ps apart at SS and 10 ps at FF. In ``top-route-16`` the
stage sits +9.0 ps from the slices at SS and +8.0 ps at FF; the next stage
down would be 9.4 ps early at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-11``
     - ``route-13``
   * - removed M4-M5 vias at pin edges
     - 44
     - 44
   * - slice core_clk setup / hold (flow, after the routed repair)
     - +5.0 / +5.8 ps
     - +0.9 / +10.1 ps
   * - slice phy_rx_clk setup / hold
     - +35.6 / +11.2 ps
     - +11.7 / +10.5 ps
   * - M4 pairs under 40 nm in x in the slice GDS
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-13`` (on ``route-11``)
     - ``top-route-16`` (on ``route-13``)
   * - top core_clk setup / hold on the slices' views
     - +20.0 / +17.4 ps
     - +1.4 / +15.2 ps
   * - spine against the slices' mean, SS / FF
     - -0.5 ps at SS (stage chosen at SS)
     - +9.0 / +8.0 ps
   * - top hold cells in the routed block
     - 5,995
     - 5,404
   * - flat timing, func SS setup / FF hold
     - +16.3 / +10.1 ps (``flat-9``)
     - +10.8 / +10.1 ps (``flat-10``)

Both flat runs pass setup at SS and hold at FF in the functional and shift
modes. ``top-route-16``'s worst setup path is ``rx1_data[182]``, a stream
output at the north edge.

Block views in the hand-off
---------------------------

``make handoff``'s last check compared the block's Liberty with flat timing
and found 18,559 arcs off. Two causes: the block views kept the top's 5%
derates (16 ps more on the PHY inputs at SS), and the top bounds its reset
inputs by one period without clock latency, which a Liberty arc cannot hold,
so flat timing gave that bound where the view holds the synchronizers'
recovery checks. The views are now written with the derates at 1, the
register files keeping their 10%, and the flat run of the check takes the
reset inputs' bounds out. On the ``route-11`` slice with the ``top-route-12``
block, the slow view then agreed with flat timing to 0.01 ps on every input
and within 2 ps on every output but the scan outputs of that older slice.
