Orache-LAC integration notes
============================

Orache-LAC is one L2TP access concentrator engine of the BNG ASIC. It is delivered as the hardened block ``orache_lac`` in ASAP7 at 1.125 GHz, with four copies of the pipe partition ``lac_pipe`` stacked north to south around a spine of top-level logic, and it runs on the single clock ``clk``. Ingress from the MAC cluster enters on the west edge, and egress toward the traffic manager leaves on the east edge. The behaviour at the ports is given in the Orache-LAC interface, and the structure, floorplan and budgets in the Orache-LAC plan.

These notes describe the head of main, run r40. It has a mended configuration decoder, which keeps a pipe's commands in the order of its frames and the four template copies equal through a reset, and it times ``scan_en`` in the shift mode. Neither level is signed off, and both miss only what the pending list gives. The partition's full sign-off ends SIGNOFF OPEN on its die-area goal alone. The top's ends SIGNOFF OPEN on its die-area goal and on its level check, which waits for the partition. Flat timing of both levels together passes in both modes at SS and FF. Every open item is given under Known misses and estimates.

Release 1.0, at commit 1217c4e, was built by run r39 with the decoder as it was before the mend. Its sign-offs end on the same open items, and ``signoff run --release`` fails at both levels on them.

Floorplan
---------

.. image:: ../runs/r40_orache_lac_final.png
   :width: 160
   :alt: orache_lac as routed in run r40, four partitions stacked north to south around the spine, whose four template macros stand in one row

The routed top of run r38 is 224.64 x 572.40 um. The partition is one build of 213.84 x 110.16 um with a core of 211.68 x 105.84 um (run r38). It is drawn with the spine below it and placed four times, so that its south edge faces the spine in every placement. The spine lies between ``u_pipe1`` and ``u_pipe2``, and the channels between the blocks are 10 um wide, against 12 um at most.

.. list-table::
   :header-rows: 1

   * - instance
     - place, north first
     - orientation
     - spine links
   * - ``u_pipe0``
     - 1
     - R0
     - outer, over ``u_pipe1`` on M6 and M7
   * - ``u_pipe1``
     - 2
     - R0
     - inner, across one channel
   * - ``u_pipe2``
     - 4
     - MX
     - inner, across one channel
   * - ``u_pipe3``
     - 5
     - MX
     - outer, over ``u_pipe2`` on M6 and M7

Pipes 0 and 1 lie north of the spine and pipes 2 and 3, mirrored, south of it.

.. list-table::
   :header-rows: 1

   * - partition pins
     - edge
     - count
     - layer
   * - ``rx_*``
     - west
     - 266
     - M4
   * - ``tx_*``
     - east
     - 522
     - M4
   * - ``req_*``, ``rsp_*``, ``clk``, ``rst_n``, scan
     - south
     - 408
     - M5

The clock pin is in the middle of the south edge, and ``rst_n`` and the scan pins stand beside the requests. The clock pin is one M5 track wide (24 nm). The 48 nm pin of run r27 was read as drawn M5 by the top's DRC and gave 2 markers of M5.W.3 in run r28, because M5 may not be drawn at an even multiple of its minimum width, and the top of run r35, built with the narrow pin, has no DRC marker in its sampled windows.

The partition uses M1 to M5 (no net above M5 in run r38) and has no obstruction above M5 and no feedthroughs. Its supply pins ``VDD`` and ``VSS`` are its M5 straps. The top's signals use M1 to M7, and M8 and M9 carry only the supply mesh (run r38).

The specification's die area goals are 20,000 um2 for the partition and 120,000 um2 for the top. Neither is met, with 23,557 um2 and 128,584 um2 (run r38). The partition also starts at 43.8% utilization against the specification's 53%, and it is 46.6% used once routed (run r38). Every outline at 53% (a core of 176.04 x 103.68 um) overflowed its global route in runs r14 and r31, so the present outline is kept until a smaller one routes. The top narrows with the partition, so keep room for the present size.

Ports
-----

