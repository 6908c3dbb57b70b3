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
   * - ``cts-2``
     - slice
     - ffa1fe4
     - clock trees and repair, delay cells for hold
     - +1.9
     - 0
     - +10.0 (FF)
     - n/m
     - n/m
     - n/m
   * - ``route-2``
     - slice
     - bc6ef45
     - one-row receive macros, detailed routing (fails)
     - +8.6 (extracted)
     - 0
     - +4.3
     - 0
     - 2,470
     - n/m
   * - ``route-3``
     - slice
     - 81896f9
     - 24 um read strip, hop budgets of 20 ps (fails)
     - +14.0 (extracted)
     - 0
     - +3.5
     - 0
     - 1,400
     - n/m
   * - ``route-4``
     - slice
     - 793b723
     - macros on a common grid, second pass (fails)
     - +27.0 (extracted)
     - 0
     - +6.7
     - 0
     - 8
     - n/m
   * - ``route-5``
     - slice
     - ffa1fe4
     - detailed routing, fill, GDS, views
     - +8.5 (extracted)
     - 0
     - +9.1
     - 0
     - 0
     - 8,928
   * - ``top-route-3``
     - top
     - 6a1a6d4
     - spine tree, routing at two corners, GDS
     - -1.8 (slice views)
     - -23.7
     - -0.6 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-2``
     - block
     - 6a1a6d4
     - flat timing, both levels, extracted
     - -12.7 (stream out)
     - n/m
     - -3.5 (FF, scan out)
     - n/m
     - n/m
     - n/m
   * - ``signoff-slice-2``
     - slice
     - ffa1fe4
     - whole sign-off (fails on static drop)
     - +40.0
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 8,928
   * - ``top-route-4``
     - top
     - 36e672e
     - 0.6 um M8 straps, four bump rows
     - -10.3 (slice views)
     - -41.0
     - +0.8 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-3``
     - block
     - 36e672e
     - flat timing on top-route-4
     - -8.8 (stream in)
     - n/m
     - -4.2 (FF, scan out)
     - n/m
     - n/m
     - n/m
   * - ``signoff-top-1``
     - top
     - 863985c
     - whole sign-off (fails)
     - -4.8
     - -88.5
     - +1.5 (FF)
     - 0
     - 0
     - n/m
   * - ``signoff-top-2``
     - top
     - 36e672e
     - slack, crossings, drop, DRC
     - -6.3
     - -11.7
     - -4.5 (FF)
     - 0
     - 0
     - n/m
   * - ``route-6``
     - slice
     - 5d51000
     - route, falling-edge capture, 21,637 um2
     - +7.3
     - 0
     - +9.4
     - 0
     - 0
     - 8,763
   * - ``top-route-5``
     - top
     - 30496a7
     - route, 15.4 um spine on route-5
     - +2.3
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-4``
     - block
     - 30496a7
     - flat timing on top-route-5
     - -12.9
     - n/m
     - +2.8 (FF)
     - n/m
     - n/m
     - n/m
   * - ``top-route-6``
     - top
     - 11be7b8
     - route on route-6, spine branch over a tap's wire
     - -9.9
     - -53.3
     - +18.4 (FF)
     - 0
     - 147
     - n/m
   * - ``route-7``
     - slice
     - 2c712f1
     - route and repair, 21,471 um2, stream budgets 415/465
     - +12.5
     - 0
     - +10.3
     - 0
     - 0
     - n/m
   * - ``top-route-7``
     - top
     - 2c712f1
     - route on route-7
     - -25.3
     - -168.6
     - +13.9 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-5``
     - block
     - 2c712f1
     - flat timing on top-route-7
     - -48.7
     - n/m
     - +19.4 (FF)
     - n/m
     - n/m
     - n/m
   * - ``route-8``
     - slice
     - 5fc405d
     - route, cells held at pins
     - -11.3
     - -15.6
     - +9.7
     - 0
     - 1,514
     - n/m
   * - ``route-9``
     - slice
     - 304fd77
     - route and repair, CRC padding, 21,622 um2
     - +5.3
     - 0
     - +7.5
     - 0
     - 0
     - n/m
   * - ``route-10``
     - slice
     - 16f343e
     - route and repair, clock buffers above the receive row
     - +2.9
     - 0
     - +9.3
     - 0
     - 0
     - 8,763
   * - ``top-route-10``
     - top
     - 16f343e
     - route on route-10, leaf stage after global route
     - +20.7
     - 0
     - +17.6 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-6``
     - block
     - 16f343e
     - flat timing on top-route-10
     - -1.2
     - n/m
     - +10.5 (FF)
     - n/m
     - n/m
     - n/m
   * - ``top-route-11``
     - top
     - b170ba6
     - route, BUFx2 spine stages, denser top grid
     - +12.1
     - 0
     - +18.7 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-7``
     - block
     - b170ba6
     - flat timing on top-route-11
     - pass
     - n/m
     - pass (FF)
     - n/m
     - n/m
     - n/m
   * - ``top-route-12``
     - top
     - 70861a2
     - route, pins on every free track
     - +20.6
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-8``
     - block
     - 70861a2
     - flat timing on top-route-12
     - +20.6
     - n/m
     - +10.5 (FF)
     - n/m
     - n/m
     - n/m
   * - ``signoff-slice-3``
     - slice
     - 70861a2
     - whole sign-off (open: drop)
     - +19.4
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 8,763
   * - ``signoff-top-3``
     - top
     - 70861a2
     - whole sign-off (fails DRC)
     - +25.7
     - 0
     - +16.7 (FF)
     - 0
     - 34
     - n/m
   * - ``route-11``
     - slice
     - 48b37fe
     - route and repair, no vias at pin edges, upper transmit clock buffers above
     - +5.0
     - 0
     - +5.8
     - 0
     - 0
     - n/m
   * - ``top-route-13``
     - top
     - 48b37fe
     - route on route-11
     - +20.0
     - 0
     - +17.4 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-9``
     - block
     - 48b37fe
     - flat timing on top-route-13
     - +16.3
     - n/m
     - +10.1 (FF)
     - n/m
     - n/m
     - n/m
   * - ``signoff-slice-4``
     - slice
     - 48b37fe
     - whole sign-off (open: drop 0.539%)
     - +18.7
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 8,773
   * - ``route-12``
     - slice
     - after 47d0ba7, not committed
     - lower transmit clock buffers below the row
     - -2.6
     - -2.6
     - +10.2
     - 0
     - 0
     - n/m
   * - ``top-route-14``
     - top
     - after 47d0ba7, not committed
     - route on route-12
     - -24.5
     - -114.1
     - +9.4 (FF)
     - 0
     - 0
     - n/m
   * - ``top-route-15``
     - top
     - after 47d0ba7, not committed
     - repairs weigh period over area
     - -17.4
     - -24.0
     - +12.2 (FF)
     - 0
     - 0
     - n/m
   * - ``route-13``
     - slice
     - ebd4b1a
     - clock buffers traded onto via pairs, chains end at their pins
     - +0.9
     - 0
     - +10.1
     - 0
     - 0
     - n/m
   * - ``top-route-16``
     - top
     - ebd4b1a
     - route on route-13, spine stage at SS and FF
     - +1.4
     - 0
     - +15.2 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-10``
     - block
     - ebd4b1a
     - flat timing on top-route-16
     - +10.8
     - n/m
     - +10.1 (FF)
     - n/m
     - n/m
     - n/m
   * - ``route-14``
     - slice
     - 4651a25
     - release build: scan input buffers held at their pins
     - +1.2
     - 0
     - +9.9
     - 0
     - 0
     - 8,771
   * - ``top-route-17``
     - top
     - 4651a25
     - release build, route on route-14
     - +21.5
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-11``
     - block
     - 4651a25
     - flat timing on top-route-17
     - +11.8
     - n/m
     - +10.2 (FF)
     - n/m
     - n/m
     - n/m
   * - ``signoff-slice-5``
     - slice
     - 4651a25
     - whole sign-off, --record: PASS
     - +21.5
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 8,771
   * - ``release-slice-1``
     - slice
     - 4651a25
     - whole sign-off, --release: PASS
     - +21.5
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 8,771
   * - ``signoff-top-4``
     - top
     - 4651a25
     - whole sign-off, --record: fails levels only
     - +26.9
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - n/m
   * - ``release-top-1``
     - top
     - 980c452 (layout of 4651a25)
     - whole sign-off, --release: fails ir (tool) and record
     - +26.9
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - n/m
   * - ``top-route-18``
     - top
     - before 1fea295 (trial, working tree)
     - scan output buffers held at their pins; spine stage 3 (+12.8 ps at SS)
     - +2.5
     - 0
     - +17.4 (FF)
     - 0
     - 0
     - n/m
   * - ``top-route-19``
     - top
     - before 1fea295 (trial, working tree)
     - no repair before the spine stage; stage measured (stage 2)
     - +21.0
     - 0
     - +17.5 (FF)
     - 0
     - 0
     - n/m
   * - ``top-route-20``
     - top
     - 1fea295
     - routed hold repaired to 10 ps; 1,714 hold cells
     - +21.0
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-12``
     - block
     - 1fea295
     - flat timing on top-route-20
     - +21.0
     - n/m
     - +10.2 (FF)
     - n/m
     - n/m
     - n/m
   * - ``signoff-top-5``
     - top
     - 1fea295 (layout of top-route-20)
     - whole sign-off, --record: OPEN, ir only (tool row)
     - +26.9
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - n/m
   * - ``signoff-slice-6``
     - slice
     - 7304283 (layout of route-14)
     - whole sign-off, --record: PASS (28 checks)
     - +21.5
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - n/m
   * - ``signoff-top-6``
     - top
     - 7304283 (layout of top-route-20)
     - whole sign-off, --record, slices at 52.80 mW: PASS (29 checks)
     - +26.9
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - n/m
   * - ``release-slice-2``
     - slice
     - 7304283 to 8f4922e (see signoff-4.rst)
     - --release: PASS (29 checks)
     - +21.5
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - n/m
   * - ``release-top-2``
     - top
     - 8f4922e
     - --release: PASS (30 checks)
     - +26.9
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-13``
     - block
     - 7304283
     - flat timing on top-route-20 in the release build
     - +21.0
     - n/m
     - +10.2 (FF)
     - n/m
     - n/m
     - n/m
   * - ``route-15``
     - slice
     - 499cf2c
     - position strap, stream budgets 420/470 ps: crowded CRC column
     - -3.2
     - -4.2
     - +10.0
     - 0
     - 676 (117 after repair)
     - n/m
   * - ``route-16``
     - slice
     - 59522fb
     - CRC check padded by three sites; outline drifted to 160.758 x 134.190 um
     - +0.2
     - 0
     - +10.1
     - 0
     - 0
     - n/m
   * - ``route-17``
     - slice
     - a26e9ea
     - outline held at 160.812 x 134.460 um
     - +0.6
     - 0
     - +10.2
     - 0
     - 0
     - 8,783
   * - ``signoff-slice-7``
     - slice
     - a26e9ea (layout of route-17)
     - whole sign-off, --record: PASS (28 checks)
     - +12.1
     - 0
     - +9.9
     - 0
     - 0
     - 8,783
   * - ``top-route-22``
     - top
     - 1112415
     - six slices on route-17
     - +33.0
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - n/m
   * - ``top8-route-1``
     - top8
     - before 1112415
     - eight slices; spine branch from the root through the inner channel
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``top8-route-3``
     - top8
     - before 1112415
     - spine branch beside the east inner buffer: tap spread 13.5 ps
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``top8-route-4``
     - top8
     - before 1112415
     - spine branch beside the east middle buffer: spine 18.6 ps late at SS
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``top8-route-5``
     - top8
     - 1112415
     - spine branch from the root through the middle channel
     - +13.9
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-14``
     - block
     - 1112415
     - flat timing of c2c_top on top-route-22 and route-17
     - +15.2
     - n/m
     - +8.0 (FF)
     - n/m
     - n/m
     - n/m
   * - ``flat8-1``
     - block8
     - 1112415
     - flat timing of c2c_top8 on top8-route-5 and route-17
     - +15.2
     - n/m
     - +3.2 (FF)
     - n/m
     - n/m
     - n/m
   * - ``drop-6``
     - block
     - 1112415
     - own drop check of c2c_top at 53.16 mW a slice: top part 0.652% VDD, 0.590% VSS; flat 0.967%, 0.843%; the slice alone (route-17) 0.299%, 0.331%
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``drop8-1``
     - block8
     - 1112415
     - own drop check of c2c_top8 at 53.16 mW a slice: top part 0.648% VDD, 0.590% VSS; flat 0.967%, 0.843%
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``ci-1``
     - all
     - e212b82
     - clean-clone CI: 19 of 19 steps pass in 57 minutes, beside a whole sign-off run; c2c_top mutants 28 of 30 and 17 of 20, coverage 100%
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``signoff-top8-1``
     - top8
     - e212b82 (layout of top8-route-5)
     - whole sign-off, --record: PASS (29 checks, DRC on 387 windows)
     - +27.8
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - n/m
   * - ``ci-2``
     - all
     - 0c1cb3e
     - clean-clone CI with the source and early checks in one group: 17 of 17 steps pass in 46 minutes, beside a whole sign-off run
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``signoff-top-7``
     - top
     - 49d0ffa (layout of top-route-22)
     - whole sign-off on the new slice, --record: PASS (29 checks, DRC on 292 windows)
     - +48.3
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - n/m
   * - ``signoff-slice-8``
     - slice
     - a5a4122 (release build, route-17 rebuilt)
     - whole sign-off, --record, in make signoff: PASS (28 checks)
     - +12.1
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 8,783
   * - ``signoff-top-8``
     - top
     - a5a4122 (release build, top-route-22 rebuilt)
     - whole sign-off, --record, in make signoff: PASS (29 checks, DRC on 292 windows)
     - +48.3
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-15``
     - block
     - a5a4122 (release build)
     - flat timing of c2c_top; figures equal flat-14's
     - +15.2
     - n/m
     - +8.0 (FF)
     - n/m
     - n/m
     - n/m
   * - ``flat8-2``
     - block8
     - a5a4122 (release build)
     - flat timing of c2c_top8; figures equal flat8-1's
     - +15.2
     - n/m
     - +3.2 (FF)
     - n/m
     - n/m
     - n/m
   * - ``drop-7``
     - block
     - a5a4122 (release build)
     - own drop check of c2c_top: top part 0.652% VDD, 0.590% VSS; flat 0.967%, 0.843%; the slice alone 0.299%, 0.331%
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``drop8-2``
     - block8
     - a5a4122 (release build)
     - own drop check of c2c_top8: top part 0.648% VDD, 0.590% VSS; flat 0.967%, 0.843%
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``release-slice-3``
     - slice
     - a5a4122 (release build)
     - --release: PASS (29 checks)
     - +12.1
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 8,783
   * - ``release-top-3``
     - top
     - a5a4122 (release build)
     - --release: PASS (30 checks, DRC on 292 windows)
     - +48.3
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - n/m
   * - ``release-top8-1``
     - top8
     - a5a4122 (release build)
     - --release: PASS (30 checks, DRC on 387 windows)
     - +27.8
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - n/m
   * - ``signoff-top8-2``
     - top8
     - a5a4122 (release build, after the release runs)
     - whole sign-off, --record: PASS (29 checks, DRC on 387 windows)
     - +27.8
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - n/m
   * - ``ci-3``
     - all
     - da69b5f
     - clean-clone CI of the release notes' commit: 17 of 17 steps pass in 77 minutes, beside the whole run signoff-top8-2
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``bench-host8-1``
     - slice
     - ddde1d3
     - design, bench and coverage with the slice hosted in c2c_top8 at position 3, release 2.0 RTL: 100% of lines and branches
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``power-1``
     - slice
     - ddde1d3 on route-17
     - power check alone in the new host, whole run: 129.00 mW, 101.46 mW register files, 27.54 mW logic
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``idle-1``
     - slice
     - c918aaa on route-17
     - power check, idle window 150 to 480 ns: 125.01 mW, 101.25 mW register files
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``stream-1``
     - slice
     - c918aaa on route-17
     - power check, streaming window 582.4 to 851.6 ns: 153.67 mW, 102.61 mW register files, 51.06 mW logic
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``duty-1``
     - slice
     - f2c02ba
     - make duty in the six-slice host, release 2.0 RTL: ports in use in 11.55% of core and 20.60% of word cycles, 6 reads a vector
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``duty-2``
     - slice
     - c918aaa
     - make duty in the eight-slice host, gated RTL: 8.26% and 14.73% over the whole run, 54.7% and 96.9% while streaming
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``hold8-1``
     - top8
     - 6fd0d19 and a trial branch
     - spine branch through a tree buffer in the east inner channel, chain from the tree's height: hold repair at its buffer cap
     - +20.6 (extracted)
     - 0
     - +14.7 (FF), 7,618 hold cells
     - 0
     - 0
     - n/m
   * - ``hold8-2``
     - top8
     - 6fd0d19 and a trial branch
     - the same buffer, chain start unchanged: the branch keeps step between corners, stage 11.5 ps late at FF
     - +20.3 (extracted)
     - 0
     - +12.7 (FF), 5,970 hold cells
     - 0
     - 0
     - n/m
   * - ``hold8-3``
     - top8
     - e5e2024 on route-17
     - mirror load on the west arm, stage aimed at FF and trimmed, global repair pads only misses
     - +21.0 (extracted)
     - 0
     - +11.0 (FF), 1,484 hold cells
     - 0
     - 0
     - n/m
   * - ``route-18``
     - slice
     - 68aca68
     - first gated RTL, port gates hung on the tree: global routing overflowed in a receive macro channel
     - n/m
     - n/m
     - n/m
     - 44 edges
     - n/m
     - n/m
   * - ``route-19``
     - slice
     - 2d5a05b and shared ties
     - constant pins on one tie each: routed with 32 violations, rx_data 18 ps short
     - -18.0
     - -1,017.9
     - +9.2 (FF)
     - 0
     - 32
     - n/m
   * - ``route-20``
     - slice
     - 472c8fe before the receive interface change
     - rx_data ungated, gates beyond their buffers: global routing overflowed in the same channel
     - n/m
     - n/m
     - n/m
     - 47 edges
     - n/m
     - n/m
   * - ``route-21``
     - slice
     - 472c8fe
     - receive interface registers ungated, 73 gates: routed clean; the command's slack check later found hold 2.6 ps short at FF
     - +1.2
     - 0
     - +2.7 (FF, flow)
     - 0
     - 0
     - n/m
   * - ``route21-signoff``
     - slice
     - 3bcd1d5 on route-21
     - whole sign-off with --record, stopped after slack failed: hold -2.6 ps at FF on sched_in and tx_data
     - n/m
     - n/m
     - -2.6 (FF)
     - 0
     - 0
     - n/m
   * - ``route-22``
     - slice
     - 42037a4
     - routed repair pads the hop and stream inputs 15 ps past their budgets; slack check alone passes
     - +17.8 (sign-off)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 8,631
   * - ``top-route-23``
     - top
     - 3bcd1d5 on route-21
     - c2c_top on the first routed gated slice: 4,702 top-level hold cells
     - +23.6
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - n/m
   * - ``top8-route-6``
     - top8
     - 3bcd1d5 on route-21
     - c2c_top8 on the first routed gated slice: 4,821 top-level hold cells, scan outputs 43.5 ps short
     - -43.5
     - -81.4
     - +11.0 (FF)
     - 0
     - 0
     - n/m
   * - ``top-route-24``
     - top
     - 3bcd1d5 on route-22
     - c2c_top on the repaired gated slice: 1,379 top-level hold cells
     - +20.5
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - n/m
   * - ``top8-route-7``
     - top8
     - 3bcd1d5 on route-22
     - c2c_top8 on the repaired gated slice: 1,510 top-level hold cells
     - +23.0
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - n/m
   * - ``signoff-slice-9``
     - slice
     - f7e6ef1 on route-22
     - whole sign-off, --record: PASS (28 checks), 34.01 mW, 12.68 mW register files
     - +17.8
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 8,631
   * - ``stream-2``
     - slice
     - 2ee7999 on route-22
     - power check, streaming window: 120.82 mW, 72.41 mW register files, 48.41 mW logic
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``idle-2``
     - slice
     - 2ee7999 on route-22
     - power check, idle window: 18.72 mW, 2.06 mW register files, 16.66 mW logic
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``signoff-top8-3``
     - top8
     - f7e6ef1 on top8-route-7
     - whole sign-off, --record: SIGNOFF PASS, 29 checks, 366.69 mW, drop 1.84% / 1.56%
     - +27.4 ps
     - 0
     - +7.9 ps (FF)
     - 0
     - 0
     - n/m
   * - ``flat8-3``
     - block
     - f7e6ef1 on top8-route-7
     - flat timing of both levels: func SS setup -3.4 ps on tx5_data[222] (FAIL), hold +3.0 ps; tap spread 2.3 ps, skew 50.1 / 52.7 ps, insertion 574.6 ps
     - -3.4
     - n/m
     - +3.0 (FF)
     - n/m
     - n/m
     - n/m
   * - ``ci-5``
     - all
     - 3bcd1d5
     - clean-clone CI: 17 of 17 steps pass in 72 minutes, beside the sign-off runs
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``route-23a``
     - slice
     - c4f7657
     - global route: 4 gcell edges overflowed at the transmit macros' pin sides, channels 9.45 um, boundary x = 104.11 um, register block free
     - n/m
     - n/m
     - n/m
     - 4
     - n/m
     - n/m
   * - ``route-23b``
     - slice
     - c4f7657
     - routed: stream outputs 19.5 ps short, their registers up to 77 ps after the budget's reference register; transmit channels 10.8 um
     - -19.5
     - -421.2
     - +2.8 (FF)
     - 0
     - 0
     - n/m
   * - ``route-23c``
     - slice
     - c4f7657
     - routed with late output leaves lifted: flow +0.1 ps; sign-off timing tx_data[46] -8.0 ps (hold padding 15 ps past the budget), port skew 34.5 ps against 33.9 ps
     - +0.1
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - n/m
   * - ``route-23e``
     - slice
     - c4f7657
     - stream registers moved beside their pins: stream inputs -16.7 ps, north edge crowded; reverted
     - -16.7
     - -303.8
     - +5.6 (FF)
     - 0
     - 0
     - n/m
   * - ``route-23f``
     - slice
     - c4f7657
     - leaves of port registers lifted: sign-off timing +1.2 / +9.2 ps, but 14 router shorts and the receive part 63.9% used against 62%
     - +2.6
     - 0
     - +5.8 (FF)
     - 0
     - 14 (sign-off)
     - n/m
   * - ``route-23``
     - slice
     - 2363e10
     - routed, register block in the transmit part, transmit channels 9.45 um (parts 61.8% and 61.4% placed), stream inputs' hold repaired 15 ps short of their budget
     - +6.0 (flow)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 9,136
   * - ``top-route-25``
     - top
     - 2363e10 on route-23
     - routed, 4,085 top-level hold cells
     - +21.4
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - n/m
   * - ``top8-route-8``
     - top8
     - 2363e10 on route-23
     - routed, 5,278 top-level hold cells (4,385 on the receive stream outputs)
     - +22.9
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - n/m
   * - ``signoff-slice-10``
     - slice
     - 2363e10 on route-23
     - whole sign-off, --record: SIGNOFF PASS, 28 checks, 121.63 mW over the streaming window (register files 72.43 mW), drop 0.323%
     - +1.9 ps
     - 0
     - +9.5 ps (FF)
     - 0
     - 0
     - 9,136
   * - ``flat8-4``
     - block
     - 2363e10 on top8-route-8
     - flat timing of both levels: func SS setup -42.3 ps on core_rst_n to slice 7's reset synchronizer (FAIL), every other group met; receive word clocks +46.2 ps
     - -42.3
     - n/m
     - +29.3 (FF)
     - n/m
     - n/m
     - n/m
   * - ``flat-16``
     - block
     - 2363e10 on top-route-25
     - flat timing of both levels: func SS setup -7.2 ps on tx5_data[72] into slice 5 (FAIL)
     - -7.2
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``drop-8``
     - top
     - e79075b on top-route-25
     - own drop at 73.20 mW a slice, five bump rows: slice 0.327% / 0.288%, top part 0.598% / 0.655%, flat 0.916% / 0.966%
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``drop8-3``
     - top8
     - e79075b on top8-route-8
     - own drop at 73.20 mW a slice, five bump rows: top part 0.598% / 0.655%, flat 0.916% / 0.963%
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``signoff-top8-4``
     - top8
     - e79075b on top8-route-8
     - whole sign-off, --record: SIGNOFF PASS, 29 checks, 599.85 mW with each slice at 73.20 mW, drop 1.875% / 1.845% with five bump rows
     - +24.2 ps
     - 0
     - +9.7 ps (FF)
     - 0
     - 0
     - n/m
   * - ``signoff-top-9``
     - top
     - a2977cd on top-route-25
     - whole sign-off, --record: SIGNOFF PASS, 29 checks, 450.44 mW with each slice at 73.20 mW, drop 1.875% / 1.839% with five bump rows
     - +27.8 ps
     - 0
     - +11.1 ps (FF)
     - 0
     - 0
     - n/m
   * - ``ci-6``
     - all
     - f1c046a
     - clean-clone CI: 17 of 17 steps pass in 29 minutes, the three layouts rebuilt byte for byte
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m

   * - ``route-24``
     - slice
     - 90b8a10
     - routed, repaired receive RTL, receive part split below the register files: 62.68% utilized counting tap and end-cap cells, core clock flops 82 ps apart at SS
     - -2.2 (flow)
     - -2.2
     - +3.4 (FF)
     - 0
     - 0
     - 9,036
   * - ``route-24a``
     - slice
     - 90b8a10 and clock tree trials
     - clock tree step only: port register lifts taken back beyond 10 ps ahead of the mean, late bank gates moved onto earlier tree nets; core clock flops 77.4 ps apart
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``route-24b``
     - slice
     - 90b8a10 and clock tree trials
     - clock tree step only: lifts taken back, late leaves lifted; 73.6 ps apart
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``route-24c``
     - slice
     - 90b8a10 and clock tree trials
     - clock tree step only: as route-24b with early leaves delayed by a buffer; 60.5 ps apart at placement estimates
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``route-25``
     - slice
     - 06b332c
     - routed, the playout's small banks on enables: core clock flops 37.0 ps apart at SS, 61.98% utilized (make check-targets), 3,989 hold cells
     - +2.3 (flow)
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 8,889
   * - ``top8-route-9``
     - top8
     - 06b332c before 2d58d22 on route-25
     - routed, hold padded to 10 ps: the sign-off's timing misses setup by 1.6 ps on tx3_data[114] behind two hold cells with 34.7 ps of hold
     - -0.4 (flow)
     - -0.7
     - +10.0 (FF)
     - 0
     - 0
     - n/m
   * - ``top8-route-10``
     - top8
     - 2d58d22 on route-25
     - routed, hold padded to 5 ps: 3,526 top-level hold cells; the sign-off's timing gives setup +11.0 ps and hold +3.2 ps
     - +1.1 (flow)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - n/m
   * - ``top-route-26``
     - top
     - 06b332c before 2d58d22 on route-25
     - routed, hold padded to 10 ps
     - +21.6 (flow)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - n/m
   * - ``top-route-27``
     - top
     - 2d58d22 on route-25
     - routed, hold padded to 5 ps: the sign-off's timing misses hold by 0.8 ps on tx1_data[62] (23 ends)
     - +21.9 (flow)
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - n/m
   * - ``top-route-28``
     - top
     - 02fdef8 on route-25
     - routed, hold padded to 10 ps again in this block alone: 1,667 top-level hold cells; the sign-off's timing gives setup +26.3 ps and hold +4.5 ps
     - +21.6 (flow)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - n/m
   * - ``flat8-5``
     - block
     - 02fdef8 on top8-route-10
     - flat timing of both levels: PASS in both modes at SS and FF; flops 58.5 ps apart in a slice, 61.2 ps across the block, insertion 556.7 ps, tap spread 2.3 ps
     - +9.7
     - n/m
     - +2.6 (FF)
     - n/m
     - n/m
     - n/m
   * - ``flat-17``
     - block
     - 02fdef8 on top-route-28
     - flat timing of both levels: PASS in both modes at SS and FF; flops 58.5 ps apart in a slice, 66.5 ps across the block, insertion 515.5 ps, tap spread 5.2 ps
     - +9.7
     - n/m
     - +9.1 (FF)
     - n/m
     - n/m
     - n/m
   * - ``drop-9``
     - top
     - 02fdef8 on top-route-28
     - own drop at 73.20 mW a slice: slice 0.510% / 0.582% (FAIL against 0.5%), top part 0.592% / 0.649%, flat 1.108% / 1.335%
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``drop8-4``
     - top8
     - 02fdef8 on top8-route-10
     - own drop: top part 0.592% / 0.649%, flat 1.108% / 1.335%
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``signoff-slice-11``
     - slice
     - 06b332c on route-25
     - whole sign-off, --record: SIGNOFF PASS, 28 checks, 126.40 mW over the streaming window (register files 77.92 mW), drop 0.456% / 0.472%
     - +13.8 ps
     - 0
     - +1.3 ps (FF)
     - 0
     - 0
     - 8,889
   * - ``signoff-top8-5``
     - top8
     - 8e879b8 on top8-route-10
     - whole sign-off, --record: SIGNOFF PASS, 29 checks, 598.50 mW with each slice at 73.20 mW, drop 1.87% / 1.85%, mutants 26 of 30 and 17 of 20, coverage 100%
     - +11.0 ps
     - 0
     - +3.2 ps (FF)
     - 0
     - 0
     - n/m
   * - ``signoff-top-10``
     - top
     - 8e879b8 on top-route-28
     - whole sign-off, --record: SIGNOFF PASS, 29 checks, 448.80 mW with each slice at 73.20 mW, drop 1.87% / 1.84%, mutants 28 of 30 and 16 of 20, coverage 100%
     - +26.3 ps
     - 0
     - +4.5 ps (FF)
     - 0
     - 0
     - n/m
   * - ``duty-3``
     - slice
     - e8ab16d
     - load enable duties of the repaired playout and gearbox at the workload: 382 receive buffer reads for 48 vectors, window B 582.402 to 851.568 ns
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``backlog-1``
     - block
     - e8ab16d
     - runs of vectors 10 cycles apart at an offset of 119 cycles in the bench (96 without its channel): first late vector the 41st to 49th over 576 slice runs with lane skew, the 49th to 52nd over 240 without
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``ci-7``
     - all
     - 06b332c
     - clean-clone CI: 16 of 17 steps pass in 47 minutes; c2c_top8's mutant run catches 25 of 30 against 26
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``route-26a``
     - slice
     - c4ac731
     - clock tree with the receive repairs: the port register lifts hang 128 stream output registers on one net, core clock flops 72.2 ps apart at SS; stopped
     - -54.7 (CTS)
     - -4,549
     - -4.9 (FF)
     - n/m
     - n/m
     - n/m
   * - ``route-26b``
     - slice
     - dc73313
     - lifts taken back where they delay a register past the latest: 28.8 ps apart; global route ends on 5 zero-capacity edges inside the transmit register files (from 18,532; the placement of a4bdb71's RTL ends on none from 17,991; an encoder held above the register files ends on 590); routed on with the overflow allowed, no router violation
     - -8.8 (routed, before repair)
     - -42
     - -5.3 (FF)
     - 5
     - 0
     - n/m
   * - ``route-26c``
     - slice
     - 6f6b980
     - routed: 62.14% utilized (make check-targets), 4,651 hold cells, the receive write clocks 20 to 40 ps after their registers
     - +1.1 (flow)
     - 0
     - +3.0 (FF)
     - 5
     - 0
     - 8,924
   * - ``route-26d``
     - slice
     - cb90ed1
     - register file clock pins placed again against their registers: 61.89%, 4,261 hold cells; the sign-off's electrical check refuses four schedule inputs without buffers; flat flops 60.3 ps apart
     - +1.8 (flow)
     - 0
     - +1.5 (FF)
     - 2
     - 0
     - 8,870
   * - ``route-26e``
     - slice
     - f5e492f
     - input buffers put back before detailed routing: 50 router violations, 15 after the routed repair; dropped
     - -155.5 (flow)
     - -603
     - +1.5 (FF)
     - 2
     - 15
     - n/m
   * - ``route-26``
     - slice
     - 079768a
     - route-26d's route with the routed repair's input buffers and two early clock leaves cut to BUFx4f: flat flops 53.0 ps apart, 61.89% utilized, 4,262 hold cells
     - +1.9 (flow)
     - 0
     - +1.5 (FF)
     - 2
     - 0
     - 8,871
   * - ``top-route-29``
     - top
     - 079768a on route-26
     - routed: 1,518 top-level hold cells
     - +20.0 (flow)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - n/m
   * - ``top8-route-11``
     - top8
     - 079768a on route-26
     - routed: 3,279 top-level hold cells
     - +6.3 (flow)
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - n/m
   * - ``flat-18``
     - block
     - 079768a on top-route-29
     - flat timing of both levels: PASS in both modes at SS and FF; flops 53.0 ps apart in a slice, 62.4 ps across the block, insertion 571.9 ps, tap spread 6.2 ps
     - +11.1
     - n/m
     - +10.3 (FF)
     - n/m
     - n/m
     - n/m
   * - ``flat8-6``
     - block
     - 079768a on top8-route-11
     - flat timing of both levels: FAIL at SS by 1.0 ps from tx5_data[183] into slice 5, eleven more stream inputs under 2 ps; hold and shift mode pass; flops 53.0 ps apart in a slice, 54.6 ps across the block, insertion 611.3 ps, tap spread 1.5 ps
     - -1.0
     - n/m
     - +6.1 (FF)
     - n/m
     - n/m
     - n/m
   * - ``drop-10``
     - top
     - 079768a on top-route-29
     - own drop at 73.42 mW a slice: slice 0.587% / 0.448% (FAIL on VDD against 0.5%), top part 0.600% / 0.657%, flat 1.315% / 1.148%
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``drop8-5``
     - top8
     - 079768a on top8-route-11
     - own drop: top part 0.600% / 0.657%, flat 1.315% / 1.148%
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - ``signoff-slice-12``
     - slice
     - 079768a on route-26
     - whole sign-off, --record: SIGNOFF PASS, 28 checks, 127.35 mW over the streaming window (register files 77.93 mW), drop 0.4997% / 0.402%, mutants 30 of 30 and 18 of 20
     - +7.9 ps
     - 0
     - +4.4 ps (FF)
     - 0
     - 0
     - 8,871
   * - ``signoff-top8-6``
     - top8
     - f53ea39 on top8-route-11
     - whole sign-off, --record: SIGNOFF PASS, 29 checks, 598.79 mW with each slice at 73.20 mW, drop 1.875% / 1.845%, mutants 26 of 30 and 17 of 20, coverage 100% of lines and 99.76% of branches
     - +12.0 ps
     - 0
     - +1.8 ps (FF)
     - 0
     - 0
     - n/m
   * - ``signoff-top-11``
     - top
     - f53ea39 on top-route-29
     - whole sign-off, --record: SIGNOFF PASS, 29 checks, 449.03 mW with each slice at 73.20 mW, drop 1.875% / 1.839%, mutants 28 of 30 and 16 of 20, coverage 100% of lines and 99.76% of branches
     - +26.4 ps
     - 0
     - +3.7 ps (FF)
     - 0
     - 0
     - n/m
   * - ``ci-8``
     - all
     - f53ea39
     - clean-clone CI: 17 of 17 steps pass in 58 minutes beside the sign-off runs; the slice's and c2c_top8's final DEF equal this build's
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m

Records
-------

* ``receive-3.rst``: the read-out error flag and the first hunt after a
  receive reset, their bench cases on the old and the repaired RTL, and the
  slice's clock tree lifts, register file clocks, global route, input
  buffers and flop spread (``route-26a`` to ``route-26``, ``top-route-29``,
  ``top8-route-11``, ``flat-18``, ``flat8-6``, ``drop-10``, ``drop8-5``,
  ``signoff-slice-12``, ``signoff-top8-6``, ``signoff-top-11``, ``ci-8``).
* ``receive-2.rst``: the playout that judges every frame at its header
  read, the lane hunt's search, the bench cases on the old and the repaired
  RTL, the backlog figures, the slice's utilization and clock tree, the
  blocks' hold margins and flat timing (``route-24`` to ``route-25``,
  ``top-route-26`` to ``top-route-28``, ``top8-route-9``, ``top8-route-10``,
  ``flat-17``, ``flat8-5``, ``drop-9``, ``drop8-4``, ``duty-3``,
  ``backlog-1``, ``signoff-slice-11``, ``signoff-top8-5``,
  ``signoff-top-10``, ``ci-7``).
