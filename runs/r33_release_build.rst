r33: make signoff from an empty build folder
============================================

Run r33 is ``make signoff`` (``scripts/signoff_all.sh``) at commit 09d51dd, started in a fresh checkout of main with an empty ``build/`` and 8 threads. It rebuilt both levels from the committed files, without a hand step: the partition from synthesis to GDS with its ECO, its views, and the top from synthesis to GDS with its ECO on those views. The partition's full sign-off was also run beside the top's build, as soon as its GDS was written (``signoff run signoff/lac_pipe.toml -j 6 --record``, folder ``build/signoff/lac_pipe_r33``). It is the first partition built under the ``rst_n`` budget of ``-min 95`` and ``-max 590`` and the first top built on views written without the port loads.

The partition
-------------

.. image:: r33_lac_pipe_final.png
   :width: 700
   :alt: lac_pipe as routed in run r33, the four delay register files and the four session SRAMs along the north edge, the parser in the west column, the lookup's registers in the SRAM channels and along the south band, the header builder and byte shifter in the east column

.. list-table::
   :header-rows: 1

   * - stage
     - r33
     - r27 (the last signed-off partition)
   * - placement
     - +100.8 ps, 10,126 um2, 45%
     - same flow, same figures
   * - clock tree
     - 1,391 hold cells; registers 254.2 to 300.9 ps, mean 278.0 ps at SS; macro feeds -3.6 to +13.9 ps from their targets
     - 1,360 hold cells
   * - global route
     - no overflow (11 extra passes), setup -19.7 ps, hold -33.9 ps
     - setup -30.0 ps, hold -49.7 ps
   * - detailed route
     - 0 markers in 31 passes, 1 h 05 min (13292 3534 2923 420 126 94 67 42 36 36 10 10 6 6 3 3 3 4 4 2 2 1 1 1 1 1 1 1 1 1 0)
     - 0 markers in 14 passes
   * - ECO, before repair (extracted)
     - setup -13.7 ps, hold -27.5 ps (166 endpoints), 14 slew pins
     - setup -37.4 ps, hold -66.1 ps (187), 38 slew pins
   * - ECO, estimated after repair
     - setup +0.2 ps, hold +0.1 ps, 1 slew pin, 410 cells added or resized
     - setup +0.1 ps, hold -7.3 ps (1)
   * - ECO route of every signal net
     - 0 markers in 23 passes, clock wires unchanged
     - 0 markers in 21 passes
   * - ECO, after its route (extracted)
     - setup -25.4 ps (TNS -926 ps), hold -4.1 ps (8), 35 slew pins
     - setup -24.0 ps, hold -9.3 ps (1), 4 slew pins
   * - ECO, after the routed threshold swap
     - setup +10.1 ps, hold -4.2 ps (9), 11 slew pins, 642 SLVT cells (2.6%)
     - setup +10.3 ps, hold -8.2 ps (1), 1 slew pin, 797 SLVT cells (3.2%)
   * - whole ECO stage
     - 77.6 min
     - 47.5 min

The full sign-off ends ``SIGNOFF FAIL lac_pipe (not signed off): 24 passed; failed: clocks; open: slack, electrical, goals``. LVS, DRC (53 of 264 windows), routing, IR drop (0.43% VDD and 0.35% VSS against 0.5%), port skew (26.8 ps against 44.4 ps), equivalence, the gate-level simulation, the bench, coverage (100% of lines and branches) and mutants (90% of all, 95% of control) pass. Setup is +8.8 ps at SS. The lines that fail:

::

   FAIL  clocks       slew/func/TT: 140.39 ps (at most 60), u_lookup.way_tunnel[2][4]$_DFF_P_/CLK; 7 of 5114 pins over
   OPEN  electrical   slew/func/SS: 11 pins over; worst _20857_/A 0.6625 ns (at most 0.32), _20755_/A 0.6308 ns
   OPEN  slack        hold/func/FF: -0.002731 ns, scan_in[3] to response_template[125]$_DFF_P_/SI; 2 of 11093 endpoints miss
                      hold/shift/FF: -0.026775 ns, rst_n to reset_n$_DFF_P_/D; 1 of 11077 endpoints miss
   OPEN  goals        die_area_um2: 23557 (at most 20000)

Each miss was traced on the sign-off's own database and parasitics:

- Clock slew. One leaf net, ``clknet_leaf_187_clk_regs``, has its BUFx8 east of session way 3 at x = 151.5 um and seven of its eight registers in the channel west of that SRAM at x = 122.8 to 129.2 um. The tree builder clusters sinks without regard to the macros, so the net must go round the SRAM, which blocks M1 to M4. It was 107.6 um long after the detailed route and 137.1 um after the ECO, on M2 and M3, for a span of 31.9 um. No other of the 654 clock nets is longer than 2.3 times its span. r27 had no such cluster.
- Slew. All 11 pins are the ends of nets from the placement buffers at the west column's south end (x about 46 um) to inverters in the east column (x about 152 um). The ECO's fresh global route sent them round the south band: ``net3351`` was 154.6 um after the detailed route and 262.9 um after the ECO's route (span 118 um), ``net3494`` 123.6 and 261.1 um, ``net3492`` 131.0 and 257.6 um, most of it on M2 and M3. Their drivers are already SLVT BUFx3 cells. This is the class of run r30 (280 um, 671 ps), which a wire length limit before the route (r29) and a slew repair on the ECO's global route (r30) did not close.
- Hold in ``func``. ``scan_in[3]`` drives the first flop of its chain, a bit of the response register, over a 16 fF wire from its port buffer. That register's clock comes through the response clock gate and its two delay stages, 13.3 ps after the mean at FF. The ECO repaired hold before its route (+0.1 ps estimated), and its route took 2.7 ps back. No hold repair follows the ECO's route.
- Hold in ``shift``. The shift constraints give every input a minimum of 0 ps, while the functional constraints give ``rst_n`` a minimum of 95 ps from flat timing. The ECO repairs hold in ``func`` only, so ``rst_n`` got no hold cell, and in ``shift`` its path from the port buffer to ``reset_n`` misses by 26.8 ps. In r27, with a ``func`` minimum of -35 ps, the hold cells on this path served both modes. The top's reset register reaches the partition over the same wire in both modes, so the shift constraints must give ``rst_n`` the same minimum.

Follow-up on the partition's misses
-----------------------------------

These ran in scratch folders beside the top's build, on copies of r33's databases, with 6 threads.

- Tree stage. ``flow/clock.tcl`` now moves each register that a macro cuts off from its leaf buffer (both L-shaped routes between them cross a macro) to the nearest leaf of the same clock root within 40 um that it reaches directly. Run on r33's ``3_place.odb``, it moved 10 registers right after the tree builder, and on the finished tree database no register is cut off from its leaf (the same check found exactly the seven registers above on r33's tree database). The tree stage then gave 1,392 hold cells (r33: 1,391) and registers from 254.2 to 305.9 ps (r33: 300.9 ps), and the global route had no overflow, with setup -25.5 ps and hold -39.1 ps (r33: -19.7 and -33.9 ps), which the ECO repairs. It has not been routed.
- Shift constraints. ``rst_n`` keeps its functional minimum of 95 ps in ``shift``, because the top's reset register reaches it over the same wire in both modes. ``signoff run signoff/lac_pipe.toml --only slack`` on r33's database with that change gives hold in ``shift`` of +2.6 ps at FF (+6.9 ps at SS), where it was -26.8 ps, and leaves ``func`` as it was (-2.7 ps at ``scan_in[3]``).
- A second ECO round on r33's ``5_eco.odb`` with ``ECO_ROUTE=changed`` (the ECO as committed, its routed wires kept). Its first try stopped at legalization (DPL-0033), because ``repair_design`` had resized two fixed channel mouth buffers, ``mouth_380`` and ``mouth_384``, onto their fixed neighbours. With the fixed cells given back their masters after the repairs, it added or resized 95 cells, 2 of them hold buffers, estimated setup +5.4 ps and hold +0.3 ps, and left 9 of the 11 slew pins, because repair estimates those nets from placement, where they are 118 um long and within the limit. It then routed 2,563 nets among 23,497 kept wires, 95 changed cells and the nets of their neighbours, and stalled: 6308 1291 969 646 528 508 483 markers in 7 passes, when it was stopped. A route among kept wires of that size does not converge in the partition, as in runs r18, r20 and r24. The change to the ECO was not committed.

The top
-------

.. image:: r33_orache_lac_final.png
   :width: 450
   :alt: orache_lac as routed in run r33, the four partitions with their contents coloured by unit, the spine between u_pipe1 and u_pipe2 with its four template macros in one row and the Ns counter file between the pairs

The top was built on r33's partition views, which ``make`` wrote from the partition's final database, one corner per session and without the port loads.

