r30: lac_pipe rebuilt under the budgets of run r28, and a slew repair on the global route
========================================================================================

Run r30 rebuilt the partition from its floorplan with ``make route THREADS=8`` at the state of commit f4d2482: the budgets set again from the flat timing of run r28 (``rx_*`` max 480, ``req_*`` min -125, ``rst_n`` 95 to 590) and the clock pin one M5 track wide. The ECO was run three times on its route, the first through make and the other two in scratch folders at the same thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - other figures
   * - placement
     - +100.8 ps
     -
     - 10,126 um2, 45%
   * - tree, after repair (estimates)
     - +23.5 ps
     - -36.1 ps
     - 1,446 hold cells (r27: 1,310; the new ``req_*`` minimum took about 136)
   * - global route (estimates)
     - -20.8 ps
     - -34.7 ps
     - no overflow (M2 29.2%, M3 31.0%, M4 24.8%, M5 13.6%)
   * - detailed route
     -
     -
     - 0 markers after 28 passes, 45 min
   * - extracted, before the ECO's repair
     - +6.0 ps
     - -33.5 ps (246 endpoints)
     - 10 slew violations (r27: -37.4 ps, -66.1 ps, 38)

ECO with a slew repair on the global route
------------------------------------------

The first ECO carried a new step: after its fresh global route of every signal net, and before its detailed route, ``repair_design`` ran again on the global route's parasitics with every placed cell locked, so that only new buffers would be placed. On the route of run r27 (a scratch run) it added 171 buffers and legalized, but the detailed route after it still had 276 markers after 25 passes (r27's own ECO route converged in 21) and was stopped. On r30's route it resized two mouth buffers, which the floorplan places FIXED, into their neighbours, and the stage stopped:

::

   eco: on the fresh global route setup WNS -86.0 ps, TNS -11953.8 ps at SS, hold WNS -41.6 ps at FF, 405 hold endpoints below zero at either corner, 37 slew violations
    mouth_370 (BUFx2_ASAP7_75t_L) overlaps mouth_368 (BUFx3_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

``-match_cell_footprint`` did not stop the resizing. A second scratch run held every existing cell with ``set_dont_touch`` instead, and the resizer then refused to buffer any net with such a load (``RSZ-3006 Failed to insert buffer before loads``). The step was taken out of the flow.

ECO as committed
----------------

The committed ECO (fresh global route of every signal net around the fixed clock wires, as in run r27) ran on r30's route in a scratch folder at 8 threads. Its route converged in 11 passes and 30 min, and the stage ended as follows:

::

   eco: after repair, estimated setup WNS 0.1 ps, TNS 0.0 ps at SS, hold WNS 0.0 ps at FF, 0 hold endpoints below zero at either corner, 0 slew violations
   eco: after routing setup WNS -23.7 ps, TNS -778.6 ps at SS, hold WNS -6.0 ps at FF, 36 hold endpoints below zero at either corner, 23 slew violations
   eco: after the routed threshold swap setup WNS 10.2 ps, TNS 0.0 ps at SS, hold WNS -6.0 ps at FF, 36 hold endpoints below zero at either corner, 16 slew violations

The routed database timed again from its SPEF gave hold misses of up to -8.1 ps at ``req_config_data`` outputs and up to -2.3 ps at ``beat_data`` D pins, and 16 slew pins, the worst 671 ps at ``_20868_/A``. The worst slew pins end nets from ``place`` buffers in the west column (x about 40 um, y 27 to 41 um) to single inverters in the header builder (x about 153 um). The ECO's route made them 239 to 279 um long, where the route stage had them at 139 to 174 um. The new ``req_*`` minimum had added about 100 hold cells on the configuration words, whose pins are on the south edge under the west column, at the west mouth of the band that these nets must take under the SRAMs.

Result
------

r30 is not kept. The ``req_*`` minimum went back to -35 ps, because the top's own hold repair closes the flat hold path of the requests on its side, and the partition was built again as run r32. The slew repair on the global route was dropped, so the slew pins stay a miss of the ECO's route.

Not run: fill, stream and sign-off of r30.