Each pipe interface carries its pipe number after the prefix (``rx0_data``, ``tx3_valid``), and its pins are level with its partition.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - bits
     - budget in ``func``
   * - ``rx<p>_*`` (``rx<p>_control`` included)
     - west
     - 266 per pipe
     - 360 ps input delay
   * - ``tx<p>_*``
     - east
     - 522 per pipe
     - 445 ps output delay
   * - ``clk``
     - west, level with the spine
     - 1
     - 888.9 ps period
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - west, level with the spine
     - 1, 1, 40
     - 360 ps input delay
   * - ``scan_out``
     - west, level with the spine
     - 40
     - 445 ps output delay

The budgets count from the mean clock arrival at the spine's registers. They assume a BUFx4_ASAP7_75t_R driving every input, 10 fF on every output and 20 fF on ``tx<p>_*``. In scan shift the period is 10 ns with 4 ns input and output delays and a minimum of 0, except that ``rst_n`` keeps its minimum of 95 ps. Neither bus has backpressure. The MAC cluster must keep frame starts on one bus at least four cycles apart, and the traffic manager must accept every egress beat. ``rx<p>_control`` must be set only for frames from the control plane, because a configuration frame can rewrite templates, counters and session entries.

Port budgets
------------

The partition is closed alone against external delays at its ports, counted from the mean clock arrival at its own registers. The budgets were first split by rule and then set from flat timing (the Orache-LAC plan, Timing budgets). Each maximum is the worst copy's flat figure at SS plus 20 ps, rounded up to 5 ps. Each minimum on an input or a request is -35 ps, which covers the top's clock spread at a copy's clock pin at FF (24 ps in run r13) and 10 ps of hold margin, unless the flat path needs another. Run r27 built the partition under the budgets set from run r13, and two of them were set again from the flat timing of run r28.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (ps)
     - set from
   * - ``rx_*``
     - -35 to 480
     - run r28, 457 ps in ``u_pipe3`` (450 before)
   * - ``tx_*``
     - 0 to 550
     - run r13, 529 ps in ``u_pipe1``
   * - ``req_*``
     - -35 to 390
     - run r13, 365 ps in ``u_pipe3``
   * - ``rsp_*``
     - -35 to 510
     - run r13, 418 ps in ``u_pipe3`` plus the 68 ps by which its spine registers ran ahead of the partitions'
   * - ``rst_n``
     - 95 to 590
     - runs r13 and r28, as below (-35 to 625 before)
   * - ``scan_in*``, ``scan_en``
     - -35 to 540
     - run r13, 516 ps in ``u_pipe0``
   * - ``scan_out*``
     - 0 to 465
     - the first budget, kept

The requests' flat hold delay came to -112 ps in ``u_pipe1`` (run r28), because the spine registers that capture them are clocked after that copy's registers at FF. Their minimum stays at -35 ps, because the top's hold repair times the partition's model and closes the rest on its own side. A minimum of -125 ps was tried in run r30 and dropped, because its hold cells crowded the partition's south band. ``scan_out*`` keeps its first maximum, because its flat slack is 18 ps or more (run r28) and the larger figure would leave the partition's chain ends about 26 ps short.

``rst_n`` got a minimum of its own. In the sign-off of run r27 its hold missed by 6.2 ps at FF with the -35 ps minimum, while its setup had only 7.0 ps to spare at SS, and every delay that can be added inside the partition costs more at SS than it gains at FF. The -35 ps rule counts only the clock spread at the clock pin, but the top's reset register reaches each copy over a long wire and a port buffer. The minimum is therefore the flat hold delay of ``rst_n`` less 10 ps, 95 ps from the 105 ps of run r13 (156 ps in run r28). The maximum is the flat delay of 568 ps in ``u_pipe1`` (run r28) plus 20 ps, 590 ps. The partition of run r35 was built under these budgets, and its ``rst_n`` path passes hold in both modes, by 71.5 ps at FF.

