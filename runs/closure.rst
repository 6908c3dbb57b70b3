Closure runs
============

These runs took the block from the first full pass (``route-5``,
``top-route-4``, ``flat-3``) to the outlines of the die-area goals. Each
section gives the cause that a run showed and the change that the next run
carried. Timing is at SS for setup and FF for hold, on extracted wires unless
a line says otherwise.

Receive capture on the falling edge (route-6)
---------------------------------------------

``route-5`` placed 4,770 hold cells (395.6 um2), almost all on the 512 PHY
receive inputs: the PHY changes its data at the rising edge of the word clock
that it forwards, and the rising-edge input register sat behind a word clock
tree of about 130 ps at FF, so every input needed that much delay. The input
register now samples on the falling edge, in the middle of the word (RTL
commit ``522343c``), its flops are SDFL, and they lead the receive word
chain. ``route-6`` is that RTL on the first outline for the 21,700 um2 goal.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-5``
     - ``route-6``
   * - die
     - 162.32 x 135.54 um (22,001 um2)
     - 160.92 x 134.46 um (21,637 um2)
   * - hold cells
     - 4,770 (395.6 um2)
     - 1,744 (113.8 um2)
   * - standard cell area without taps and fill
     - 8,927.8 um2
     - 8,762.6 um2
   * - router violations, first pass / second pass
     - n/m / 0
     - 904 / 0
   * - core_clk setup / hold
     - +8.5 / +9.1 ps
     - +7.3 / +9.4 ps
   * - phy_rx_clk setup / hold
     - +59.7 / +11.1 ps
     - +19.8 / +10.2 ps

The receive word setup margin fell because the half cycle from the input
register to the lane marker register holds the idle byte count. The first
detailed route of ``route-6`` left 904 violations in a column of CRC-32 logic
(x 36 to 46 um, y 32 to 68 um), which the second pass cleared. Its second
pass first stopped on a net without wires, which ``route.tcl`` now skips.

Top with a spine sized by its content (top-route-5, flat-4)
-----------------------------------------------------------

The spine's 417.6 um2 of cells, grown by half and at 30% density over the
slice height, need 15.4 um, against the first plan's 100 um. ``top-route-5``
put that spine between the ``route-5`` slices: the die became
1,041.8 x 140.4 um (146,264 um2) and the top met setup and hold on the
slices' views (+2.3 ps, +1.0 ps). Flat timing of that block (``flat-4``)
missed setup by 12.9 ps at SS on ``rx0_data[244]``, behind three hold buffers
that the top had put on the stream output, and showed the spine's branch of
delay cells 27 ps after the slices' registers at SS and 24 ps before them at
FF: the H-tree's wire scales less between corners than cells do.

Views, pins and the spine branch (top-route-6, route-7, top-route-7, flat-5)
----------------------------------------------------------------------------

Three faults in how the slice is seen from the top came out next:

- The slice's timing views carried the slice's own 5% derates, which the top
  applied again: the fast view asked 8 to 9 ps more hold and setup on the
  stream inputs than the routed slice needs, the slow view 15 to 17 ps, and the
  PHY inputs up to 41 ps. The views are now written with the design-wide
  derates at 1 (``check-views`` compares every arc with flat timing).
- A view ends an output arc at the last cell and leaves out its wire to the
  pin. The placer had left output buffers up to 91 um from their pins
  (``rx_data[120]``), so the views' outputs were up to 90.9 ps early at SS,
  and the top counted that wire as its own. The output buffers and the hop
  cells now stand beside their pins and are held there.
- ``top-route-6`` left 147 shorts where the top's M5 wires entered the slice's
  84 nm pins: the router enters a pin at a crossing track and runs its wire
  39 nm past it, into the slice's blockage. The slice's pins are now 0.3 um
  deep.

