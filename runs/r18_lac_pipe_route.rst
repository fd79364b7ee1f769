r18: lac_pipe routed with delay cells for input hold, and its first ECO stage
============================================================================

Run r16's detailed route did not converge, because some 2,900 BUFx2 hold buffers for the inputs' -35 ps minimum stood stacked at the ``rx_*`` and ``rsp_*`` pins. Run r18 rebuilt the partition from placement (``make route``, then ``make eco``, 8 threads) with the tree stage's hold repair allowed to use the kit's delay cells.

Tree stage
----------

The dont-use pattern ``*xp*`` bars the kit's HB delay cells along with the weak drives. At FF, HB4xp67 gives 47 ps against 14.6 ps for BUFx2, for 0.102 um2 against 0.073 um2, so hold repair, which picks the buffer with the most delay per area, takes HB4xp67 once the cells are freed. The first build left setup at -40.8 ps: three HB4xp67 in series on ``rx_data`` paths took 375 ps at SS once legalized, where repair had reckoned with less. Hold repair now keeps 50 ps of setup slack on the paths that it lengthens.

.. list-table::
   :header-rows: 1

   * - tree stage
     - hold cells
     - setup WNS at SS
     - hold WNS at FF
     - area
   * - r16, BUFx2
     - 4,381
     - -16.6 ps
     - not recorded
     - 10,559 um2, 47%
   * - r18a, HB4xp67
     - 1,808
     - -40.8 ps
     - -15.0 ps
     - 10,424 um2, 47%
   * - r18, HB4xp67 with 50 ps setup kept
     - 1,427
     - +30.5 ps
     - -44.9 ps (``rst_n`` to ``reset_n``)
     - 10,385 um2, 46%

The inputs need this much hold delay because their capture registers are clocked late against the mean at FF. Before repair, the 267 ``rx_*`` capture registers were clocked 11 to 25 ps after the mean at SS and 30 to 41 ps after it at FF, while the 282 response registers behind ``u_response_gate`` stood 10 to 28 ps before it at SS. An ``rx_*`` input therefore needs about 90 ps of delay at FF (the 35 ps minimum, 30 to 41 ps of late clock, 8 ps of uncertainty, the hold time and the 10 ps margin). The tree builder's ``-balance_levels`` option gave the same tree to the picosecond.

Routing
-------

The global route had no overflow (M2 28%, M3 31%, M4 25%, M5 14%), with -51.9 ps of setup and -70.8 ps of hold on its estimates. The detailed route converged in 14 passes and 38 minutes:

::

   13658 3590 2979 554 245 173 110 94 82 82 19 11 11 0

ECO stage
---------

The ECO stage (``flow/eco.tcl``) extracts the routed wires, swaps cells of failing setup paths to SLVT, repairs setup, slew and hold with the unchanged cells held in place, and routes again only the nets that changed. Its first runs on this database found two faults, both fixed in the script:

- Repair stopped with RSZ-0074 (a global route reaching 5 of 6 pins), because the guides kept in the database miss pins that share a routing cell. The stage now routes every net globally before repair.
- The incremental detailed route stopped with DRT-1231 on a flop's D pin (``u_shifter.window[336]``) among the restored wires, and the retry did not free that net, because it looked the instance up without the escaped brackets of its name. Freeing the 162 wires around that pin moved the fault to another flop's D pin, so the third attempt frees every wire and routes all nets on the new guides.

::

   eco: before repair setup WNS -36.5 ps, TNS -227.3 ps at SS, hold WNS -60.8 ps at FF, 453 hold endpoints below zero at either corner, 31 slew violations
   eco: SLVT round 1 swapped 103 cells, setup WNS 13.8 ps at SS
   eco: 33 hold endpoints left at FF, 32 buffered alone
   eco: 707 cells added or resized, 23727 held in place before legalization
   eco: after repair, estimated setup WNS 0.1 ps, TNS 0.0 ps at SS, hold WNS -12.9 ps at FF, 2 hold endpoints below zero at either corner, 0 slew violations

The run that finished routed every net again after repair (``eco_route full``). That route converged to no markers in 12 passes, but the repairs had been made on the old wires, and the new ones undid part of them:

::

   eco: after repair, estimated setup WNS 0.1 ps, TNS 0.0 ps at SS, hold WNS -12.9 ps at FF, 2 hold endpoints below zero at either corner, 0 slew violations
   eco: detailed route ended with 0 violations, the full route with 0
   eco: after routing setup WNS -31.9 ps, TNS -476.7 ps at SS, hold WNS -52.4 ps at FF, 204 hold endpoints below zero at either corner, 9 slew violations
   eco: wrote build/lac_pipe/5_eco.odb in 43.8 min

Sign-off
--------

``signoff run signoff/lac_pipe.toml -j 6`` on the stream of that database (12 minutes):

.. code-block:: text

   SIGNOFF FAIL lac_pipe (not signed off): 22 passed; failed: routing, slack, clocks, electrical, record; open: ir, goals
   fail setup/func/SS: -0.032332 ns, rx_data[199] to beat_data[199]$_DFF_P_/D; 69 of 11093 endpoints miss
   fail hold/func/FF: -0.052432 ns, u_shifter.window[97]$_DFF_P_/QN to u_shifter.window[353]$_DFF_P_/D; 204 of 11093 endpoints miss
   fail port_skew/func/SS/clk: 0.087731 ns (at most 0.044445), response_template[229]$_DFF_P_/CLK at 0.2341, mean 0.3218; 284 of 1186 port registers over
   fail slew/func/SS: 9 pins over; worst _23160_/A2 0.4272 ns (at most 0.32)
   fail drop/VDD: 922.26 % (at most 0.5), 6.46e+03 mV at output5154 (210.519, 71.01)

Routing, LVS, DRC, equivalence, gate-level simulation, bench, coverage, mutants and power passed. The routing failure is only that the pending row for r16's markers is no longer needed. Three faults came to light:

- Port skew. The 282 response registers behind ``u_response_gate`` came 88 ps before the mean at SS once routed, where the tree stage had estimated 10 to 28 ps. The tree builder hangs the gate early by the latency that it estimates for the gate's branch. The ECO stage now delays every clock gate, on the extracted wires, until its registers come within 15 ps of the mean; on this database that took three BUFx4 stages (-0.7 ps from the mean at SS).
- IR drop of 900%. The drop rose smoothly from the west edge to the east, because the supply was fed at one M5 strap only. The grid script that ends the macro straps below their macros rewrote each supply pin with the trimmed strap alone, and pdngen writes all straps of a net as shapes of one pin, so every other strap stopped being a pin. The script now writes the pin again with all its shapes (61 a net).
- Hold and setup after the full route, above.

The ECO stage was then changed to keep the routed wires of unchanged nets, with the guides that they follow, and to estimate the changed nets from placement. Its route among the kept wires still stopped with DRT-1231 on ``u_shifter.window[336]`` (estimated figures before that route: setup +0.1 ps, hold -5.4 ps, one slew violation). Cells that repair resizes keep their place and get new pins, which kept wires can cover, so the stage now also frees the nets of every cell within 1 um of a cell that repair added, resized or moved, and falls back to a full route if the route among kept wires fails. Run r20 rebuilt the partition with these fixes.

.. image:: r18_lac_pipe_final.png
   :width: 700
   :alt: lac_pipe routed in run r18, cells coloured by unit, with the parser in the west column, the session SRAMs and their channels across the middle, the delay line in the band and the byte shifter in the east column

Not run here: flat timing, the partition's views and their read-back check, and the scan shift simulation on this layout.
