r26 and r27: lac_pipe ECO with a threshold swap after routing, and its full sign-off
====================================================================================

Both runs start from the routed database of run r24 (``build/lac_pipe/5_route.odb``, unchanged) and run the ECO stage through ``make gds`` at 8 threads. Run r26 used a development state of ``flow/eco.tcl`` and ended with one router marker, so the stage kept a failed database. Run r27 is commit ee898b1, which ``make gds`` took to a stream, and the partition's full sign-off ran on it (``signoff run signoff/lac_pipe.toml -j 6 --record``).

The ECO changes, each from a cause found in r24 or r26:

- After the route and its extraction, the drivers of pins over the slew limit and the cells of paths that still miss setup are swapped to the SLVT cell of equal footprint and pin shapes. No wire changes. A swap that takes the hold slack of any path through the cell below zero, and below where it was, is taken back. In r24 the rerouted wires had raised four pins from 209-240 ps to 326-350 ps, and the ``rsp_template`` paths lost 35 ps to a second HB4xp67 that hold repair had added against the response gate's new delay stages.
- Hold endpoints that repair leaves get a cell in front of each input along the hold path, up to three cells a place, where r24 only tried the endpoint (``beat_sop`` from ``rx_valid`` stayed 7 ps short there, because its other inputs had no setup to give).
- Hold cells on paths within the setup margin are taken off where the FF hold slack covers their delay and the hold margin. It found 13 (r26) and 187 (r27) such cells, each costing 46 to 49 ps at FF against 22 to 50 ps of slack, and took none off.
- The partition's ECO route blocks M5 within 0.15 um of the macros' west and east edges (16 blockages, removed after the route). The last marker of r24 and of r26 was the same kind: a net ran on M4 up to session way 1's M4 obstruction at x = 87.24 um and stepped up to M5 37 nm short of it (``_10556_`` at y = 33.66 um in r24, ``_03667_`` at y = 48.38 um in r26). No clock wire of r24 lay in those strips.

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (commit 072640c)
     - r26
     - r27 (commit ee898b1)
   * - before repair (extracted r24 route)
     - -37.4 ps setup, -66.1 ps hold, 187 hold endpoints, 38 slew
     - same
     - same
   * - hold repair
     - no setup margin
     - setup margin 10 ps
     - no setup margin
   * - estimated after repair
     - +0.1 ps, hold -8.0 ps (2)
     - +0.1 ps, hold -7.3 ps (2)
     - +0.1 ps, hold -7.3 ps (1)
   * - ECO route markers by pass
     - 13776 2335 1554 ... 1 (64 passes)
     - 13688 2366 1534 292 141 104 57 38 38 1 ... 1 (64 passes)
     - 14081 2241 1457 308 149 92 22 20 20 4 4 2 ... 2 0 (21 passes)
   * - after routing (extracted)
     - -29.2 ps, hold -11.4 ps (5), 4 slew
     - -22.0 ps, hold -10.3 ps (26), 8 slew
     - -24.0 ps (TNS -833 ps), hold -9.3 ps (1), 4 slew
   * - after the routed threshold swap
     - (no such step)
     - +10.4 ps, hold -9.1 ps (26), 2 slew, 6 drivers and 418 cells swapped
     - +10.3 ps, hold -8.2 ps (1), 1 slew, 4 drivers and 781 cells swapped
   * - SLVT share
     - 12 cells
     - 436 cells, 1.8%
     - 797 of 24,734 cells, 3.2% (limit 28%)

The setup margin in hold repair (r26) left more endpoints near zero that the route then pushed below, so r27 went back to repair without it. The route of r27 took 47.5 minutes for the whole stage, and the router left all 420 fixed clock wires unchanged.

Full sign-off of r27 (build/signoff/lac_pipe), ``SIGNOFF FAIL lac_pipe``, 24 checks passed:

::

   PASS  lvs, drc, routing (no marker), equiv, gatesim, bench, structure, design, rtl, macros, ...
   ir          drop/VSS 0.42714 % (at most 0.5), drop/VDD 0.42714 % (at most 0.5)
   clocks      port skew 26.7 ps at SS (at most 44.4 ps), tree skew 103 ps, latency 291 ps, clock slew 17.3 ps
   slack       setup/func/SS +6.6 ps (rsp_template[64]), now met; the pending row fails as met
               hold/func/FF -6.2 ps, rst_n to reset_n$_DFF_P_/D, 1 of 11093 endpoints
   electrical  slew/func/SS and shift/SS: 1 pin over, _20820_/A 323.2 ps (at most 320 ps)
   goals       die_area_um2 23557 (at most 20000)
   routing     passes; the pending row fails as met
   power       76.94 mW at TT

The two pending rows that failed as met (setup and routing) are removed. What is left:

- Hold at ``rst_n``: the ECO's extraction gives the same path +7.0 ps of setup at SS and -6.5 ps of hold at FF. Its cells (HB4xp67, BUFx2, HB1xp67) are 2.3 to 2.6 times slower at SS than at FF, and a later capture clock costs about 1.7 ps at SS for each ps at FF, so no cell or clock move inside the partition closes both sides. The budget of ``rst_n`` (``-max 625``, ``-min -35``) must be set again from flat timing.
- Slew at ``_20820_/A``: a 117 um net from ``place3581`` (BUFx3, already SLVT) across the SRAM row, which the ECO route made longer. A wire length limit in the ECO's slew repair did not help (run r29, below).

The routed macro clocks of r27, timed on the ECO's extraction of its route (``5_eco_final.spef``): the register clocks span 248.5 to 351.5 ps at SS with a mean of 290.6 ps (153.3 to 232.6 ps, mean 179.4 ps at FF). The SRAM clock pins arrive at 233.0 to 247.1 ps at SS (134.2 to 143.5 ps at FF) and the register files' at 249.1 to 264.2 ps (153.8 to 156.2 ps), so the macros are clocked 27 to 58 ps ahead of the registers' mean at SS and 23 to 45 ps ahead at FF, against the plan's 50 ps.

Run r29 repeated r27's ECO in a scratch folder (``build/pipe_eco4``, 6 threads) from a copy of ``flow/eco.tcl`` whose only change is ``-max_wire_length 80`` on the slew repair, to buffer nets like the one above before the route. The repair found 473 long wires and inserted 540 buffers on 523 nets (r27: 94 buffers), 8,901 nets changed, and the route converged in 20 passes (13806 2292 1551 359 149 103 88 64 42 42 38 13 12 12 3 3 2 2 1 0). After routing, 12 pins were over the slew limit (r27: 4), and after the threshold swap 5 (r27: 1), with hold at -8.3 ps on 2 endpoints and setup +10.1 ps. More buffered long nets gave the fresh route more nets to lengthen, so the limit was not committed. The slew that the route adds is better met after the route, where the wires are known.

Not run on r27: flat timing, the hand-off views check, the partition's scan simulation. No sign-off ran on r29.