In scan shift the top gives its ports 40% of the 10 ns period. Every partition port has 4.2 ns, which adds the top's wire and the partition's later clock (flat timing of run r40), with a minimum of 0, except ``rx_*`` (-35 ps, as in ``func``), ``rst_n`` (95 ps, as in ``func``) and ``scan_en``. ``scan_en`` is timed in the shift mode with no constant on it. The top's scan enable tree brings it to the copies between 217 ps after their mean register clock at FF and 4.59 ns at SS (flat timing of run r40), so the partition gives it 100 ps to 4.7 ns. The minimum also covers the direct path from its port buffer to the scan enable pin of the partition's reset register.

Flat timing of run r40 reads both sign-offs' netlists and parasitics, with r40's partition in all four copies, at SS for setup and at SS and FF for hold, in both modes. It passes, with a worst setup slack of +1.8 ps and a worst hold slack of +0.4 ps over the whole design, and every ``lac_pipe`` port has positive flat slack in all four copies. The least slack through each copy's ports in ``func`` is below, in ps. In ``shift`` the least setup slack is 3.83 ns, and hold gives the same paths as in ``func``.

.. list-table::
   :header-rows: 1

   * - copy
     - setup at SS, inputs
     - setup at SS, outputs
     - hold at FF, inputs
     - hold at FF, outputs
   * - ``u_pipe0``
     - 1.8 (``rsp_template``)
     - 49.6 (``scan_out``)
     - 36.4 (``rx_data``)
     - 9.8 (``req_config_data``)
   * - ``u_pipe1``
     - 53.4 (``rx_data``)
     - 6.8 (``scan_out``)
     - 27.4 (``rx_data``)
     - 43.9 (``req_tunnel``)
   * - ``u_pipe2``
     - 53.2 (``rx_data``)
     - 29.7 (``scan_out``)
     - 27.2 (``rx_data``)
     - 45.8 (``req_config_data``)
   * - ``u_pipe3``
     - 6.0 (``rsp_template``)
     - 13.4 (``scan_out``)
     - 36.6 (``rx_data``)
     - 3.6 (``req_config_data``)

``rst_n`` itself has 129 ps or more of flat setup slack and 166 ps or more of hold slack in every copy (run r38).

The next section is generated by ``make budget-report`` (``scripts/budget_report.py``) from the flat timing of run r40, in both modes, and is not edited by hand. Four final budgets do not cover their worst copy's flat delay there, although every flat slack is positive, and each stands in the pending list as a miss, without which the report fails. The ``req_*`` minimum falls 113 ps short at SS and 44 ps at FF in ``u_pipe3`` (the requests' case above), and 148 ps short in scan shift, and the ``scan_out*`` maximum 81 ps short in ``u_pipe2``. The partition met these ports with room to spare, which the flat paths show. Figures in these notes that name run r38 come from the layout of release 1.0 and were not measured again on r40.

.. include:: budget_table.rst

Clock
-----

Drive ``clk`` with the chip's 1.125 GHz clock. Inside the block one root buffer beside the clock port drives the spine's register tree. A second buffer drives a buffered feed to the four partition clock pins, and the nearer pins get delay stages until all four see the latest arrival. Delay stages at the root then bring the spine's mean register arrival to that of the partitions' registers, which is the pins' arrival plus the insertion delay in the partition's views. The top's port budgets count from the spine's mean arrival, so that is the insertion delay to which you balance the block in your tree.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
     - run
   * - ``orache_lac`` mean register arrival from ``clk``
     - 668.7
     - 503.4
     - 407.2
     - r38, sign-off
   * - ``orache_lac`` port skew (limit 44.4)
     - 33.8
     - 29.2
     - 28.7
     - r38, sign-off
   * - ``lac_pipe`` mean register arrival, alone
     - 315.6
     - 242.2
     - 200.5
     - r38, sign-off
   * - ``lac_pipe`` insertion delay in its views
     - 290.3
     - 226.9
     - 190.1
     - r38, views for the top
   * - ``lac_pipe`` port skew (limit 44.4)
     - 35.1
     - 32.8
     - 31.6
     - r38, sign-off
   * - partition clock pins, late arrival
     - 353.6 to 387.4
     - not measured
     - 205.7 to 227.2
     - r38, flat
   * - clock spread, late less early, at a copy's clock pin
     - 41.9 to 45.0
     - not measured
     - 23.8 to 25.8
     - r38, flat
   * - partitions' mean register arrival
     - 626.2 to 658.4
     - not measured
     - 384.5 to 404.9
     - r38, flat
   * - spine's mean after a partition's mean
     - 10.3 to 42.5
     - not measured
     - 2.3 to 22.7
     - r38, flat