* ``power-1.rst``: the power recovery of release 2.1, where the slice's
  power went, the gated slice's layouts and sign-off, and the hold cells of
  the blocks' top levels (``power-1``, ``idle-1``, ``stream-1``,
  ``stream-2``, ``idle-2``, ``duty-1``, ``duty-2``, ``route-18`` to ``route-22``,
  ``signoff-slice-9``, ``hold8-1`` to ``hold8-3``, ``top-route-23``,
  ``top-route-24``, ``top8-route-6``, ``top8-route-7``, ``signoff-top8-3``, ``flat8-3``).
* ``derivative-1.rst``: the slice with the position strap and its sign-off,
  and both blocks on it with theirs (``route-15`` to ``route-17``,
  ``signoff-slice-7``, ``top-route-22``, ``top8-route-1`` to ``top8-route-5``,
  ``signoff-top8-1``, ``signoff-top-7``).
* ``synth-1.rst``: the trial synthesis and the slice count.
* ``place.rst``: slice placement, density and the ring hop.
* ``top-place.rst``: the six-slice top, its tree and its interfaces.
* ``receive-1.rst``: the receive repairs, their bench cases and the slice's
  layouts ``route-23a`` to ``route-23``, with both blocks on it.
* ``route-1.rst``: the first clock tree and routing of the slice, which failed.
* ``route-2.rst``: hold cells, hop budgets and the floorplan that routed the slice clean.
* ``top-route.rst``: the top's spine tree, routing and flat timing.
* ``signoff-1.rst``: the first whole sign-off runs of both levels.
* ``signoff-2.rst``: the whole sign-off runs of both levels on ``route-10`` and
  ``top-route-12``.