``route-7`` carried the stream budgets with the top's clock variation
(415 ps in, 465 ps out) on a die of 160.33 x 133.92 um (21,471 um2). Its
detailed route detoured eleven transmit encoder paths and ended 42.7 ps
short; a timing repair stage on the routed slice (``5_eco``) closed it at
+12.5 ps setup and +10.3 ps hold with no router violation. ``top-route-7``
on it routed clean but its spine branch, hung on a delay stage chosen from
placement estimates, came 70 ps before the slices' registers at SS
(``flat-5``): the estimates put the taps 94 ps and the spine 157 ps later
than the extracted wires. The top then took the spine's early registers as
the reference of its stream inputs and added up to 140 ps of hold buffers on
them, which missed setup by 48.7 ps at SS in flat timing. The spine's leaf
tree is now hung after global routing, and the slice's mean register arrival
is measured as the tree stage measures it (the old measure read 193.9 ps
where flat timing showed about 250 ps).

Crowding, held cells and the spine's stage (route-8 to route-10, top-route-10 to top-route-12)
----------------------------------------------------------------------------------------------

``route-8`` held the output buffers and hop cells at their pins but left
1,514 router violations after both passes, in the same column of CRC-32 logic
(x 30 to 50 um, y 40 to 80 um). That logic's gates lost their module's name
in synthesis, so ``place.tcl`` now finds them as the fan-in of the CRC
check's registers (8,377 cells) and keeps two free sites beside each, and the
core keeps 1.8 points of growth in hand. ``route-9`` on the 160.81 x 134.46 um
die (21,622 um2) routed without a violation in its first pass. ``route-10``
moved the receive register files' clock buffers out of the channel rows,
whose supply vias stop at the macros' halo, into the strip above the row.

``top-route-10`` hung the spine's leaf tree on a BUFx4 stage chosen from the
global routes, 20 ps after the slices' registers at SS; flat timing
(``flat-6``) then missed setup by 1.2 ps on ``rx0_data[29]``. The chain is now
built from BUFx2 stages of about 12 ps. ``top-route-11`` landed within 8 ps
and passed flat timing (``flat-7``), but its denser M5 straps (from the grid
for the static drop) left too few of every second track for the PHY ports,
which stood up to 5.7 um from their slice pins (``make check-ports``). The
top's pins now take every free track. ``top-route-12`` is the present top.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-5`` / ``top-route-4`` / ``flat-3``
     - ``route-10`` / ``top-route-12`` / ``flat-8``
   * - slice die
     - 162.32 x 135.54 um (22,001 um2)
     - 160.81 x 134.46 um (21,622 um2)
   * - block die
     - 1,126.33 x 140.40 um (158,137 um2)
     - 1,032.80 x 139.32 um (143,890 um2)
   * - spine width
     - 100.0 um
     - 15.55 um
   * - slice core_clk setup / hold (extracted)
     - +8.5 / +9.1 ps
     - +2.9 / +9.3 ps
   * - slice phy_rx_clk setup / hold
     - +59.7 / +11.1 ps
     - +10.9 / +10.8 ps
   * - slice hold cells
     - 4,770
     - 2,168
   * - top core_clk setup / hold on the slices' views
     - -10.3 / +0.8 ps
     - +20.6 / +16.7 ps
   * - router violations, slice / top
     - 0 / 0
     - 0 / 0
   * - flat timing, func and shift, SS setup and FF hold
     - -8.8 ps (SS), -4.2 ps (FF)
     - every group met in both modes
   * - tap spread, block flop skew, insertion (flat, SS)
     - 14.3, 45.8, 430.8 ps
     - 6.9, 42.3, 405.1 ps
   * - spine registers against the slices' registers (flat, SS)
     - 27 ps late (``flat-4``)
     - 374 to 378 ps against 363 to 405 ps

The slice's hold cells in ``route-10`` are 2,168 against 4,770 in ``route-5``;
the falling-edge capture removed those of the PHY inputs, and the rest sit
on the neighbour hops, the scan paths and the register files' inputs. The top
carries 6,578 hold cells, most on the transmit stream inputs, because at FF
its spine registers, which give the top's ports their reference in its own
session, arrive about 16 ps before the slices' mean: the spine's stage is
chosen at SS, and its branch scales a little more between corners than the
slices' trees do.