Sign-off also gives a tree skew of 69.9 ps for the top and 137.8 ps for the partition (run r38), without naming the corner, and a clock slew at TT of 44.1 ps for the top and 27.5 ps for the partition against 60 ps. Inside the partition the latest registers are the 29 way-2 session and tunnel registers of the lookup, about 120 ps after the mean at SS, which setup and hold allow. The top's tree stage moves every register that the tree builder hangs on a trunk net to a leaf of its root (2 in run r38), and its ECO delays the outer clock leaves on the extracted wires (62 stages on 25 leaves), which brought the port skew from 46.6 ps in run r35 to 33.8 ps. The insertion delay in the views is taken without the port driver and the OCV derates of the partition's constraints, which the partition's sign-off applies. In flat timing ``u_pipe0`` is the latest copy and ``u_pipe3`` the earliest, with 33.8 ps between their clock pins at SS, so the spine's registers run up to 42.5 ps after ``u_pipe3``'s. The spread at ``u_pipe0``'s clock pin at FF, 25.8 ps, is 1.8 ps over the 24 ps that the -35 ps minimum allows for, and that copy's inputs still hold by 18.0 ps.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It passes through one register stage in the top and one in each partition, and the block has no synchronizer, so you must drive ``rst_n`` from a register on ``clk``.

.. list-table::
   :header-rows: 1

   * - rule (the Orache-LAC interface, Reset)
     - value
   * - minimum length of ``rst_n`` low
     - 260 cycles, with ``scan_en`` low
   * - ``rst_n`` high before the first reset
     - 3 cycles after the clock starts
   * - first ingress beat accepted
     - cycle R + 2, where R is the first cycle with ``rst_n`` high
   * - egress outputs low
     - from the fourth cycle with ``rst_n`` low until a frame received after reset leaves

The length is set by the walk that clears the 256 sets of each session table while ``rst_n`` is low, plus the two register stages, with 2 cycles of margin. A reset also sets every Ns counter to 0 and discards every frame in flight. Templates keep their contents through a reset, but are unknown after power-up and after a scan shift, so the control plane must write a tunnel's template before any session names it.

Scan
----

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ``scan_in`` and ``scan_out`` bits at the top
   * - ``u_pipe<p>``
     - 8
     - 8p to 8p + 7
   * - spine
     - 8
     - 32 to 39

That is 40 chains at the top. They use mux-D flops and are stitched by placement. The spine's chains run in bands of rows that start and end near their pins on the west edge, because ``scan_out`` is also timed in ``func``. ``scan_en`` is low in functional mode. While it is high every clock gate is open and every SRAM is disabled. A shift leaves every template undefined, so after a shift, hold ``rst_n`` low for its 260 cycles with ``scan_en`` low before traffic resumes, and write every template again before a session names its tunnel. Only the functional and scan shift modes are timed, so at-speed capture is not constrained, and the block contains no memory test logic. The partition holds 5,114 registers (run r38). ``make scan-sim`` passed all 48 chains of the routed partition and top of run r38.

Spine links
-----------

Each partition sends 105 bits to the spine and receives 284 on its south edge. The spine holds the input register of each request link and two output stages of each response link. The partition's request register loads in cycle 7 of a frame and its response register in cycle 13, so the round trip is 6 cycles for every pipe, against the 8 that the specification allows.

