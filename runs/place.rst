Slice placement
===============

``place-1`` placed the slice at a global density of 0.68. The transmit part came
out 70.6% full, because receive logic spilled east across the boundary, and
``core_clk`` missed by 27.0 ps on 12 endpoints::

  place: repair_timing  core_clk   WNS   -27.0 ps, TNS    -94.6 ps,   12 failing,
         worst u_ring.cfg_ret_out_data[26]$_DFF_P_/QN to cfg_ret_out_data[26]

The density was lowered to 0.60 (``place-2``). The parts came out 58.6% and
60.6% full, and the miss fell to 16.4 ps on four endpoints, all on the ring's
return hop, whose register must reach across the 162 um slice in one cycle
from a slot-injection select driven by ``cfg_ret_in_valid``.

``place-6`` is the same flow on the six-slice RTL with the lock rule that
follows the header checks. It met every clock after placement:

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - failing
   * - ``core_clk``
     - +1.2
     - 0
     - 0
   * - ``phy_rx_clk``
     - +70.2
     - 0
     - 0
   * - ``phy_tx_clk``
     - +477.8
     - 0
     - 0

Utilization was 59.3%, cell growth from the scan netlist 7.1%, and SLVT 5.9% of
the cells. The three scan chains hold 5,247, 5,780 and 606 flops. The floorplan
check failed one item, the transmit part at 62.7% against its 62% bound, with
5.0% of the receive path's area placed in the transmit part. Moving the
boundary either way traded that failure for the other (62.5% used, or 6.6% of
the receive area spilled), so the next step was a placement region for each
path rather than another boundary.

``place-7`` builds a region for each part after the scan swap, with the macros
in their unit's group and free rows along the north and south edges for the
shared units and port buffers, and removes the regions after global placement
so that repair and clock buffers stay free. Receive 60.1% and transmit 57.9%
used, no spill either way, and ``core_clk`` WNS +15.2 ps, ``phy_rx_clk`` +62.1
ps, ``phy_tx_clk`` +484.0 ps. The floorplan check passes.

Not measured: clock trees, hold, routing, extraction. The slack figures use
ideal clocks.
