Orache-LAC integration notes
============================

Orache-LAC is delivered as one hardened block, ``orache_lac``, about 215 x 550 um in ASAP7. It contains four copies of the pipe partition ``lac_pipe`` stacked north to south around a spine of top-level logic, and runs on one clock at 1.125 GHz. Ingress enters on the west edge from the MAC cluster, and egress leaves on the east edge toward the traffic manager. The Orache-LAC plan gives the structure and floorplan, and the Orache-LAC interface gives the behaviour at the ports.

Hand-off
--------

The Makefile builds the views below from a clean checkout, and the run records are kept in ``runs/``.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - contents
   * - GDS
     - ``orache_lac``
     - the merged layout of the top, the four partitions and the spine
   * - netlist
     - ``orache_lac``, ``lac_pipe``
     - the final Verilog netlists, with scan stitched
   * - LEF abstract
     - ``lac_pipe``
     - outline, pins and obstructions up to M5, with the final port budgets
   * - Liberty
     - ``lac_pipe``
     - timing views at SS, TT and FF, each written with one corner loaded
   * - SDC
     - ``orache_lac``, ``lac_pipe``
     - constraints of the ``func`` and ``shift`` modes
   * - SPEF
     - ``orache_lac``, ``lac_pipe``
     - extracted parasitics at each corner
   * - run records
     - both
     - the run table and a record of each run that decided something

Each level's GDS and netlist are ``build/<level>/6_final.gds`` and ``6_final.v``. The partition's abstract and its SS, TT and FF Liberty views are written to ``build/orache_lac/views`` by ``make top-views``, from an SDC without the port driving cell. The SPEF of each corner comes from the level's sign-off run, under ``build/signoff/<level>/parasitics``. In this release only the partition has been routed, so the top's GDS, netlist and SPEF do not exist yet.

The SRAM macros come from the kit as abstracts with typical-only Liberty views and no layout. The GDS therefore holds them as empty cells, and every timing and power figure that rests on them is an estimate. You must replace them with the real memories of the same size and pin positions.

Ports
-----

Each pipe interface carries its pipe number after the prefix (``rx0_data``, ``tx3_valid``), and its pins are level with its partition.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - pins
     - budget in ``func``
   * - ``rx<p>_*`` (``rx<p>_control`` included)
     - west
     - 266 per pipe
     - 360 ps input delay
   * - ``tx<p>_*``
     - east
     - 522 per pipe
     - 445 ps output delay, 20 fF load
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west, level with the spine
     - 83
     - 360 ps input delay, 445 ps output delay

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs other than ``tx<p>_*`` with a 10 fF load. The budgets count from the mean clock arrival at the engine's registers.

Neither bus has backpressure. The MAC cluster must keep frame starts on one bus at least four cycles apart, and the traffic manager must accept every egress beat.

Clock and reset
---------------

Drive ``clk`` with the chip's 1.125 GHz clock. The engine builds one tree from that pin to the spine's registers and to the four partitions, balanced to equal arrival. Because the port budgets count from the mean arrival at the engine's registers, balance your tree to the insertion delay that the run records give for ``orache_lac``.

``rst_n`` is active low and synchronous to ``clk``. The engine has no reset synchronizer, so you must drive ``rst_n`` from a register on ``clk``. The minimum reset length and the first cycle in which ingress is accepted after reset are given in the Orache-LAC interface, Reset. Keep the ingress buses idle until then, because earlier beats are ignored.

Control frames
--------------

Configuration commands arrive in band, as untagged frames with EtherType 0x88B5, and are accepted only when ``rx<p>_control`` is high with ``rx<p>_sop``. The MAC cluster must set ``rx<p>_control`` only for frames from the control plane and never for a frame received on a subscriber port. Otherwise a subscriber can rewrite a tunnel template in all four copies and redirect a whole tunnel. A 0x88B5 frame without the bit passes through unchanged.

Supplies
--------

The engine is fed by flip-chip bumps on a 50 um pitch per rail, about 44 for each of VDD and VSS, placed on its M9 mesh. Each bump connects over its 16 um pad shape. M8 and M9 carry only the supply mesh, and the top's signals stay within M1 to M7.

The static drop limit is 3% per rail, measured from the bumps, with 2.5% in the top grid and 0.5% inside each partition. Drop in the package and in your bump connection comes on top. The IR analysis uses estimated macro powers of 3.5 mW per ``fakeram_256x128``, 1.5 mW per ``fakeregfile_64x64`` and 4 mW per ``fakeram7_64x256``, 96 mW in all.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - use
   * - ``scan_en``
     - 1
     - shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - 40 each
     - bits 8p to 8p + 7 run through pipe *p*, bits 32 to 39 through the spine

The 40 chains use mux-D flops and shift at 100 MHz, with 4 ns input and output delays. While ``scan_en`` is high every clock gate is open and every SRAM is disabled. The timed modes are functional and scan shift only, so at-speed capture is not constrained. The engine contains no memory test logic, so the SRAMs are not tested through scan.

Open items
----------

The design is not yet signed off. The partition has a routed GDS and a full sign-off run (run r07); the top has been routed to GDS and run through its full sign-off and a flat timing run of both levels (run r13). The figures below come from those runs, and a target with no run says so.

.. list-table::
   :header-rows: 1

   * - target
     - the specification's limit
     - measured
   * - setup at SS, partition, functional mode
     - 888.9 ps with 27 ps uncertainty and 5% OCV
     - -18.7 ps (r07)
   * - hold at FF, partition
     - 8 ps uncertainty
     - -3.0 ps (r07)
   * - setup and hold, top
     - as above
     - -13.1 ps at SS, -13.3 ps at FF (r13)
   * - flat timing, every partition port in all four instances
     - the partition's port budgets
     - all met at SS; hold at FF -50 ps on the inner pipes' ``rsp_*`` inputs (r13)
   * - first ingress beat to first egress beat
     - 18 cycles
     - 18 on every pipe (sign-off bench, r07)
   * - cycles per 64-byte frame
     - 4
     - 4.0 (sign-off bench, r07)
   * - spine round trip, every pipe
     - 8 cycles (planned 6)
     - 6 on every pipe (bench probes)
   * - static IR drop
     - 2.5% top, 0.5% partition
     - partition 1.07% (r07); top 5.44% (r13)
   * - SLVT share of cells, each level
     - 28%
     - 0% in the routed partition and the placed top
   * - port budget against flat slack, every instance
     - reported for each port
     - not run (needs the routed top)
   * - DRC and LVS, both levels
     - no error beyond a stock block's
     - partition pass (r07); top not run

These items are also open:

- The spine link budgets are set once more from flat timing of both levels at both corners, and the partition abstract carries the final values.