Placement puts some spine registers outside the band between the inner partitions (110 north and 180 south of it in run r38). They are fed from a clock trunk of their own along the west strip and the outer channels, and at the tree stage of run r35 they came -14.3 to +10.1 ps from the spine's mean at SS and -13.7 to +6.5 ps at FF. No stage has been added to any link. If the outer links miss timing, both output stages can be held in the channels as relay registers. The round trip then stays at 6 cycles and the partition does not change, and a channel can grow from 10 to 12 um to hold them. Adding a stage instead would move the partition's response register, which needs a new partition build. In the flat timing of run r38 the outer copies' ``rsp_*`` inputs have 107 ps or more of setup slack, so this build needs no relay.

Supplies
--------

Each rail is fed by flip-chip bumps on the top's M9 on a 50 um pitch (about 44 per rail in the Orache-LAC plan, Power), with both rails on the same rows. Each bump feeds the grid over its 16 um pad shape, and ``scripts/bump_map.py`` writes the bump positions from the top's database. The sign-off of run r28 fed ``VDD`` at 1,248 points and ``VSS`` at 1,056 points under the pads, and the grid has not changed since.

M9 straps (2 um wide on a 6 um pitch) and M8 straps (0.64 um on a 3.28 um pitch) form the top mesh. Via stacks through M6 and M7, with at most eight rows of cuts, bring the supply down to the spine's M5 straps and M1 and M2 rails, and to the partitions' M5 straps, where every strap gets a stack of each rail every 3.28 um. The partition's straps are pairs of 0.12 um straps on a 5.4 um pitch, with extra pairs in the macro pin channels and over the narrow macros, and they are its supply pins (61 shapes per rail in run r27). The top's M5 straps in the channels lie on the partition's strap tracks.

The specification's static drop limit of 3% per rail is shared between the levels because their drops add, with 2.5% for the top grid and 0.5% inside the partition. The analysis takes ideal supplies at the bump points, so drop in the package and at the bumps comes on top of the figures below. It uses estimated macro powers of 3.5 mW per ``fakeram_256x128``, 1.5 mW per ``fakeregfile_64x64`` and 4 mW per ``fakeram7_64x256``, 96 mW in all.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - share
     - measured
     - worst at
     - run
   * - ``lac_pipe``
     - VDD
     - 0.5%
     - 0.43% (2.99 mV)
     - ``clkbuf_macro_2_2`` (18.9, 105.6)
     - r38
   * - ``lac_pipe``
     - VSS
     - 0.5%
     - 0.35% (2.48 mV)
     - ``clkbuf_feed_2_tap`` (108.2, 21.6)
     - r38
   * - ``orache_lac``
     - VDD
     - 2.5%
     - 1.88% (13.1 mV)
     - over ``u_pipe1`` (91.5, 404.2)
     - r38
   * - ``orache_lac``
     - VSS
     - 2.5%
     - 1.60% (11.2 mV)
     - over ``u_pipe1`` (91.3, 404.2)
     - r38
   * - both added
     - VDD
     - 3%
     - 2.30%
     - sum of the two worst figures
     - r38
   * - both added
     - VSS
     - 3%
     - 1.95%
     - sum of the two worst figures
     - r38

The sums add each level's worst drop, as the project's target check does (``make check-targets`` on run r38: 2.304% VDD and 1.955% VSS, both passed).

Hand-off views
--------------

``make views`` writes the views of both levels under ``build/views/`` from their routed databases, ``build/lac_pipe/6_final.odb`` and ``build/orache_lac/6_final.odb`` (``PIPE_DB`` selects another partition database). The views of run r38 were written by ``make views`` from its final databases.

.. list-table::
   :header-rows: 1

   * - file under ``build/views/``
     - contents
   * - ``lac_pipe/lac_pipe.lef``
     - abstract with the signal pins, ``VDD`` and ``VSS`` as M5 straps, M1 to M4 obstructed over the whole partition and M5 everywhere but on the straps
   * - ``lac_pipe/lac_pipe_<corner>.lib``
     - functional timing model at SS, TT and FF, timed from the routed partition's SPEF, one corner per session, without port driver or derates
   * - ``lac_pipe/lac_pipe_insertion_<corner>.txt``
     - the partition's mean register clock arrival at that corner, written with the model
   * - ``<level>/<level>.v``
     - netlist as the layout holds it, fill and tap cells included
   * - ``<level>/<level>.gds``
     - streamed layout, the top's with the partition merged in
   * - ``<level>/<level>_<mode>.sdc``
     - constraints of ``func`` and ``shift``, with the budgets resolved on the routed clock tree
   * - ``<level>/<level>_<corner>.spef``
     - routed parasitics for SS, TT and FF

