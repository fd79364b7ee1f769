r39: release build from an empty build folder
=============================================

Run r39 is ``make signoff THREADS=8`` (``scripts/signoff_all.sh``) at commit 1217c4e, in a fresh clone of main whose ``build/`` pointed to an empty folder. Nothing was done by hand between its steps. Both levels went to GDS through every stage, the ECOs and the post-route repair included, both full sign-offs ran, and the scan simulation, the target check, flat timing and the four-state reset check followed. ``signoff run --release`` ran at each level on the same build folder, the partition's while the top was being built and the top's beside the top's plain sign-off, and ``make views``, ``make check-views``, ``make check-views-fails``, ``make budget-report`` and ``make pictures`` followed on it. Release 1.0 is this build.

.. image:: r39_orache_lac_final.png
   :width: 300
   :alt: orache_lac as routed in run r39, four partitions stacked north to south around the spine, each coloured by unit, and the spine's four template macros in one row between the inner partitions

The build
---------

At a fixed thread count every stage repeats exactly, and every database of r39 is equal byte for byte to the one of run r38, which was built in a folder that held older stages. The first 16 hex digits of each database's SHA-256:

.. list-table::
   :header-rows: 1

   * - database
     - r39
     - r38
   * - ``lac_pipe`` clock tree
     - 222b08d974a26e46
     - 222b08d974a26e46
   * - ``lac_pipe`` ECO
     - 3a997ecd800eeb01
     - 3a997ecd800eeb01
   * - ``lac_pipe`` repair
     - 15cb45e7171a0dd6
     - 15cb45e7171a0dd6
   * - ``lac_pipe`` final
     - a1e7a819972bc799
     - a1e7a819972bc799
   * - ``orache_lac`` floorplan
     - 606c1e8c77d4d8c0
     - 606c1e8c77d4d8c0
   * - ``orache_lac`` clock tree
     - 09ba86c8e90276fb
     - 09ba86c8e90276fb
   * - ``orache_lac`` detailed route
     - f69cb3ebbc86e066
     - f69cb3ebbc86e066
   * - ``orache_lac`` ECO
     - 600e3cb75a9fcae7
     - 600e3cb75a9fcae7
   * - ``orache_lac`` final
     - ce985a7d31594e96
     - ce985a7d31594e96

The GDS files differ only in the time stamps of their headers. The partition took 1 h 51 min from synthesis to GDS (detailed route 28 min, ECO 37 min, repair 39 min) and the top 3 h 00 min from synthesis to GDS (detailed route 50 min, ECO 54 min, repair 64 min, of which the closing route took 34 min). The top's detailed route had only the partition's release sign-off beside it and was not stopped, unlike r38's first attempt.

Sign-off
--------

Both full sign-offs, inside ``scripts/signoff_all.sh``, end on exactly what the pending list gives:

::

   SIGNOFF OPEN lac_pipe (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN orache_lac (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``lac_pipe``
     - ``orache_lac``
   * - setup at SS, func
     - +1.4 ps (``rsp_session_index[5]``)
     - +12.6 ps (the Ns loop)
   * - hold at FF, func
     - +1.1 ps (``rx_data[248]``)
     - +2.7 ps (``rsp_template[775]``)
   * - hold in shift, worst corner
     - +1.3 ps at FF
     - +2.7 ps at FF
   * - clock slew at TT (limit 60 ps)
     - 27.5 ps
     - 44.1 ps
   * - port skew at SS, TT, FF (limit 44.4 ps)
     - 35.1, 32.8, 31.6 ps
     - 33.8, 29.2, 28.7 ps
   * - worst slew (limit 320 ps)
     - 316.4 ps
     - 294.3 ps
   * - IR drop, VDD and VSS
     - 0.43%, 0.35% (limit 0.5%)
     - 1.88%, 1.60% (limit 2.5%)
   * - routing, DRC, LVS
     - pass (53 of 264 windows)
     - pass (267 of 1,334 windows)
   * - power at TT, workload
     - 77.0 mW
     - 352.2 mW
   * - mutants, own bench
     - 26 of 30 (86.7%), 2 more proved equivalent
     - 28 of 30 (93.3%), 2 set aside
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - die area (goal)
     - 23,557 um2 (20,000), open
     - 128,584 um2 (120,000), open

The partition's mutant check counts 27 of 30 (90%) in the plain run, where its partition bench kills the fourth survivor of the own bench, the reset value of ``req_tunnel`` with bit 1 inverted.

Release
-------

The release sign-offs (outputs ``build/signoff/lac_pipe.release`` and ``build/signoff/orache_lac.release``):

::

   SIGNOFF FAIL lac_pipe (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL orache_lac (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

A release admits no open item, so the die-area goals fail at both levels and the top's level check fails because the partition is not signed off. The die-area goals and the partition's starting utilization have had three different outlines (runs r14 and r31), each of which overflowed its global route at 53%, so release 1.0 is declared at commit 1217c4e as not signed off, with these misses listed in ``signoff/pending`` and the README. The partition's release mutant score counts its own bench alone, 86.7% against 85%.

Project checks
--------------

Every step of ``scripts/signoff_all.sh`` passed (``signoff_all: every step passed``). The project's own checks gave:

- ``make scan-sim``: 8 chains of ``lac_pipe`` and 40 of ``orache_lac`` shift their pattern with the traced length and sense (3.6 min).
- ``make check-targets``: 10 passed and 1 open, the partition's starting utilization (43.8% against 53%). Outline 1.94:1, channels 9.97 to 10.02 um, wires up to M5 and M7, SLVT 2.8% and 2.6%, drop of both levels added 2.304% on VDD and 1.955% on VSS, latency 18 cycles and round trip 6 cycles on every pipe.
- ``make flat-timing``: PASS, setup +12.6 ps at SS and hold +2.4 ps at FF over the design. Through the partition ports the least setup slack is +28.4 ps (``scan_out`` of ``u_pipe0``) and the least hold slack +5.4 ps (``req_config_data`` of ``u_pipe3``).
- ``make reset-x-check``: PASS, and the 200-cycle reset is rejected.
- ``make views`` built every hand-off view. ``make check-views`` passed all 13 items, with the partition's Liberty views within 1.3 ps of the routed partition on the port arcs checked at SS, TT and FF, each corner timed in a session of its own. ``make check-views-fails`` rejected all 16 bad views.
- ``make budget-report FLAT_RUN=r39`` wrote the budget table of the integration notes, equal to r38's but for the run's name. Every flat slack is positive, and three final budgets do not cover their worst copy: the ``req_*`` minimum (``req_config_data`` of ``u_pipe1``, by 61 ps), the ``rst_n`` maximum (``u_pipe0``, by 37 ps) and the ``scan_out*`` maximum (``u_pipe0``, by 92 ps).
- ``make pictures`` drew ``r39_orache_lac_final.png`` and ``r39_lac_pipe_final.png``.

.. image:: r39_lac_pipe_final.png
   :width: 700
   :alt: lac_pipe as routed in run r39, the delay register files and session SRAMs along the north edge, the parser in the west column, the lookup's registers in the SRAM channels and the south band, the header builder and byte shifter in the east column

Not run
-------

The other checks that must fail on bad inputs (``make scan-sim-fails``, ``make check-targets-fails``, ``make budget-report-fails`` and the flat timing script's bad cases) were not run on r39. They were last run on earlier databases. ``make model`` was not run. DRC runs on the sign-off's sampled windows only. The SRAM timing views are typical only, so every timing figure is an estimate.
