First clock tree and routing of the slice
=========================================

``cts-1`` and ``route-1`` ran the new clock tree and routing scripts on the
placed slice of 12:05 (``place-7``'s predecessor, at +1.2 ps). Both failed.

Clock trees, SS and FF insertion and spread:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - FF (ps)
   * - ``core_clk``
     - 215 to 248
     - 127 to 151
   * - ``phy_rx_clk``
     - 209 to 237
     - 123 to 143
   * - ``phy_tx_clk``
     - 131 to 154
     - 75 to 98

After the tree and the constraints read again, ``core_clk`` missed setup by
39.7 ps and hold by 137 ps on 556 ends, and ``phy_rx_clk`` hold by 144.5 ps on
571 ends. Repair left ``core_clk`` at -32.9 ps setup and -52.7 ps hold, and added
6,694 hold buffers. Most hold misses come from the constraints: the receive PHY
inputs have a minimum input delay of 0 ps from the clock at the pin while the
tree adds 130 ps at FF, and the neighbour hops have -60 ps. The register-file
clocks landed 7 to 34 ps ahead of their interface registers instead of the
planned 30 to 40, and the eight transmit read clocks 11 to 25 ps behind.

Global routing needed 39 congestion rounds to reach no overflow. Timing on the
global routes fell to -433.9 ps on ``core_clk`` and -148.7 ps on ``phy_rx_clk``,
and -300.3 ps after repair. Detailed routing ended after six rounds with 2,318
violations (1,293 LEF rule, 600 shorts, 183 cut spacing, 122 metal spacing),
and the router reported that the count fell too slowly for the room it had.

Diagnosis: the hold buffers took the slice past the placement's utilization,
and the ring hops across the slice lose most on real wires. Next: set the
minimum input delays from the PHY's forwarded clock and the neighbours' real
skew instead of the worst case, give the lane input registers an early clock
branch, and judge the next run at global route before detailed routing.
