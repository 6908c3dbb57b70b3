First whole sign-off runs
=========================

Each level was run through the whole sign-off command, the slice first, on
the routed database, its GDS and the RTL at the freeze commit.

Slice (``signoff-slice-1`` and ``signoff-slice-2``)
---------------------------------------------------

The first run, on ``route-4``, failed routing and LVS on its eight router
violations, and also the static drop (1.1%), port budgets of the scan ports,
six slews over the cells' limit and the run record. ``route-5`` and the
changes in ``route-2.rst`` answered all of them but the drop::

    PASS  slack        42 of 42 items passed
    PASS  clocks       22 of 22 items passed
    PASS  routing      7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.73186 % (at most 0.5), 5.12 mV at macro_clock_buffer_411590 (37.476, 109.35)
            fail drop/VSS: 0.61814 % (at most 0.5), 4.33 mV at macro_clock_buffer_611592 (40.986, 109.62)
    SIGNOFF FAIL c2c_slice (not signed off): 27 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-slice-1``
     - ``signoff-slice-2``
   * - setup slack (SS)
     - +38.3 ps
     - +40.0 ps
   * - hold slack (FF)
     - +6.8 ps
     - +3.6 ps
   * - router violations
     - 8
     - 0
   * - static drop, VDD
     - 1.10%
     - 0.73%
   * - power (bench workload)
     - 154.8 mW
     - 154.4 mW
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%

The drop peaks among the register files' clock buffers at the north end of
the receive macro row, where the macros' current and the clock buffers meet.
Halving the strap pitch took it from 1.1% to 0.73%; it stays open. The second
run was made with ``--record`` and wrote ``signoff.csv``.

Top (``signoff-top-1`` and ``signoff-top-2``)
---------------------------------------------

``signoff-top-1`` ran the whole command on ``top-route-3`` in 37.5 minutes, of
which the DRC deck took most. Bench, gate-level runs, coverage, mutants (27 of
30 and 17 of 20), equivalence, routing, LVS, clocks, electrical and port
budgets passed. It failed on:

* setup on the transmit stream inputs, -4.8 ps on 64 ends on the slices' views;
* crossings: the scan inputs, which functional mode now excepts from setup,
  counted as asynchronous inputs with no entry (now listed as static in
  functional mode);
* the static drop, 10.5% with two rows of bumps;
* DRC rule M6.W.2 (M6 at most 640 nm wide) 3,808 times, at the M6 pads of the
  via stacks under the 0.8 um M8 straps;
* levels, because the slice's own run fails on its drop.

``signoff-top-2`` ran the slack, crossings, drop and DRC checks on
``top-route-4``, with 0.6 um M8 straps and four rows of bumps::

    FAIL  slack        39 of 42 items passed
            fail setup/func/SS: -0.006349 ns (at least 0), tx0_data[6] to u_slice0/tx_data[6]; 3 of 6854 endpoints miss
            fail hold/func/FF: -0.004475 ns (at least 0), tx0_data[49] to u_slice0/tx_data[49]; 10 of 6855 endpoints miss
    PASS  crossings    6 of 6 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.4023 % (at most 2.5), 51.8 mV at u_slice0 (83.538, 70.218)
    PASS  drc          3 of 3 items passed, 2108 s

The drop falls from 10.5% to 7.4% with the extra rows; the slices draw about
154 mW each (125 mW of it in the register files' views), and the worst point
lies midway between bump rows over slice 0. A denser bump array or wider M9
straps are the next steps. Not run on ``top-route-4``: the other checks of the
whole command, which ``signoff-top-1`` passed on ``top-route-3``.
