Second whole sign-off runs
==========================

Each level was run through the whole sign-off command with ``--record``, the
slice first, on the present layouts: ``route-10`` for the slice and
``top-route-12`` for the top, built at commit ``70861a2``; later commits
changed only documents, checks and the open items.

Slice (``signoff-slice-3``)
---------------------------

Every check but the static drop passes::

    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 0.56271 % (at most 0.5), 3.94 mV at macro_clock_buffer_1612985 (113.076, 77.49)
    PASS  clocks       22 of 22 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN c2c_slice (not signed off): 27 passed; open: ir

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-slice-2``
     - ``signoff-slice-3``
   * - die area
     - 22,001 um2
     - 21,623 um2 (goal 21,700 um2)
   * - setup slack (SS)
     - +40.0 ps
     - +19.4 ps
   * - hold slack (FF)
     - +3.6 ps
     - +7.8 ps
   * - static drop, VDD / VSS
     - 0.73% / 0.62%
     - 0.56% / under 0.5%
   * - power, of which register files
     - 154.4 mW, 125.5 mW
     - 130.8 mW, 101.5 mW
   * - line and branch coverage, mutants
     - 100%, 100%, pass
     - 100%, 100%, 100% and 100%

The drop moved from the receive register files' clock buffers, which now stand
above their row, to a transmit register file's clock buffer in a channel row
of the upper transmit pair, which gets no supply vias inside the macros' halo.
The power report counts each register file at 6.33 to 6.35 mW: its Liberty
gives 1.345 pJ on each edge of ``wclk`` and ``rclk`` (``fakeregfile_128x64.lib``
and ``fakeregfile_64x64.lib``, 6.20 mW at 1.475 GHz and 830 MHz) and 0.129 mW
of leakage, against the requirements' 1.5 mW. The project's own drop check
with each register file at 1.5 mW (``make ir-slice``) gives 0.566% on VDD at
the same place and 0.390% on VSS, so the slice's drop does not come from the
macros' power, and the item stays open as a design item.

Top (``signoff-top-3``)
-----------------------

The top passes 26 checks and fails its DRC::

    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 5.321 % (at most 2.5), 37.2 mV at u_slice0 (83.4, 69.678) [open: tool: ...]
            fail drop/VSS: 4.4749 % (at most 2.5), 31.3 mV at u_slice2 (428.952, 69.678) [open: tool: ...]
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 34 of 'Min. horizontal spacing between M4 : 40nm' at (293.89, 96.15) in c2c_top, ...
            note: the deck ran on 292 of the die's 1456 windows; --seed draws others
    OPEN  levels       0 of 1 items passed
    SIGNOFF FAIL c2c_top (not signed off): 26 passed; failed: drc; open: ir, levels

Setup slack is +25.7 ps at SS and hold +16.7 ps at FF on the slices' views,
the die is 143,890 um2 (goal 152,000 um2), and the mutants are caught at 93.3%
(general) and 85% (control), with 100% line and branch coverage. The drop is
the command's own, with each slice at its own run's 130.8 mW; with each
register file at 1.5 mW the own check (``make ir-top``) gives 0.567% and
0.515%. The DRC markers lie inside slice 1, beside a receive register file's
M4 pins; they were not analysed in this run and stay open. The whole
sign-off of the top took 75 minutes, 70 of them in DRC.