.. list-table::
   :header-rows: 1

   * - stage
     - r33
     - r28
   * - placement
     - +7.1 ps, 104,637 um2 with the partitions, 82%
     - 
   * - clock tree
     - 2,249 hold cells; partition insertion 261.8 ps at SS, 166.7 ps at FF; outer registers -13.5 to +15.5 ps from the mean at SS
     - 
   * - global route
     - no overflow, setup +0.6 ps, hold +5.3 ps
     - 
   * - detailed route
     - 0 markers in 6 passes (9689 2138 1774 138 1 0), 55 min
     - 0 markers in 10 passes, 1 h 01 min
   * - ECO, before repair (extracted)
     - setup -58.2 ps (TNS -1,403 ps), hold -12.7 ps (10 endpoints), 9 slew pins
     - 
   * - ECO, after its threshold swap and repairs (estimated)
     - setup +11.4 ps, hold +10.0 ps, no slew pin, 484 SLVT cells (1.6%)
     - 
   * - ECO route of 8,215 changed nets among 26,929 kept wires
     - 0 markers in 7 passes (12003 1170 768 46 2 2 0)
     - 0 markers in 7 passes
   * - ECO, after its route (extracted)
     - setup +16.9 ps, hold +6.4 ps, no slew pin; 60.0 min for the stage
     - setup -1.5 ps, hold +1.4 ps; 63.9 min

The full sign-off (``make signoff-top``, folder ``build/signoff/orache_lac``) ends ``SIGNOFF FAIL orache_lac (not signed off): 26 passed; failed: drc, clocks; open: levels, goals``. Setup (+16.9 ps at SS) and hold (+6.4 ps at FF) pass in both modes, and so do slew, routing, LVS, IR drop (1.60% VSS and 1.88% VDD against 2.5%), the bench, coverage and mutants (28 of 30). The lines that fail:

