Runs
====

Each row is a run of the flow at full size that decided something. Slack is
at SS with 5% OCV, scan flops and 20 ps setup uncertainty, with ideal clocks and
estimated wires unless the stage says otherwise. Hold, overflow and DRC
counts are given once a run has a clock tree and global or detailed routing;
before that they are not measured (n/m). Area is the standard cell area of the
slice after the stage, without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS core_clk (ps)
     - TNS core_clk (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``synth-1``
     - all
     - before f48e84d
     - synthesis
     - -87.7 (before repair)
     - -7,053
     - n/m
     - n/m
     - n/m
     - 7,036
   * - ``place-1``
     - slice
     - before f48e84d
     - placement, density 0.68
     - -27.0
     - -94.6
     - n/m
     - n/m
     - n/m
     - 8,587
   * - ``place-2``
     - slice
     - before f48e84d
     - placement, density 0.60
     - -16.4
     - -35.5
     - n/m
     - n/m
     - n/m
     - 8,587
   * - ``place-6``
     - slice
     - f48e84d
     - placement, six-slice RTL
     - +1.2
     - 0
     - n/m
     - n/m
     - n/m
     - 8,577
   * - ``place-7``
     - slice
     - b8d1d78
     - placement with receive and transmit regions
     - +15.2
     - 0
     - n/m
     - n/m
     - n/m
     - 8,577
   * - ``cts-1``
     - slice
     - b50c537
     - clock trees and repair (fails)
     - -32.9
     - -5,048
     - -52.7 (FF, 109 ends)
     - n/m
     - n/m
     - n/m
   * - ``route-1``
     - slice
     - 841ea77
     - detailed routing (fails)
     - -300.3 (global route)
     - n/m
     - 0 (global route)
     - 0
     - 2,318
     - n/m
   * - ``top-place-6``
     - top
     - f48e84d
     - placement with the scripted tree
     - +0.1 (scan out)
     - 0
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``top-place-7``
     - top
     - b8d1d78
     - placement on the ``place-7`` slice
     - -2.4 (scan out)
     - -2.4
     - n/m
     - n/m
     - n/m
     - n/m

Records
-------

* ``synth-1.rst``: the trial synthesis and the slice count.
* ``place.rst``: slice placement, density and the ring hop.
* ``top-place.rst``: the six-slice top, its tree and its interfaces.
* ``route-1.rst``: the first clock tree and routing of the slice, which failed.

The layout pictures ``c2c_slice_place.png`` and ``c2c_top_place.png`` are from
``place-7`` and ``top-place-7``.