The kit has one extraction rules file with a single corner, so the SS, TT and FF SPEF of a level hold the same parasitics. The model's arcs carry no derate, so you must apply the OCV derates when you time with it. The written SDC needs none of the project's SDC helpers. No LEF abstract or Liberty model of ``orache_lac`` itself is written, so the block is placed from its GDS and timed flat from its netlist, SPEF and SDC.

``make check-views`` reads the views back. It checks that every view exists and that each SPEF names its design, that the abstract's pins match the partition netlist's ports in name, direction and width, that every port of both levels has a budget in both modes, and that no south-edge M5 pin comes within one spacing of a supply strap. It also times the model's port arcs at each corner against the routed partition, and checks that each GDS holds a cell for every master of its netlist, where only the ``fake*`` macros may be empty. An item that fails is reported open, not failed, while the sign-off pending list gives its reason. ``make check-views-fails`` derives bad views from the good ones and must see each of them rejected. On the views of run r38, ``make check-views`` passed all 13 items, with the partition's Liberty views within 1.3 ps of the routed partition on the port arcs that it times at each corner, and ``make check-views-fails`` rejected all 16 bad views as expected (record r38_signoff_build). The models are written without the SDC's port loads, which had made the clock-to-output arcs of run r27 up to 66 ps slow at SS (record r28_handoff_views). ``make pictures`` draws both routed levels into ``build/pictures/``.

Known misses and estimates
--------------------------

The kit's SRAM Liberty views are typical-only, so sign-off derates them by 10%, and every timing figure that rests on them, which is every figure here, is an estimate. The macro powers for IR come from abstract models and are estimates too. The kit's ``fakeram_256x128``, ``fakeregfile_64x64`` and ``fakeram7_64x256`` have no layout, so the GDS holds them as empty cells, and sign-off's DRC takes them as their LEF pins. The project simulates them with behavioural models of its own. You must replace them with real memories of the same size and pin positions, then extract and time again.

Run r40 leaves the misses below, and each stands in the sign-off pending list with the four short port budgets. Every other check of both levels passes: setup (+5.8 ps in the partition, +10.0 ps at the top), hold (+0.5 ps and +0.4 ps at FF), slew, clocks, routing, DRC, LVS and IR drop. The DRC deck ran on a sample of windows, 53 of 264 in the partition and 267 of 1,334 at the top.

.. list-table::
   :header-rows: 1

   * - class
     - level
     - figure
     - limit
     - run
   * - die area
     - ``lac_pipe``
     - 23,557 um2
     - 20,000 um2
     - r40
   * - utilization
     - ``lac_pipe``
     - 43.8% at the start
     - 53%
     - r40 (53% overflowed in r14 and r31)
   * - levels
     - ``orache_lac``
     - the partition is not signed off
     - every level signed off
     - r40
   * - die area
     - ``orache_lac``
     - 128,584 um2
     - 120,000 um2
     - r40

The margins are thin: the partition's +0.5 ps of hold at FF and the top's +0.4 ps (run r40), and +1.8 ps of flat setup at SS into ``u_pipe0``. Inside the partition the SRAM and register file clocks come 27 to 58 ps ahead of the registers' mean at SS and 23 to 45 ps at FF (run r27, not measured since), against the plan's 50 ps, and the spine's template macros are clocked 48 to 59 ps later than their target at the top's tree stage (run r38). The template write bus does not yet get its hold cells once before it fans out to the four copies. The scan shift simulation, the target check, flat timing and the reset check pass on run r38, with the starting utilization left open.
