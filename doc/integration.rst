Integration notes
=================

This page tells you how to place Lynton-C2C in the chip and what it expects
around it. Ports and registers are in the Lynton-C2C interface document, and
the frame format, clocks and resets in the Lynton-C2C specification.

Outline and pins
----------------

The block is a strip of 1,126.3 x 140.40 um (run ``top-route-3``) with six
slices in one row. PHY ports leave on the south edge, each slice's ports in
front of its own PHY. Stream ports leave on the north edge above their slice,
in slice order. ``core_clk``, ``core_rst_n``, ``sync_pulse`` and the scan ports
enter at the middle of the north edge, at the spine. Signals use M1 to M7, the
core clock tree M6 and M7, and the supply grid M8 and M9, which you feed from
bumps on the M9 straps.

Clocks and resets
-----------------

Drive ``core_clk`` at 1.475 GHz. Each PHY forwards its receive word clock with
its data, and the receive PHY ports are timed against that clock at the pin.
The six transmit word clocks and six receive word clocks are asynchronous to
the core clock and to each other. Every reset is asynchronous, active low, and
must stay low for at least four cycles of its own clock with the clock running.
After ``core_rst_n`` rises, send a sync pulse before any scheduled traffic.

Budgets
-------

Inputs on the stream may arrive 340 ps after the core clock edge and outputs
are valid 340 ps before the next one, both counted from the mean clock arrival
at the block's registers. PHY ports have 420 ps at the pin, and ``sync_pulse``
370 ps. Each port is driven by a cell no stronger than BUFx4 and loads 5 fF.

Schedule
--------

Program ``SYNC_LOAD`` and ``TX_OFFSET``/``RX_OFFSET`` on every slice, then pulse
``sync_pulse``. Keep ``TX_OFFSET - RX_OFFSET`` between 96 and 231 cycles, and
start vectors on one transmit stream at least ten cycles apart and no more than
one every eleven cycles on average.

Test
----

In shift mode hold ``scan_en`` at 1 and clock every clock at up to 100 MHz.
Chain ``3k``, ``3k+1`` and ``3k+2`` belong to slice ``k`` (core, receive word and
transmit word clocks); chain 18 is the spine's.

Hand-off views
--------------

The routed slice's GDS, abstract LEF, netlist and SPEF are
``build/c2c_slice/6_final.gds``, ``c2c_slice.lef``, ``6_final.v`` and
``6_final.spef``, with one timing view for each corner
(``c2c_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``) written in a session
of its own from constraints without a driving cell. The block's merged GDS,
abstract, netlist and SPEF are ``build/c2c_top/7_final.gds``, ``c2c_top.lef``,
``7_final.v`` and ``7_final.spef``. The constraints of each level and mode are
in ``constraints/``.
