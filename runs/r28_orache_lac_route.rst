r28: orache_lac rebuilt on the views of r27's partition
=====================================================

Run r28 rebuilt the top with ``make build/orache_lac/6_final.gds TOP_THREADS=8`` at commit ee898b1, from the partition views that the make run wrote from r27's final partition (``build/lac_pipe/6_final.odb``): abstract, and the SS and FF timing models each in a session of its own. The floorplan came out identical to r25's, so the placement was kept, and the run went on from the clock tree.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - other figures
   * - tree, after repair (estimates)
     - -14.1 ps (TNS -28.1 ps)
     - +9.9 ps
     - partition insertion 265.0 ps at SS and 169.0 ps at FF from the views; 10 delay stages at the root, spine registers +15.6 ps from the partitions' at SS and +5.7 ps at FF; outer link registers -15.8 to +8.8 ps from the mean at SS (195 delay stages); 2,443 hold cells (r25: 2,446)
   * - global route, after repair (estimates)
     - +1.5 ps
     - +8.9 ps
     - 609,849 um
   * - detailed route
     -
     -
     - 0 markers after 10 passes (9865 2109 1758 50 10 8 6 2 2 0), 1 h 01 min
   * - extracted, before the ECO's repair
     - -26.8 ps (TNS -385 ps)
     - -10.1 ps (8 endpoints)
     - 15 slew violations
   * - ECO, estimated after repair
     - +2.1 ps
     - +10.0 ps
     - 457 SLVT cells (1.5%) from the swap before repair, 317 cells added or resized, 9,583 nets to route among 25,541 kept wires

The ECO routed the changed nets among the kept wires, as in r25, and converged in 7 passes (14173 1283 803 29 7 7 0). After its route the extracted timing gave setup -1.5 ps (one endpoint, TNS -1.5 ps), hold +1.4 ps, no slew violation. The threshold swap after routing found no cell to swap on that path, so the stage ended at -1.5 ps. The whole stage took 63.9 minutes at 8 threads. ``make`` then filled and streamed the top (``build/orache_lac/6_final.gds``), and the partition's TT timing model was written for the sign-off.

Full sign-off of r28 (``signoff run signoff/orache_lac.toml -j 12 --record``, build/signoff/orache_lac), ``SIGNOFF FAIL orache_lac``, 25 checks passed:

::

   PASS  slack       setup/func/SS +12.5 ps (request_tunnel[18] to sequence_number[52]), output setup +5.3 ps,
                     hold/func/FF +1.4 ps, shift mode passes
   PASS  electrical, routing, ir (1.60% VSS, 1.88% VDD, at most 2.5%), clocks (port skew 41.8 ps at SS,
                     35.7 ps at TT, 32.1 ps at FF, at most 44.4 ps), equiv, gatesim, bench, mutants, power (351.9 mW)
   FAIL  lvs         every item passes; the pending row for r13's shorts fails as met and is removed
   OPEN  drc         2 of M5.W.3 at (113.44, 339.60) and (113.44, 339.79) in the spine; no M6.W.2 marker
   OPEN  levels      the partition's r27 sign-off fails
   OPEN  goals       die_area_um2 128,580 (at most 120,000)

Against run r13, the top's last full sign-off: the 902 M6.W.2 markers, the LVS shorts at the link edges, the setup miss in the Ns loop (-13.1 ps), the hold misses (-13.3 ps), the 84 slew pins and the port skew (77 ps) are all gone, and IR drop fell from 5.44% to 1.60% (VSS). The two M5.W.3 markers were not looked at. Not run on r28: flat timing across both levels, the scan simulation, the hand-off views check.
