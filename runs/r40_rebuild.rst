r40: both levels rebuilt on the mended configuration decoder
============================================================

Run r40 rebuilds both levels from an empty build folder after two changes to release 1.0. The configuration decoder now delays template and counter writes by seven cycles and never leaves the template copies different after a reset (commits 0ca7b68 and 8b54647), and ``scan_en`` is timed in the shift mode with no constant on it (commit 93ecb0b). The partition was built with ``make gds top-views THREADS=8`` at commit 7109335, whose partition inputs are those of every later commit of this run (the partition's synthesis was repeated at 0786115 and gave the same netlist byte for byte). The top was started with ``make top-gds`` at 0786115 on that partition.

.. image:: r40_lac_pipe_final.png
   :width: 700
   :alt: lac_pipe as routed in run r40, the delay register files and session SRAMs along the north edge, the parser in the west column, the lookup's registers in the SRAM channels and the south band, the header builder and byte shifter in the east column

The partition build
-------------------

The partition's RTL, constraints of its flow stages and flow scripts are those of release 1.0, but this machine's tools did not repeat run r39. Synthesis gives the same cell count as r39 in sign-off (19,809), while the clock tree database differs from r39's (SHA-256 94e5713311525371 against 222b08d974a26e46), and the detailed route took 80 minutes and 32 passes against r39's 28 minutes. The stages, with the figures that each printed:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - global route
     - no overflow (25.3% of resources used)
   * - detailed route
     - 0 violations after 32 passes (3,053 after the third)
   * - ECO
     - setup -24.0 ps at SS after its route, +10.9 ps after swapping 553 cells to SLVT (567 of 24,847 in all, 2.3%), hold -4.0 ps at FF on 37 endpoints, 57 minutes
   * - post-route repair
     - round 1: setup +6.6 ps, hold +1.1 ps at FF, no slew pin over; round 2 found nothing to repair; the closing route found 33 markers and removed them (25 minutes)

Sign-off
--------

The first sign-off of the partition (``signoff run signoff/lac_pipe.toml``) failed on two items:

::

   fail hold/shift/FF: -0.000467 ns (at least 0), scan_en to reset_n$_DFF_P_/SE; 1 of 16208 endpoints miss
   fail exceptions: 1, recorded as 2 (within 0.02)
   fail timed_endpoints: 28571, recorded as 23440 (within 469)

The record items follow from timing ``scan_en`` in the shift mode. Its case analysis is gone, so one exception fewer is counted and 5,131 more endpoints are timed, about one for each of the 5,114 registers' scan enable pins and the rest at clock gate test enables and SRAM enable gates. The hold miss is on the direct path from the ``scan_en`` port buffer to the scan enable pin of the partition's own reset register, with the port's minimum input delay of 0. In the top, ``scan_en`` reaches each copy through the top's scan enable tree. On r40's top at its tree stage (FF, shift constraints, placement parasitics) it arrives at ``u_pipe2/scan_en``, the earliest copy, at 664.5 ps, and that copy's mean register clock at FF is 418.0 ps (its clock pin at 245.8 ps, late, plus the 172.2 ps insertion delay of its timing model), so ``scan_en`` comes at least 246 ps after it. The partition's shift-mode minimum for ``scan_en`` is therefore 100 ps (commit 79d0f5b), in the constraints and in the sign-off configuration, and ``runs/signoff.csv`` was recorded with ``--record``. The sign-off after it:

::

   SIGNOFF OPEN lac_pipe (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - r40
     - r39
   * - setup at SS, func
     - +5.8 ps (``rsp_template[112]``)
     - +1.4 ps
   * - hold at FF, func
     - +0.5 ps (``rx_data[200]``)
     - +1.1 ps
   * - hold in shift, FF
     - +5.0 ps
     - +1.3 ps
   * - clock slew at TT (limit 60 ps)
     - 27.8 ps
     - 27.5 ps
   * - port skew at SS, TT, FF (limit 44.4 ps)
     - 31.5, 29.9, 29.0 ps
     - 35.1, 32.8, 31.6 ps
   * - worst slew (limit 320 ps)
     - 318.7 ps
     - 316.4 ps
   * - IR drop, VDD and VSS (limit 0.5%)
     - 0.43%, 0.35%
     - 0.43%, 0.35%
   * - routing, DRC, LVS
     - pass (53 of 264 windows)
     - pass
   * - power at TT, workload
     - 77.0 mW
     - 77.0 mW
   * - mutants, own bench
     - 26 of 30 (86.7%)
     - 26 of 30
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - die area (goal 20,000 um2)
     - 23,557 um2, open
     - 23,557 um2, open

The bench in this sign-off runs the mended decoder with the partition's netlist, including the new cases ``config_order`` and the reset sweep at the end of ``reset``, in RTL and on the synthesized and final netlists (gatesim 24 of 24).

A trial of the top
------------------

While the partition was routed, the top was taken to its global route in a separate build folder at 4 threads, on timing views made from the partition's detailed-route database (not its final one). Its placement missed setup by 5.1 ps, from ``u_spine.u_config.held[2]`` through the arbitration to the session entry index. The first form of the mend loaded the four queue slots straight from the arbitration's command mux, which put five loads on each command bit (the slots and the entry register) on the path that release 1.0 closed with one. Commit 8b54647 restores the command register of release 1.0 and copies it into a slot in the next cycle. The trial top then placed at +3.1 ps on the Ns loop, and its global route had no overflow, with setup at -4.4 ps and hold at +8.5 ps after the stage's repair. Its tree stage added 3,728 hold cells, 847 of them on the slot inputs, which the command register now drives directly.

The top build
-------------

The top of r40 placed at +13.9 ps at SS (83% utilization with the partitions), its tree stage added 3,595 hold cells (2,375 in r39), and its global route had no overflow, with setup +2.0 ps and hold +3.6 ps after the stage's repair. On its tree-stage database in the shift mode at FF every path from ``scan_en`` holds by 111 ps or more. The top's detailed route ended with 0 violations after 67 minutes (10,653 after its first pass, about 12 minutes a pass at first, against 50 minutes for the whole stage in r39). Its first ECO, at 0786115, repaired the routed top to an estimated +10.8 ps of setup and +10.0 ps of hold (429 SLVT cells of 35,490, 1.2%) and then routed the 16,301 changed nets among 23,860 kept wires, as every earlier top ECO did. That route stopped in its third pass:

::

   [ERROR DRT-1231] Pin u_spine.u_config.g_slot\[1\].data\[247\]$_DFF_P_/SI does not have access point
   eco: detailed route failed (DRT-1231)

The pin is the scan input of a decoder queue flop, one of the registers that the mend added, and a kept wire of a net that the repairs did not touch covers its access. The partition's ECO met the same error in runs r18 and r20 and has routed every signal net around its kept clock wires since run r21. Commit 0f1f7f0 gives the top that route too. The second ECO, ``make top-gds THREADS=8`` on the same routed top, repaired to the same estimate, then destroyed and routed all 16,301 signal nets again on a fresh global route with the 602 clock wires fixed, none of which the router changed:

::

   eco: detailed route ended with 0 violations, the full route with 0
   eco: after routing setup WNS 10.0 ps, TNS 0.0 ps at SS, hold WNS -21.9 ps at FF, 15 hold endpoints below zero at either corner, 5 slew violations
   eco: after the routed threshold swap SLVT 432 of 35490 cells, 1.2%
   eco: wrote build/orache_lac/5_eco.odb in 109.8 min

The route took four passes (12,176 violations after the first, 1,214 after the second) and about 90 of the 110 minutes, against 54 minutes for the whole ECO of r39, whose route covered only the changed nets.

The post-route repair then closed hold in two rounds and cleared the markers that routes among kept wires leave:

.. list-table::
   :header-rows: 1

   * - step
     - change
     - setup at SS
     - hold at FF
     - time
   * - after the ECO
     - 
     - +10.0 ps
     - -21.9 ps (15 endpoints)
     - 110 min
   * - repair round 1
     - 25 cells swapped, 14 delay cells, 56 nets routed among 40,119 kept wires
     - +10.0 ps
     - -3.8 ps (2 endpoints)
     - 46 min
   * - repair round 2
     - 3 cells swapped, 8 nets routed
     - +10.0 ps
     - +1.1 ps
     - 47 min
   * - closing route
     - 197 markers after its first pass, 0 after its fourth
     - 
     - 
     - 60 min


Sign-off of the top
-------------------

The top's full sign-off ran with ``--record``, because its recorded figures of run r39 no longer hold: ``scan_en`` is now timed in the shift mode (one exception fewer) and the decoder's queue adds registers, so the timed endpoints grow from 33,938 to 46,380 and synthesis gives the spine 22,832 cells against 19,342.

::

   SIGNOFF OPEN orache_lac (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - r40
     - r39
   * - setup at SS, func
     - +10.0 ps (the Ns loop)
     - +12.6 ps
   * - hold at FF, func and shift
     - +0.4 ps (``config_data[84]`` to a template capture register's scan input)
     - +2.7 ps
   * - setup in shift
     - +4.86 ns (``scan_en`` to the Ns file)
     - not timed from ``scan_en``
   * - clock slew at TT (limit 60 ps)
     - 39.1 ps
     - 44.1 ps
   * - port skew at SS, TT, FF (limit 44.4 ps)
     - 32.0, 28.5, 29.2 ps
     - 33.8, 29.2, 28.7 ps
   * - worst slew (limit 320 ps)
     - 317.8 ps
     - not in the r39 record
   * - IR drop, VDD and VSS (limit 2.5%)
     - 1.88%, 1.60%
     - 1.88%, 1.60%
   * - routing, DRC, LVS
     - pass (267 of 1,334 windows)
     - pass
   * - power at TT, workload
     - 353 mW
     - 352 mW
   * - mutants
     - 28 of 30 (93.3%)
     - 28 of 30
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The level check reads the partition's sign-off, which is OPEN on its die-area goal, and the top's own die-area goal is open as in r39. The bench in this sign-off includes the scan-enable bench's new laps with a three-cycle ``scan_en`` pulse (commit 3b2b2d8), in the coverage and mutant checks.

Flat timing
-----------

``make flat-timing`` read both sign-offs' netlists and parasitics, with r40's partition in all four copies, and now times both modes: setup at SS and hold at SS and FF in ``func`` and in ``shift``. It passes, with these worst slacks over the whole design (ps, or ns where marked):

.. list-table::
   :header-rows: 1

   * - run
     - worst slack
     - where
     - least through a copy's ports
   * - setup at SS, ``func``
     - +1.8
     - spine ``rsp_template[102]`` register to ``u_pipe0``'s response register
     - +1.8 (``u_pipe0`` inputs), +6.0 (``u_pipe3`` inputs)
   * - hold at SS, ``func``
     - +0.6
     - spine ``config_data[137]`` to the ``rsp_template[246]`` register
     - +12.6 (``u_pipe3`` outputs)
   * - hold at FF, ``func``
     - +0.4
     - spine ``config_data[84]`` to ``g_pipe[1].capture_template[184]``
     - +4.0 (``u_pipe3`` outputs), +10.0 (``u_pipe0`` outputs)
   * - setup at SS, ``shift``
     - +3.83 ns
     - ``scan_en`` to ``u_pipe1/tx_data[450]``
     - +3.83 ns (``u_pipe1`` inputs)
   * - hold at SS and FF, ``shift``
     - +0.6, +0.4
     - as in ``func``
     - as in ``func``

Each run took 2.6 to 3.4 minutes at 4 threads. Hold in ``shift`` gives the same paths as in ``func``, because no endpoint's worst hold path starts at ``scan_en``: it reaches every copy 217 ps or more after the copy's mean register clock at FF.

Budgets against flat timing
---------------------------

The budget report now reads all six runs. Against r40's flat timing the functional budgets behave as in r39, except that the ``rst_n`` maximum of 590 ps now covers every copy (570 ps in ``u_pipe0``), so its pending row was removed. The ``req_*`` minimum is 113 ps short at SS and 44 ps at FF in ``u_pipe3``, and the ``scan_out*`` maximum 81 ps short at SS in ``u_pipe2``. In scan shift, the first report found the partition's 40% budgets short wherever the top's own 4 ns come first:

::

   budget_report: the final max budget of scan_in*, scan_en does not cover scan_en in u_pipe1 at setup, SS, shift, margin -0.588 ns
   budget_report: the final max budget of rx* does not cover rx_data in u_pipe3 at setup, SS, shift, margin -0.091 ns
   budget_report: the final max budget of scan_out* does not cover scan_out in u_pipe2 at setup, SS, shift, margin -0.101 ns
   budget_report: the final max budget of tx* does not cover tx_data in u_pipe2 at setup, SS, shift, margin -0.056 ns
   budget_report: the final min budget of rx* does not cover rx_data in u_pipe2 at hold, FF, shift, margin -0.010 ns
   budget_report: the final min budget of req_* does not cover req_config_data in u_pipe3 at hold, SS, shift, margin -0.148 ns

The partition's shift budgets were therefore set from these figures (commit 560d86c): 4.2 ns at every port, 4.7 ns at ``scan_en``, and the functional minimum of -35 ps at ``rx_*``. The ``req_*`` minimum stays short in shift, for the reason that it does in ``func``, and is listed as ``budget_req_min_shift``. The ``scan_en`` minimum of 100 ps, set from the top's tree stage, holds: flat timing gives 217 ps at FF in ``u_pipe2``. The shift budgets are not inputs of the partition's layout, so only its sign-off was repeated, and the budget report run again:

::

   SIGNOFF OPEN lac_pipe (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   budget_report OPEN

In that sign-off the shift mode has +3.76 ns of setup at SS (``scan_en`` to a scan enable pin) and +0.5 ps of hold at FF, on the same ``rx_data[200]`` path as ``func`` now that ``rx_*`` has the same minimum in both modes. The record check passed unchanged. The top's level check, run alone afterwards on this sign-off (``--only levels``), stays open on the partition's die-area goal.

The project's checks
--------------------

On r40's databases ``make scan-sim`` passed all 48 chains (8.4 minutes), ``make reset-x-check`` passed and rejected a 200-cycle reset, ``make views`` built every hand-off view, ``make check-views`` passed its 13 items (the partition's Liberty views within 1.1 ps of the routed partition on the port arcs checked) and ``make check-views-fails`` rejected all 16 bad views. ``make check-targets`` first ran before the top's sign-off had written its report, and failed on the two IR items for want of it; run again afterwards, it gave 10 passed and 1 open (the partition's starting utilization, with the IR sum of both levels at 2.30% VDD and 1.95% VSS).

Not run
-------

The flat timing script's bad inputs were not run on r40. ``make scan-sim-fails`` rejected a cut chain on r40's databases, ``make check-targets-fails`` gave 28 of 28 cases as expected, and ``make budget-report-fails`` ran on its cases (17 of 17 as expected) and ``make model`` on the mended timing, both in the sessions of this run. ``signoff run --release`` was not run on r40, whose open items are those of r39. DRC runs on the sign-off's sampled windows only, and the SRAM timing views are typical only, so every timing figure is an estimate.
