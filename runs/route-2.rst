Slice clock trees and routing closed
====================================

These runs took the slice from the failed ``route-1`` to a route with no
router violation and positive slack on extracted wires. Each was judged at
placement (the routability check) or at global route before the detailed
route was looked at.

Hold cells and hop budgets (``cts-2``)
--------------------------------------

The PHY inputs have a minimum input delay of 0 ps against the word clock at
the pin, so every lane input register needs about 130 ps of data delay at FF.
Buffers alone took 6,694 cells in ``cts-1``. With the kit's delay cells
(``HB1xp67`` to ``HB4xp67``) freed for hold repair only, the same repair took
3,634 cells. The neighbour hops had a hold budget of 60 ps on each side, and
the hold cells that it asked for cost the hop paths up to 143 ps of setup after
routing. Neighbouring slices differ only by the top tree's tap spread and
variation, so the budget is now 20 ps on each side (40 ps at FF) and the
receiving slice sees its inputs by 300 ps.

Floorplan (``route-2`` to ``route-5``)
--------------------------------------

The receive register files stood in a block of two rows, 69 um tall, against
the receive part's boundary. Macros block M2 to M4, and the router's check
named the cause::

    [WARNING GRT-1285] 2887 nets must cross the edge of the area from (0.0, 0.0)
    to (53.0, 135.5) um, but at these settings the router counts 2650 tracks
    across it, so the route can't finish.

Moving the block to the inner edge left the overflow in its channels, where
1,024 tie cells (one for each write mask pin) and the read and write data of
four macros crowded each channel. The receive macros now stand in one row of
four facing pairs across the north of the receive part, with 24 um above them
for the read side and the hops, each write mask is tied from one cell, and the
hop registers stand beside their output pins.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tracks over 115% (placement check)
     - router violations
     - core_clk setup / hold, extracted (ps)
   * - ``route-1``
     - two-row block at the boundary
     - 27,848 (global route overflowed)
     - 2,318
     - -300 at global route / n/m
   * - ``route-2``
     - one row, 12 um above it
     - 4,171
     - 2,470
     - +8.6 / +4.3
   * - ``route-3``
     - 24 um above the row, hop budgets of 20 ps, one free site right of every receive link cell
     - passes
     - 1,400
     - +14.0 / +3.5
   * - ``route-4``
     - a free site each side, macros on a 0.432 um grid
     - passes
     - 13, then 8 after a second pass over their nets
     - +27.0 / +6.7
   * - ``route-5``
     - unmirrored macros offset so that their pins fall between M5 tracks, M5 straps every 2.7 um
     - passes
     - 0
     - +8.5 / +9.1

The last eight violations of ``route-4`` lay at pins of the unmirrored
register files. Their pins sat on M5 tracks, the router dropped a via onto
them, and its M4 enclosure came within 24 nm of the macro's supply stripes.
The mirrored macros, whose pins fall between tracks, had none. Offsetting the
unmirrored ones by the phase that puts their pins where the mirrored ones have
theirs removed all of them.

Result
------

``route-5`` on extracted wires, at SS for setup and FF for hold::

    route: 0 violations after detailed route
    route: extracted core_clk   setup WNS     8.5 ps, TNS      0.0 ps,    0 failing; hold WNS     9.1 ps
    route: extracted phy_rx_clk setup WNS    59.7 ps, TNS      0.0 ps,    0 failing; hold WNS    11.1 ps
    route: extracted phy_tx_clk setup WNS   283.6 ps, TNS      0.0 ps,    0 failing; hold WNS    13.9 ps
    route: 0 wiring faults, 0 antenna violations

The routed slice is 61.1% utilized (8,928 um2 of cells and 4,120 um2 of
macros in a 160.16 x 133.38 um core), with 4,770 hold cells (4.4% of the cell
area) and 6.4% SLVT cells (``make check-targets``).

Not checked here: the static drop, which the sign-off run measures
(``signoff-1.rst``). The routing stage's own figures come from the router's
extraction; the sign-off figures come from its own.
