r24: lac_pipe with a macro clock feed of its own, its ECO among fixed clock wires, and a partial sign-off
========================================================================================================

Run r24 rebuilt the partition from its placement with the new clock stage of commit bede41c (``make gds`` at 8 threads, the placement of r20 unchanged): each channel between two macros gets a clock feed of its own from the register tree's root net, and late register leaves move to a tree driver within 30 um (doc/plan.rst, Clock tree). The make run was stopped when its ECO stage started, and the ECO was run in scratch folders instead, first from a copy of the stage's script with the kept clock wires fixed, then from the committed script of commit 072640c (``BUILD=build/pipe_eco2 ... openroad flow/eco.tcl``, 8 threads, on the make run's routed database). Its result was filled with ``flow/finish.tcl`` and judged by ``signoff run`` with a scratch copy of ``signoff/lac_pipe.toml`` whose only change is the database path, ``--only grid,routing,power,ir,parasitics,slack,clocks,electrical``. No GDS was streamed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - other figures
   * - tree, after repair (estimates)
     - +29.2 ps
     - -48.6 ps (input ports)
     - macro clocks -4.4 to +12.6 ps from their target 50 ps ahead (r20: 48 to 65 ps late); registers 247.2 to 302.0 ps at SS on the M5 estimate (r20: 262.8 to 322.1 ps); 48 leaves moved, 5 buffers removed; 1,360 HB4xp67 hold cells (r20: 1,428); 10,382 um2, 46%
   * - global route (estimates, no repair)
     - -30.0 ps (gating check of ``u_response_gate`` from ``rsp_session_write``)
     - -49.7 ps
     - no overflow, 361,133 um
   * - detailed route
     -
     -
     - 0 markers after 14 passes, 37 minutes: 13691 3674 3039 464 162 129 45 21 15 15 6 6 2 0
   * - extracted, before the ECO's repair
     - -37.4 ps, one endpoint
     - -66.1 ps, 187 endpoints (worst ``rst_n`` and ``rx_valid`` inputs)
     - register clocks 243.8 to 355.7 ps at SS, mean 289.5 ps, 18 registers more than 40 ps after the mean (r20's extracted tree had the shifter's window registers up to 100 ps after the rest)
   * - ECO, estimated after repair
     - +0.1 ps
     - -8.0 ps (2 endpoints)
     - 12 SLVT cells, two delay stages on the response gate (its 282 registers -4.8 ps from the mean), 478 cells added or resized

ECO routes on this database:

.. list-table::
   :header-rows: 1

   * - ECO route
     - markers by pass
     - after routing (extracted)
   * - every signal net on a fresh global route, kept clock wires fixed, clock nets beside repaired cells freed (scratch copy of the script)
     - 13171 2139 1570 377 178 79 43 39 36 31 8 8 3 ... 1 (64 passes)
     - setup -37.9 ps, hold -9.1 ps, 5 slew violations; 363 clock wires fixed; the marker left was a short of the freed root net ``clknet_0_clk_regs`` against session way 1
   * - the same, clock trunks kept too (commit 072640c's script)
     - 13776 2335 1554 311 180 126 77 47 47 5 4 4 2 ... 1 (64 passes)
     - setup -29.2 ps (TNS -924 ps), hold -11.4 ps (5 endpoints), 4 slew violations; 421 clock wires fixed, 0 of them changed by the router
   * - a second round on that result, repair then route among kept wires (``ECO_ROUTE=changed``)
     - 7923 2151 1753 1543 1439 1364 1236
     - stopped after 7 passes (4 minutes each), as the routes among kept wires of runs r18 and r20 did; its repair had swapped 878 cells to SLVT (3.5%)

The stage stops on a route that ends with more markers than the full route (1 against 0), so the second row left ``5_eco_failed.odb``, which is the database judged below.

Sign-off items (partial, build/signoff/lac_pipe_r24):

::

   PASS  grid, parasitics, power (76.89 mW at TT)
   ir          drop/VSS 0.43171 % (at most 0.5), drop/VDD 0.42714 % (at most 0.5)
   clocks      port_skew/func/SS 0.032349 ns (at most 0.044445), 0 of 1186 port registers over;
               TT 30.0 ps, FF 28.8 ps; tree skew 107.6 ps at SS (r18: 217 ps); clock slew 16.6 ps at TT
   slack       setup/func/SS -0.033581 ns, rsp_template[161] to response_template[161], 144 of 11093 endpoints
               hold/func/FF -0.008976 ns, rst_n to reset_n, 2 of 11093 endpoints
   electrical  slew/func/SS 4 pins over, worst _23223_/A1 350 ps (at most 320 ps)
   routing     Corner_Spacing/M4 _00467_ against clknet_6_46__leaf_clk_regs; Metal_Spacing/M4 _10556_ against session way 1

Against run r18, the partition's last full sign-off: the IR drop of the redrawn grid is measured for the first time with every strap a supply pin and is within the partition's 0.5% share; port skew passes (88 ps before); hold went from -52.4 ps on 204 flop-to-flop endpoints to -9.0 ps on two input ports; the tree's skew halved.

The setup misses are the ``rsp_template`` inputs, each through two HB4xp67 hold cells (131 and 141 ps at SS) and its port buffer. Timed at FF on the same parasitics, ``rsp_template[161]`` to ``response_template[161]`` has +65.4 ps of hold slack, and each cell gives about 45 to 50 ps there, so one cell would hold it with about 15 ps to spare. The ECO repairs setup with buffer removal turned off, so nothing takes the second cell out. The next step is an ECO move that removes hold cells from setup-failing paths where the FF hold slack covers the cell's delay with margin, in place of more threshold swaps.

Not run: the function and logic checks, DRC, LVS and the stream on this database, the partition's views from it, flat timing. ``make gds`` was not completed, so ``build/lac_pipe`` holds no ECO database of this run.
