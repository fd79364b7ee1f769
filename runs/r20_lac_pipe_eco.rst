r20: lac_pipe rebuilt with every strap a supply pin, and its ECO on kept wires
=============================================================================

Run r20 rebuilt the partition from its floorplan with the three fixes that run r18's sign-off pointed to (``make gds`` at 8 threads, commit 282f61d): the grid script writes each supply pin again with all 61 of its strap shapes, the ECO stage delays clock gates on extracted wires, and its route keeps the wires of nets that repair did not touch, with the nets of every cell within 1 um of a changed cell freed as well.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - other figures
   * - placement
     - +95.1 ps
     - not judged
     - 10,124 um2, 45%
   * - tree, after repair
     - +31.7 ps
     - -43.7 ps
     - 1,428 HB4xp67 hold cells, 10,385 um2
   * - global route (estimates, no repair)
     - -14.8 ps
     - -60.9 ps
     - no overflow
   * - detailed route
     -
     -
     - 0 markers after 15 passes, 37 minutes: 13534 3600 2912 464 174 128 107 102 102 102 21 5 4 4 0
   * - ECO, extracted, before repair
     - -12.4 ps
     - -61.0 ps
     - 210 hold endpoints, 17 slew violations
   * - ECO, estimated after repair
     - 0.0 ps
     - -15.6 ps
     - 39 SLVT cells (0.2%), 540 cells added or resized, one slew violation

::

   eco: u_response_gate.u_cell's 282 registers -7.7 ps from the mean at SS after 2 delay stages
   eco: 7078 more nets on cells beside the changed ones to route
   eco: 8136 nets to route, 17974 routed wires kept
   [ERROR DRT-1231] Pin u_lookup.pending_entry\[59\]$_DFF_P_/SI does not have access point
   eco: detailed route among the kept wires failed (DRT-1231), every net routed again

The route among kept wires started at 18,960 markers and 4,220 after its second pass, then stopped on a scan input without access point, although the nets of every cell within 1 um of a changed cell had been freed. Kept wires that cross a resized cell from farther away still cover its new pins, so the next step is to free the nets whose wire shapes overlap a changed cell, found from the wires themselves.

The stage then routed every net again in the same session, on a fresh global route. That second detailed route stalled:

::

   17227 7002 6393 4263 3986 3930 3870 3828

In r18 the same full route, as the session's first detailed route, went from 13,191 to none in 12 passes. The route was stopped after 8 passes, and no database, stream or sign-off came of this run. A failed route among kept wires now stops the stage instead of routing again in the same session, and the partition's ECO routes every net (``eco_route full``), the path that converged in r18, until the route among kept wires works.

Not run: the ECO's extracted figures after routing, fill, the stream, sign-off, the views and flat timing. The partition's latest sign-off is still run r18's.
