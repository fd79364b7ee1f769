Orache-LAC runs
===============

Every run that decided something has a record beside this table. Slacks are at the SS corner with 5% OCV, 27 ps setup uncertainty and the 10% derate on the typical-only SRAM views, with wires estimated from placement and ideal clocks up to r06, so hold is not judged there. From r07 on, each row names the stage whose figures it gives, with propagated clocks and hold at FF. The SRAM Liberty views are typical only, so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - r01
     - ``lac_pipe``
     - 2d2056f
     - placement
     - -187.5
     - -18,585
     - not judged
     - 30,690 edges (5-pass global route)
     - not run
     - 10,127 um2, 55%, core 172.80 x 105.84 um
   * - r02
     - ``orache_lac``
     - 2d2056f
     - placement
     - -0.8
     - -0.8
     - not judged
     - not run
     - not run
     - 87,536 um2 with the partitions, 84%, die 185.76 x 572.40 um
   * - r03
     - ``lac_pipe``
     - f85d36e
     - placement, global-route check
     - -5.3
     - -33
     - not judged
     - 8,818 edges (5-pass global route)
     - not run
     - 10,091 um2, 45%, core 211.68 x 105.84 um
   * - r04
     - ``orache_lac``
     - f36fec3
     - placement
     - -6.9
     - -6.9
     - not judged
     - not run
     - not run
     - 104,590 um2 with the partitions, 82%, die 224.64 x 572.40 um
   * - r05
     - ``lac_pipe``
     - 4fc30ab
     - placement, global-route check
     - -4.5
     - -38
     - not judged
     - 614 edges (5-pass global route)
     - not run
     - 10,107 um2, 45%, core 211.68 x 105.84 um
   * - r06
     - ``lac_pipe``
     - 15188d4
     - placement, global-route check
     - -11.0
     - -53
     - not judged
     - 74 edges (5-pass global route)
     - not run
     - 10,116 um2, 45%, core 211.68 x 105.84 um
   * - r07
     - ``lac_pipe``
     - see record
     - detailed route, fill, GDS
     - -26.4 at global route
     - -436
     - -11.4 ps at global route
     - none (30 passes, 15% derate)
     - 0 router violations
     - 10,464 um2, 47%
   * - r08
     - ``orache_lac``
     - see record
     - clock tree, failed global route
     - -77.7 after the tree
     - -702
     - -16.3 ps after the tree, 9,333 hold buffers
     - 14,949 edges (30 passes)
     - not run
     - 105,440 um2 with the partitions, 83%
   * - r09
     - ``orache_lac``
     - see record r08
     - clock tree
     - -75.4
     - not recorded
     - -18.1 ps, 8,526 hold buffers
     - not run
     - not run
     - not recorded
   * - r10
     - ``orache_lac``
     - see record
     - global route
     - -56.3 after repair (``scan_out[39]``)
     - -65.9
     - +8.1 ps, 5,615 hold buffers after the tree and 1,992 more
     - none (30 passes)
     - not run
     - 105,169 um2 with the partitions, 83% after the tree
   * - r11
     - ``orache_lac``
     - see record r10
     - global route (trial, dropped)
     - -99.1 after repair
     - -487.6
     - -33.7 ps, 6,193 hold buffers after the tree
     - none (30 passes)
     - not run
     - 105,229 um2 with the partitions, 83% after the tree
   * - r12
     - ``lac_pipe``
     - see record
     - post-route ECO (trial, not routed)
     - +9.5 after repair, before routing
     - not recorded
     - -3.0 ps
     - not run
     - detailed route stopped at 544,645 markers
     - 29,578 cells
   * - r13
     - ``orache_lac``
     - 8e9b15c, see record
     - detailed route, fill, GDS, full sign-off
     - -13.1 (sign-off)
     - not recorded
     - -13.3 ps at FF (sign-off), 5,771 + 1,588 hold buffers
     - none (30 passes)
     - 10 router markers, 908 DRC markers
     - 104,610 um2 with the partitions at placement
   * - r14
     - ``lac_pipe``
     - 1e94e83, scratch builds, see record
     - placement and global route of the 53% outline (176.04 x 103.68 um) in five arrangements
     - -29.2 to +29.3 (placement)
     - -143 to 0
     - not judged
     - 60,297 down to 6,501 edges (5 passes); 1,375 with the route stage's 30 passes
     - not run
     - 9,669 um2 of cells and macros at the floorplan, 53.0%
   * - r15
     - ``lac_pipe``
     - 1e94e83, see record r16
     - global route (failed)
     - +6.7 after the tree
     - 0 after the tree
     - -6.2 ps after the tree, 3,857 hold buffers
     - 173 edges (30 passes)
     - not run
     - 10,123 um2 at placement, 45%
   * - r16
     - ``lac_pipe``
     - d95d6f5, see record
     - detailed route (stopped)
     - -51.7 at global route (estimates, before repair)
     - -150 at global route
     - -16.6 ps after the tree, 4,381 hold buffers
     - none (30 passes)
     - detailed route stopped unconverged, 936 router markers after 17 passes
     - 10,559 um2 after the tree, 47%
   * - r17
     - ``orache_lac``
     - see record (partition views from r16's tree stage)
     - placement (trial)
     - +11.3
     - 0
     - not judged
     - not run
     - not run
     - 104,621 um2 with the partitions, 82%
   * - r18
     - ``lac_pipe``
     - d0c6f9a, see record
     - ECO stage (full route after repair)
     - -31.9 after the ECO route (extracted); +30.5 after the tree
     - -476.7 after the ECO route
     - -52.4 ps after the ECO route, 204 endpoints; 1,427 HB4xp67 after the tree
     - none (30 passes)
     - 0 router markers in 14 passes (38 min), 0 again after the ECO's full route
     - 10,385 um2 after the tree, 46%
   * - r19
     - ``orache_lac``
     - ce53420, see record (trial folder, partition views from r18's tree stage)
     - global route (trial)
     - +12.1 after the tree, +10.0 after global route repair
     - not recorded
     - -5.8 ps after the tree, 2,664 hold cells; +3.2 ps after global route repair
     - none (30 passes)
     - detailed route stopped after 51 min, in its second pass (10,033 markers after the first)
     - 105,091 um2 after the tree
   * - r20
     - ``lac_pipe``
     - 282f61d, see record
     - ECO stage (route among kept wires failed, full route stopped unconverged)
     - +31.7 after the tree; -12.4 before the ECO's repair, 0.0 estimated after it
     - -21.7 before the ECO's repair
     - -61.0 ps before the ECO's repair, -15.6 ps estimated after it; 1,428 HB4xp67 after the tree
     - none (30 passes)
     - 0 router markers in 15 passes (37 min); the ECO's second route stopped at 3,828 after 8 passes
     - 10,385 um2 after the tree, 46%
   * - r21
     - ``lac_pipe``
     - this record's commit, see record (r20's routed database)
     - ECO stage (route with clock wires kept; second round left 20 markers)
     - -46.8 after the ECO route (extracted); -40.6 after a second round
     - -3,696.8 after the ECO route; -605.8 after a second round
     - -28.0 ps after the ECO route, 232 endpoints; -13.2 ps, 2 endpoints after a second round
     - none
     - 0 markers after the ECO route (33 passes); 20 after the second round; the route on old guides stopped at 426
     - 10,385 um2 after the tree, 46%
   * - r22
     - ``orache_lac``
     - this record's commit, see record (partition views from r20 before its ECO)
     - detailed route
     - +9.6 after global route repair
     - 0.00
     - -0.1 ps after global route repair; 2,447 hold cells after the tree
     - none
     - 0 markers in 7 passes (1 h 17 min, 6 threads)
     - not recorded
   * - r23
     - ``orache_lac``
     - d99324d, see record (r22's routed top, partition views from r20 before its ECO)
     - ECO stage, fill, partial sign-off (layout and timing checks)
     - -47.9 before the ECO's repair; +13.1 after its route (extracted), sign-off +13.1
     - 0.00
     - -22.6 ps before the ECO's repair; -5.0 ps after its route, 4 endpoints (sign-off alike)
     - none
     - 0 markers after the ECO's route among kept wires (5 passes); sign-off routing 0 opens, 0 shorts, 0 violations
     - 128,580 um2 die; IR drop 1.60% VSS, 1.88% VDD; port skew 55.9 ps at SS
   * - r24
     - ``lac_pipe``
     - bede41c (tree) and 072640c (ECO), see record (ECO in scratch folders, partial sign-off)
     - ECO stage, fill, partial sign-off (layout and timing checks)
     - +29.2 after the tree; -37.4 before the ECO's repair; -29.2 after its route, sign-off -33.6 (144 endpoints)
     - -924 after the ECO route
     - -66.1 ps before the ECO's repair; -11.4 ps after its route, sign-off -9.0 ps (2 input ports); 1,360 HB4xp67 after the tree
     - none (30 passes)
     - 0 markers in 14 passes (37 min); 1 after the ECO's route (64 passes), sign-off 2
     - 10,382 um2 after the tree, 46%; IR drop 0.43% VSS, 0.43% VDD; port skew 32.3 ps at SS
   * - r25
     - ``orache_lac``
     - 072640c, see record (partition views from r24 before its ECO)
     - tree, routes, ECO, fill, partial sign-off (layout and timing checks)
     - +3.4 after global route repair; -39.6 before the ECO's repair, +1.9 after its route; sign-off +13.8 (func, SS)
     - 0.00
     - +8.0 ps after global route repair; -11.3 ps before the ECO's repair, +7.9 ps after; 2,446 hold cells after the tree
     - none
     - 0 markers in 8 passes (1 h 10 min, 6 threads); 0 after the ECO's route (7 passes)
     - 128,580 um2 die; IR drop 1.60% VSS, 1.88% VDD; port skew 30.2 ps at SS
   * - r26
     - ``lac_pipe``
     - development state of ee898b1's ECO, see record r27
     - ECO stage (failed on one router marker)
     - -22.0 after the ECO's route, +10.4 after its routed threshold swap
     - 0.00 after the swap
     - -10.3 ps after the ECO's route (26 endpoints), -9.1 ps after the swap
     - none
     - 1 marker after 64 passes of the ECO's route, ``_03667_`` against session way 1 on M4
     - 436 SLVT cells, 1.8%
   * - r27
     - ``lac_pipe``
     - ee898b1, see record
     - ECO stage, fill, stream, full sign-off (FAIL)
     - -24.0 after the ECO's route, +10.3 after its routed threshold swap; sign-off +6.6 (func, SS)
     - 0.00
     - -9.3 ps after the ECO's route; sign-off -6.2 ps, ``rst_n`` only
     - none
     - 0 markers after 21 passes of the ECO's route; sign-off DRC, LVS and routing pass
     - 23,557 um2 die; 797 SLVT cells, 3.2%; IR drop 0.43% per rail; port skew 26.7 ps at SS; 1 slew pin (323 ps)
   * - r29
     - ``lac_pipe``
     - ee898b1 with ``-max_wire_length 80`` on the ECO's slew repair (scratch copy), see record r27
     - ECO stage in a scratch folder
     - -22.8 after the ECO's route, +10.1 after its routed threshold swap
     - 0.00 after the swap
     - -9.4 ps after the ECO's route, -8.3 ps after the swap (2 endpoints)
     - none
     - 0 markers after 20 passes of the ECO's route
     - 540 buffers on long wires; 5 slew pins left after the swap (r27: 1)
   * - r28
     - ``orache_lac``
     - ee898b1, see record (partition views from r27)
     - tree, routes, ECO, fill, stream, full sign-off (FAIL on a pending row that passes)
     - +1.5 after global route repair; -26.8 before the ECO's repair, -1.5 after; sign-off +12.5 (func, SS)
     - 0.00 in sign-off
     - +8.9 ps after global route repair; -10.1 ps before the ECO's repair, +1.4 ps after; sign-off +1.4 ps; 2,443 hold cells after the tree
     - none
     - 0 markers in 10 passes (1 h 01 min); 0 after the ECO's route (7 passes); sign-off LVS passes, DRC 2 markers of M5.W.3
     - 128,580 um2 die; IR drop 1.60% VSS, 1.88% VDD; port skew 41.8 ps at SS
   * - r28 flat
     - both
     - aba3ba5, see record r28_flat_timing (r28's top with r27's partition in all four copies)
     - ``make flat-timing`` at SS and FF
     - +12.5 (design), every ``lac_pipe`` port positive in all four copies
     - not summed
     - +1.4 ps (design), ``req_tunnel`` of ``u_pipe3`` +2.4 ps
     - not run
     - not run
     - ``rx_*`` and ``rst_n`` set again from it; a new ``req_*`` minimum tried in r30 and dropped
   * - r31
     - ``lac_pipe``
     - aba3ba5 with the record's patch, scratch builds, see record
     - placement and global-route check of the 53% outline with the SRAM row between two bands
     - +32.4 and +45.4 (placement); -44.2 and -239.6 (route check)
     - 0 (placement)
     - not judged
     - 15,138 and 11,551 edges (5 passes); r14's B3 rebuilt on aba3ba5: 4,110
     - not run
     - 9,669 um2 of cells and macros at the floorplan, 53.0%, die 178.20 x 108.00 um
   * - r30
     - ``lac_pipe``
     - f4d2482, see record (ECO in scratch folders)
     - floorplan to detailed route; ECO with a slew repair on the global route (failed), committed ECO in a scratch folder
     - +6.0 before the ECO's repair; -23.7 after its route, +10.2 after the routed threshold swap
     - 0.00 after the swap
     - -33.5 ps before the ECO's repair; -6.0 ps after its route (36 endpoints, ``req_config_data``); 1,446 hold cells after the tree
     - none
     - 0 markers in 28 passes (45 min); 0 after the ECO's route (11 passes)
     - 16 slew pins after the ECO, worst 671 ps; not kept
   * - r33
     - ``lac_pipe``
     - 09d51dd, ``make signoff`` from an empty build folder
     - full sign-off (SIGNOFF FAIL: clock slew; hold, slew and die area open)
     - +8.8 (sign-off, SS)
     - 0.00
     - -2.7 ps at FF in ``func`` (2 endpoints, ``scan_in[3]``), -26.8 ps in ``shift`` (``rst_n``); 1,391 hold cells after the tree
     - none (global route, 11 extra passes)
     - 0 markers in 31 passes, 0 after the ECO's route (23 passes); DRC passes (53 of 264 windows)
     - 23,557 um2 die, 46.6% used; 11 slew pins, worst 663 ps; clock slew 140 ps at TT on 7 pins
   * - r33
     - ``orache_lac``
     - 09d51dd, ``make signoff`` from an empty build folder, on r33's partition views
     - full sign-off (SIGNOFF FAIL: port skew 47.7 ps, and the pending row of the fixed DRC markers; levels and die area open)
     - +16.9 (sign-off, SS)
     - 0.00
     - +6.4 ps at FF; 2,249 hold cells after the tree
     - none (global route)
     - 0 markers in 6 passes, 0 after the ECO's route (7 passes); DRC passes (267 of 1,334 windows), LVS passes
     - 128,584 um2 die (224.64 x 572.40 um), 83% used
   * - r33 flat
     - both
     - 09d51dd, ``make flat-timing`` on the two r33 sign-offs
     - flat timing at SS and FF, PASS
     - +17 (design), +29 through the ports
     - 0.00
     - +3.7 ps (design), +14 ps through the ports
     - not applicable
     - not applicable
     - scan simulation of 48 chains, target check (10 passed, 1 open) and reset check pass
   * - r34
     - ``lac_pipe``
     - 2145e41's tree stage on r33's placement, scratch folder; sign-off at 8478997 on a copy
     - full sign-off (SIGNOFF FAIL: only on the met clock row and the record; hold, slew and die area open)
     - +10.2 (ECO estimate)
     - 0.00
     - -1.8 ps at FF in ``func`` (12 endpoints, ``rsp_template``); ``shift`` passes
     - none (global route)
     - 1 marker after 32 passes, 0 after the ECO's route (17 passes)
     - 23,557 um2 die; 6 slew pins, worst 505 ps; clock slew passes
   * - r35
     - ``lac_pipe``
     - eb4ee60, ``make signoff`` from an empty build folder
     - full sign-off (SIGNOFF OPEN: hold, slew and die area)
     - +7.1 (sign-off, SS)
     - 0.00
     - -14.2 ps at SS and -5.4 ps at FF in ``func`` (``scan_in[4]`` to the response register, 22 endpoints at FF); ``shift`` +1.6 ps; 1,389 hold cells after the tree
     - none (global route)
     - 0 markers in 13 passes, 0 after the ECO's route; DRC passes (53 of 264 windows)
     - 23,557 um2 die; 14 slew pins, worst 636 ps; clock slew passes (27.5 ps at TT)
   * - r35
     - ``orache_lac``
     - eb4ee60, ``make signoff``, on r35's partition views
     - full sign-off (SIGNOFF FAIL: clock slew 85.7 ps on one trunk-hung register, port skew 46.6 ps; levels and die area open)
     - +9.2 (sign-off, SS)
     - 0.00
     - +6.1 ps at FF; 2,379 hold cells after the tree
     - none (global route)
     - 0 markers in 8 passes, 0 after the ECO's route; DRC passes (sampled windows), LVS passes
     - 128,584 um2 die (224.64 x 572.40 um)
   * - r35 flat
     - both
     - eb4ee60, ``make flat-timing`` on the two r35 sign-offs
     - flat timing at SS and FF, PASS
     - +9.2 (design), +24.8 through the ports
     - 0.00
     - +2.7 ps (design), +13.9 ps through the ports
     - not applicable
     - not applicable
     - scan simulation of 48 chains, target check (10 passed, 1 open) and reset check pass
   * - r36
     - ``lac_pipe``
     - 906b025 and 505ac81, ``make gds`` on r35's stages (identical inputs up to the ECO), then the repair stage; sign-off at dedf0c5
     - full sign-off (SIGNOFF FAIL: one M4 short in routing and LVS; die area open); the first attempt stopped on a router short
     - +0.7 (sign-off, SS)
     - 0.00
     - +1.3 ps (sign-off); 37 cells swapped and 14 delay cells added by the repair stage
     - not applicable (the ECO's global route as r35)
     - 0 router markers in both repair rounds; sign-off finds 1 short (``net3419`` to ``net7312`` on M4)
     - 23,557 um2 die; no slew pin over 320 ps
   * - r37
     - ``lac_pipe``
     - c1ce0e3, ``make gds`` on r36's stages (identical inputs up to the ECO), the repair stage with its closing full route; sign-off at ef33c66
     - full sign-off (SIGNOFF OPEN: die area only)
     - +1.4 (sign-off, SS)
     - 0.00
     - +1.1 ps at FF (sign-off); ``shift`` +1.3 ps
     - not applicable (the ECO's global route as r35)
     - 0 markers after the closing route (38 found and removed in 6 passes); routing, DRC (53 of 264 windows) and LVS pass
     - 23,557 um2 die; no slew pin over 320 ps (worst 316.4 ps)
   * - r36 top
     - ``orache_lac``
     - dedf0c5, ``make top-gds`` and ``make signoff-top`` on r36's partition views
     - full sign-off (SIGNOFF FAIL: one M3 corner-spacing marker in routing and DRC, and the two met clock rows; levels and die area open)
     - +17.0 (sign-off, SS)
     - 0.00
     - +1.6 ps at FF; 2,375 hold cells after the tree
     - none (global route)
     - 0 markers in 6 passes, 0 after the ECO's route; sign-off finds 1 M3 corner-spacing marker; LVS passes
     - 128,584 um2 die; port skew 31.7 ps at SS, clock slew 46.4 ps at TT
   * - r38
     - ``lac_pipe``
     - 4d80f80, ``make signoff`` on r37's stages; only the repair stage reran, byte for byte equal to r37's
     - full sign-off (SIGNOFF OPEN: die area only); ``--release`` FAIL on goals alone
     - +1.4 (sign-off, SS)
     - 0.00
     - +1.1 ps at FF (sign-off)
     - not applicable (the ECO's global route as r35)
     - 0 markers after the closing route; routing, DRC (53 of 264 windows) and LVS pass
     - 23,557 um2 die; no slew pin over 320 ps
   * - r38 top
     - ``orache_lac``
     - 4d80f80, ``make signoff`` on r38's partition views, from the floorplan; sign-off again at 81e97e0 with the met rows of r36's marker removed
     - full sign-off (SIGNOFF OPEN: levels and die area); ``--release`` FAIL on levels and goals
     - +12.6 (sign-off, SS)
     - 0.00
     - +2.7 ps at FF; 2,375 hold cells after the tree
     - none (global route)
     - 0 markers in 6 passes; the closing route found 117 that the ECO's route had not reported and removed them; routing, DRC (267 of 1,334 windows) and LVS pass
     - 128,584 um2 die; port skew 33.8 ps at SS, clock slew 44.1 ps at TT
   * - r38 flat
     - both
     - 4d80f80, ``make flat-timing`` on the two r38 sign-offs
     - flat timing at SS and FF, PASS
     - +12.6 (design), +28.4 through the ports
     - 0.00
     - +2.4 ps (design), +5.4 ps through the ports
     - not applicable
     - not applicable
     - scan simulation of 48 chains, target check (10 passed, 1 open), reset check, ``make check-views`` (13 items) and ``make check-views-fails`` (16 cases) pass
   * - r39
     - ``lac_pipe``
     - 1217c4e, ``make signoff`` from an empty build folder (release 1.0); every database equal to r38's
     - full sign-off (SIGNOFF OPEN: die area only); ``--release`` FAIL on goals alone
     - +1.4 (sign-off, SS)
     - 0.00
     - +1.1 ps at FF (sign-off)
     - none (global route)
     - 0 markers after the closing route; routing, DRC (53 of 264 windows) and LVS pass
     - 23,557 um2 die; no slew pin over 320 ps
   * - r39 top
     - ``orache_lac``
     - 1217c4e, ``make signoff`` from an empty build folder (release 1.0); every database equal to r38's
     - full sign-off (SIGNOFF OPEN: levels and die area); ``--release`` FAIL on levels and goals
     - +12.6 (sign-off, SS)
     - 0.00
     - +2.7 ps at FF; 2,375 hold cells after the tree
     - none (global route)
     - 0 markers; the closing route removed 117 in four passes; routing, DRC (267 of 1,334 windows) and LVS pass
     - 128,584 um2 die; port skew 33.8 ps at SS, clock slew 44.1 ps at TT
   * - r39 flat
     - both
     - 1217c4e, ``make flat-timing`` on the two r39 sign-offs
     - flat timing at SS and FF, PASS
     - +12.6 (design), +28.4 through the ports
     - 0.00
     - +2.4 ps (design), +5.4 ps through the ports
     - not applicable
     - not applicable
     - scan simulation of 48 chains, target check (10 passed, 1 open), reset check, ``make check-views`` (13 items) and ``make check-views-fails`` (16 cases) pass
   * - r40
     - ``lac_pipe``
     - 7109335 (partition inputs unchanged up to 0786115), from an empty build folder; shift constraints and sign-off configuration of 79d0f5b
     - full sign-off (SIGNOFF OPEN: die area only), after a first sign-off that missed hold in ``shift`` by 0.5 ps at ``scan_en``, and again at 560d86c with the shift budgets from flat timing (OPEN: die area only)
     - +5.8 (sign-off, SS)
     - 0.00
     - +0.5 ps at FF in ``func``, +5.0 ps in ``shift`` (sign-off); +0.5 ps in ``shift`` with the shift budgets of 560d86c
     - none (global route)
     - 0 markers after the closing route (33 found); routing, DRC (53 of 264 windows) and LVS pass
     - 23,557 um2 die; no slew pin over 320 ps
   * - r40 top
     - ``orache_lac``
     - 0786115, on r40's partition; ECO of 0f1f7f0 (every signal net routed again)
     - full sign-off (SIGNOFF OPEN: levels and die area), recorded; the first ECO had stopped on DRT-1231 at a queue flop's scan input
     - +13.9 (placement), +2.0 (global route), +10.0 (sign-off, SS)
     - 0.00
     - +0.4 ps at FF (sign-off); 3,595 hold cells after the tree
     - none (global route)
     - 0 markers; the closing route removed 197 in four passes; routing, DRC (267 of 1,334 windows) and LVS pass
     - 128,584 um2 die; 83% placed utilization with the partitions; port skew 32.0 ps at SS, clock slew 39.1 ps at TT
   * - r40 flat
     - both
     - 52edf6a to 560d86c, ``make flat-timing`` on the two r40 sign-offs, both modes
     - flat timing at SS and FF in ``func`` and ``shift``, PASS; budget report OPEN on four short budgets
     - +1.8 (design and ports)
     - 0.00
     - +0.4 ps (design), +3.6 ps through the ports
     - not applicable
     - not applicable
     - scan simulation of 48 chains, reset check, ``make check-views`` (13 items) and ``make check-views-fails`` (16 cases) pass; target check (10 passed, 1 open) and its IR sum (2.30% VDD, 1.95% VSS) pass
   * - r40 rule
     - both
     - 96b1408, both sign-offs again on r40's databases with the scan-enable bench of the new scan enable rule; the top's synthesis gives r40's netlist byte for byte
     - full sign-offs: ``lac_pipe`` OPEN (die area only, 28 passed), ``orache_lac`` OPEN (levels and die area, 28 passed)
     - +5.8 (``lac_pipe``), +10.0 (``orache_lac``)
     - 0.00
     - +0.5 ps and +0.4 ps at FF
     - not run (layout of r40)
     - as r40
     - as r40; mutants 27 of 30 and 28 of 30, coverage 100%

