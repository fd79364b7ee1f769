r38: both levels with the closing route, built by make
======================================================

Run r38 is ``make signoff THREADS=8`` at commit 4d80f80, in a clone of main whose build folder held run r37's partition stages and run r36's top synthesis. Make reran only the stages whose inputs had changed by content. In the partition that was the repair stage, because its closing full route now runs whenever the stage runs, and its databases came out byte for byte equal to r37's:

::

   15cb45e7171a0dd6  r37/lac_pipe/5_repair.odb    15cb45e7171a0dd6  r38/lac_pipe/5_repair.odb
   a1e7a819972bc799  r37/lac_pipe/6_final.odb     a1e7a819972bc799  r38/lac_pipe/6_final.odb

The partition's views for the top were then written one corner a session, and the whole top was built on them from its floorplan, so r38 is the first pair in which both levels carry the repair stage with its closing route and the top carries the clock fixes of runs r35 and r36. At commit 81e97e0, which changes only the pending list and the plan, ``make gds top-gds`` in the same folder finds nothing to do.

.. image:: r38_orache_lac_final.png
   :width: 300
   :alt: orache_lac as routed in run r38

Top build
---------

The top's first detailed route was stopped by the kernel's out-of-memory killer (exit 137) while three trial sessions of 12 to 17 GB ran beside it, and ``scripts/signoff_all.sh`` marked its build step failed. Its sign-off step then built the top from the same global route, so the run went on without a hand step. The stages gave:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree
     - 2,375 hold cells; partition clock pins at 350.8 to 369.1 ps at SS; 2 registers moved off trunk nets; setup +10.9 ps, hold +10.0 ps (estimated)
   * - global route
     - no overflow; setup +5.7 ps, hold +3.0 ps
   * - detailed route
     - markers 9,880, 2,310, 1,888, 102, 12, 0
   * - ECO
     - setup -42.3 ps before, 767 cells to SLVT (2.6%), 62 delay stages on 25 outer leaves; after its route setup +12.6 ps, hold -1.5 ps at one endpoint; 54.6 min
   * - repair
     - round 1 swapped 2 cells (hold +2.7 ps); round 2 had nothing to repair; the closing route found 117 markers that the ECO's route had not reported and removed them in four passes (34.7 min)

The 117 markers are the class that failed the r36 top's sign-off. There the ECO left an 18 by 5 nm M3 gap between ``req_config_data[186]`` and ``scan_enable_484``, which the deck reads as M3.S.6. A check with the router's own rules (``drt::check_drc`` on r36's repaired database) reports that gap under the technology's 20 nm corner rule, and the closing route on a copy of that database removed it. Before that was seen, commit 12289c3 gave the top's closing route an extra 27 nm corner rule on M2 and M3. It was judged on copies and worked, at the cost of 334 more markers to clear, but it was not needed, and commit 355b2ab took it back before r38's top reached its repair stage.

Sign-off
--------

The partition's full sign-off ends ``SIGNOFF OPEN lac_pipe (not signed off): 28 passed; open: goals``, with the figures of r37, as its layout is the same. The top's first full sign-off, inside ``scripts/signoff_all.sh`` at commit 4d80f80, ended ``SIGNOFF FAIL`` only on the pending rows of r36's M3 marker: routing and DRC had passed, and the command fails a row with nothing left to excuse. With those rows removed (commit 81e97e0) it ends ``SIGNOFF OPEN orache_lac (not signed off): 27 passed; open: levels, goals``.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``lac_pipe`` r38
     - ``orache_lac`` r35
     - ``orache_lac`` r36 top
     - ``orache_lac`` r38
   * - setup at SS, func
     - +1.4 ps
     - +9.2 ps
     - +17.0 ps
     - +12.6 ps
   * - hold at FF, func
     - +1.1 ps
     - +6.1 ps
     - +1.6 ps
     - +2.7 ps
   * - clock slew at TT (limit 60 ps)
     - 27.5 ps
     - 85.7 ps
     - 46.4 ps
     - 44.1 ps
   * - port skew at SS (limit 44.4 ps)
     - 35.1 ps
     - 46.6 ps
     - 31.7 ps
     - 33.8 ps
   * - routing, DRC, LVS
     - pass (53 of 264 windows)
     - pass (267 of 1,334 windows)
     - fail (1 M3 corner marker)
     - pass (267 of 1,334 windows)
   * - IR drop, VDD and VSS
     - 0.43%, 0.35%
     - 1.88%, 1.60%
     - passes
     - 1.88%, 1.60%
   * - verdict
     - OPEN (goals)
     - FAIL (clocks; levels, goals open)
     - FAIL (routing, drc)
     - OPEN (levels, goals)

The top's mean register arrival is 668.7 ps at SS, 503.4 ps at TT and 407.2 ps at FF. Its port skew is 29.2 ps at TT and 28.7 ps at FF.

Project checks
--------------

``scripts/signoff_all.sh`` ended with two failed steps, the top's first build (above) and the top's sign-off, whose verdict was FAIL only because the pending rows of the r36 marker no longer had anything to excuse ("nothing fails under the pending row ... remove the row") in routing and DRC. The rows were removed at commit 81e97e0 and the top's sign-off was run again (``--record``). The project's own checks passed:

- ``make scan-sim``: the 8 chains of the partition and the 40 of the top shift their pattern with the traced length and sense.
- ``make check-targets``: 10 passed and 1 open (the partition's starting utilization). Static drop of both levels added is 2.304% on VDD and 1.955% on VSS.
- ``make flat-timing``: PASS with +12.6 ps of setup at SS and +2 ps of hold at FF over the whole design. Through the partition ports the least setup slack is +28.4 ps (``scan_out`` of ``u_pipe0``) and the least hold slack +5.4 ps (``req_config_data`` of ``u_pipe3``).
- ``make reset-x-check``: PASS, and the 200-cycle reset is rejected.

``make budget-report FLAT_RUN=r38`` regenerated the budget table of the integration notes. Every flat slack is positive, while three final budgets do not cover their worst copy's flat delay: the ``req_*`` minimum (``req_config_data`` of ``u_pipe1``, by 61 ps), the ``rst_n`` maximum (``u_pipe0``, by 37 ps) and the ``scan_out*`` maximum (``u_pipe0``, by 92 ps). The partition meets those ports with room that the budgets do not count, so the flat paths pass.

``make views`` built every hand-off view of both levels from r38's databases, and ``make check-views`` passed all 13 items. The partition's Liberty views are within 1.3 ps of the routed partition on the port arcs that it times, at each corner.

Release
-------

``signoff run --release`` ran at both levels on r38 (outputs ``build/signoff/lac_pipe.release`` and ``build/signoff/orache_lac.release``). The partition ends ``SIGNOFF FAIL lac_pipe (not signed off): 28 passed; failed: goals`` and the top ``SIGNOFF FAIL orache_lac (not signed off): 28 passed; failed: levels, goals``, because a release admits no open item. The die-area goals have had three outlines (runs r14 and r31) and stay missed, so release 1.0 is not signed off.

``make check-views-fails`` rejected all 16 bad views derived from r38's views. Not run on r38: the other checks that must fail on bad inputs (``make scan-sim-fails``, ``make check-targets-fails``, the flat timing script's bad cases), which read earlier runs' databases and whose inputs did not change in kind, and a rebuild from an empty build folder, which takes about five hours.