* ``signoff-3.rst``: the release build and its sign-off runs, with the
  project's own checks (``route-14``, ``top-route-17``, ``flat-11``,
  ``signoff-slice-5``, ``release-slice-1``, ``signoff-top-4``,
  ``release-top-1``).
* ``closure-3.rst``: the top's scan output buffers, the spine stage measured
  before any repair, the routed hold margin, and the top's run with
  ``--record`` (``top-route-18`` to ``top-route-20``, ``flat-12``,
  ``signoff-top-5``).
* ``signoff-5.rst``: the release 2.0 build and its sign-off runs
  (``signoff-slice-8``, ``signoff-top-8``, ``release-slice-3``,
  ``release-top-3``, ``release-top8-1``, ``signoff-top8-2``, ``flat-15``,
  ``flat8-2``, ``drop-7``, ``drop8-2``).
* ``signoff-4.rst``: the release 1.1 build and its sign-off runs
  (``signoff-slice-6``, ``signoff-top-6``, ``release-slice-2``,
  ``release-top-2``, ``flat-13``, ``drop-5``).
* ``drop-1.rst``: the top's static drop, where each analysis draws a slice's
  current, the layer resistances, the command at the specification's power
  and the flat own check (``drop-1`` to ``drop-4``).
* ``closure-2.rst``: the M4 spacing at a register file's pin edge, the slice's
  drop, the scan chain ends and the spine stage at two corners (``route-11``
  to ``route-13``, ``top-route-13`` to ``top-route-16``, ``flat-9`` and
  ``flat-10``), and the hand-off's block views.
* ``closure.rst``: the falling-edge capture, the outlines for the die-area goals,
  the slice's views, pins and held output buffers, and the spine's clock branch
  (``route-6`` to ``route-10``, ``top-route-5`` to ``top-route-12``, ``flat-4``
  to ``flat-8``).

The layout pictures ``c2c_slice_place.png`` and ``c2c_slice_route.png`` are
from ``route-26``, ``c2c_top_place.png`` from ``top-place-7``,
``c2c_top_route.png`` and ``c2c_top_route_spine.png`` from ``top-route-29``, and
``c2c_top8_route.png`` and ``c2c_top8_route_spine.png`` from ``top8-route-11``; they
are drawn by ``flow/common/picture.tcl`` and ``flow/top/image.tcl``. ``signoff.csv`` holds the main
figures of the last recorded sign-off run of each level, as the sign-off
command's ``--record`` option writes them.