::

   FAIL  clocks   port_skew/func/SS/clk: 0.047687 ns (at most 0.044445), u_spine.config_data[0]$_DFF_P_/CLK at 0.5863, mean 0.634; 1 of 17 port registers over
   FAIL  drc      pending/*: nothing fails under the pending row orache_lac:drc:*: remove the row
   OPEN  levels   lac_pipe: build/signoff/lac_pipe/report.json says FAIL
   OPEN  goals    die_area_um2: 1.2858e+05 (at most 1.2e+05)

- DRC passes on its 267 of 1,334 windows: the partition's clock pin, now one M5 track wide, no longer gives the two M5.W.3 markers of run r28, so the pending row is removed.
- Port skew. One of the top's 17 port registers, ``u_spine.config_data[0]``, is clocked 47.7 ps before the mean arrival at SS against the 44.4 ps allowed (40.6 ps at TT and 36.5 ps at FF, both within the limit). In run r28 the worst port register was 42 ps from the mean. The register is the head of the spine's scan chain 35 (its ``SI`` comes from ``scan_in[35]``, its ``D`` from ``req_config_data[0]`` of ``u_pipe0``) and stands in the channel between ``u_pipe0`` and ``u_pipe1`` at (47.3, 456.8) um. It hangs on the trunk of the outer registers (``clknet_outer_north_leaf_1``), which the tree stage balanced on placement estimates to -13.5 to +15.5 ps from the mean at SS. Once routed this leaf comes 47.7 ps early, and no stage after the route balances the outer leaves again. The ECO already delays the clock gates' branches on the extracted wires, and the same step on the outer leaves is the fix in view.
- A mutant of the top's draw survives that r28's draw did not contain: the response gate's enable of ``u_pipe1`` stuck at 1, so that the response register loads in every cycle. At the top the spine's response output stages hold their last response, or the session entry of a write, between valid responses, and the response register loads both of those in the design as well, so no top-level port tells the two apart. The partition bench (``tb/lac_pipe_tb.sv``, task ``withheld_responses``) drives responses with ``rsp_valid`` low and checks that they are ignored, but this mutant was not drawn in the partition's run. That the top cannot tell it apart is reasoning, not a proof.

The project's own checks
------------------------

``make signoff`` then ran the project's checks on the two final databases and the two sign-off folders. Each passed:

- ``make scan-sim``: all 8 chains of the partition and all 40 chains of the top (32 through the four copies), 0 wrong bits.
- ``make check-targets``: 10 passed, 1 open (the partition's starting utilization, 43.8% against 53%). The static drop of both levels added is 2.303% on VDD (1.876% + 0.427%) and 1.952% on VSS (1.600% + 0.352%) against 3%. Latency is 18 cycles and the spine round trip 6 cycles on every pipe.
- ``make flat-timing``: PASS. The worst setup slack of the whole design is +17 ps at SS, and the worst hold slack +3.7 ps at FF. Through the ports of the four copies the least setup slack is +29 ps (``scan_out`` of ``u_pipe0``) and the least hold slack +14 ps (``rx_sop`` of ``u_pipe0``).
- ``make reset-x-check``: PASS, and the 200-cycle reset was rejected as it must be.

``scripts/signoff_all.sh`` ended ``2 steps failed: signoff_pipe signoff_top``, the two sign-off verdicts above. ``make budget-report FLAT_RUN=r33`` regenerated the budget table of the integration notes from this flat timing. Every port has positive flat slack in every copy, but four final budgets do not cover their worst copy's flat delay: the ``tx*`` maximum (``tx_data`` of ``u_pipe0``, by 86 ps), the ``req_*`` minimum (``req_config_data`` of ``u_pipe1``, by 48 ps), the ``rst_n`` maximum (``u_pipe2``, by 12 ps) and the ``scan_out*`` maximum (``u_pipe0``, by 98 ps). The partition met each of these ports with room to spare, so the flat paths pass.

After the run, ``make views`` and ``make check-views`` ran on r33's final databases at commit 7250dea, with ``make -o`` on the four final databases and streams so that the flow changes committed since 09d51dd did not rebuild them. The views therefore carry the shift constraints' new ``rst_n`` minimum. ``make check-views`` passed all 13 items. The partition's Liberty views match the routed partition within 1.0 ps on the five port arcs at each corner:

::

   clock to output  req_config_data[0]     routed    384.7 ps  model    385.2 ps  difference    0.5 ps
   clock to output  tx_data[0]             routed    444.8 ps  model    445.8 ps  difference    1.0 ps
   setup            rsp_template[0]        routed    876.2 ps  model    876.2 ps  difference    0.0 ps
   hold             rsp_session_index[0]   routed    -76.5 ps  model    -76.5 ps  difference    0.0 ps
   check_views: 13 items, 13 passed, 0 open, 0 failed

``make check-views-fails`` on the same views rejected all 16 bad views as expected (``run_cases: 16 of 16 cases as expected``).

At commit 8478997, with the shift constraints' ``rst_n`` minimum, the partition's full sign-off on r33's database ends ``SIGNOFF OPEN lac_pipe (not signed off): 24 passed; open: slack, clocks, electrical, goals`` (folder ``build/signoff/lac_pipe_r33b``, ``--record``): hold in ``shift`` passes, and every miss left stands in the pending list. ``signoff run --release`` ran at both levels on r33's databases and ends ``SIGNOFF FAIL``, as it must with open items. The partition's release run failed on slack, clocks, electrical, goals and on the record, whose hold figure (-26.8 ps at 09d51dd) the shift change had moved to -2.7 ps; the record was then written again by the run above. Not run on r33: a second draw of DRC windows.

Run r34: the partition with the tree stage's fix
------------------------------------------------

Run r34 took r33's placement (``3_place.odb``) through the clock tree, global and detailed route, ECO and fill in a scratch folder at 6 threads, with ``flow/clock.tcl`` of commit 2145e41 and the other stage scripts of 09d51dd. Its full sign-off ran on a copy of its databases at commit 8478997 (folder ``build/signoff/lac_pipe_r34`` of a second checkout), not through ``make``. The detailed route ended at its 32-pass cap with 1 marker, and the ECO's route ended with 0 in 17 passes. The ECO ended with setup +10.2 ps, hold -3.1 ps on 24 endpoints and 6 pins over its slew limit, 581 SLVT cells (2.3%).

::

   FAIL  clocks       pending/slew/*: nothing fails under the pending row lac_pipe:clocks:slew/*: remove the row
   OPEN  electrical   slew/func/SS: 6 pins over; worst _20848_/A 0.5051 ns (at most 0.32), _20807_/A 0.4049 ns
   OPEN  slack        hold/func/FF: -0.001824 ns, rsp_template[221] to response_template[221]$_DFF_P_/D; 12 of 11093 endpoints miss
   OPEN  goals        die_area_um2: 23557 (at most 20000)
   FAIL  record       hold_slack_ns: -0.001824, recorded as -0.026775

No clock net of r34 is longer than 2.4 times its span, and the clock slew passes, so the tree stage's fix removes that class. Hold in ``shift`` passes. The record check compared with the second checkout's copy of the record, written before the shift change. Hold in ``func`` (the ECO's route taking back a few picoseconds on the response register's inputs) and the slew of the nets that the ECO's fresh route detours remain, in a different place and size from r33, as the two classes vary from run to run. r34 is not the partition of a recorded pair, and the top was not built on it.
