r13: orache_lac routed to GDS, and its first full sign-off
==========================================================

The top was built from placement to GDS with the flow of commit 8e9b15c (``make top-gds``, 8 threads), on the views of the routed partition from run r07.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - other figures
   * - placement
     - +13.2 ps
     - not judged
     - 104,610 um2 with the partitions, 82%
   * - clock tree, after repair
     - +11.6 ps
     - +2.0 ps
     - 5,771 hold buffers; spine registers -3.2 ps from the partitions' at SS, -0.1 ps at FF
   * - global route, before and after repair
     - -95.6 ps, then +9.4 ps
     - -62.7 ps, then +9.0 ps
     - no overflow in 30 passes; 1,588 more hold buffers
   * - detailed route
     -
     -
     - 64 passes, 2 h 53 min; 8,822 markers after the first pass, 10 left at the end
   * - sign-off (extracted)
     - -13.1 ps, 9 endpoints in the Ns file
     - -13.3 ps, 89 endpoints
     - see below

The 10 markers that the router left are 7 shorts and 3 spacing faults of link nets against VDD on M5, all at the partitions' link edges (y = 233.3 um at ``u_pipe2``, 459.6 um at ``u_pipe0``), and one short between two ``req_config_data`` wires on M6. They are where the top's wires reach the partition pins beside the partition's own M5 supply straps.

First sign-off: a net-name clash
--------------------------------

The first full run (``signoff run signoff/orache_lac.toml``) failed gate-level simulation on every test, equivalence and the RTL comparison (6 registers of ``u_spine.u_config``), power and IR (their workload fails on the netlist), and structure (``drivers``: ``scan_out[32]`` and ``scan_out[33]``). The cause was the placement hook's restitch of the spine's chains. When a ``scan_out`` port moved to a new chain end and got its own buffer, the old chain end's net kept the name ``scan_out[32]``, and that net still feeds functional logic. The netlist writer names the port's net after the port, so in the written netlist both nets became one, with two drivers.

The hook now renames such nets. The r13 database was made before that change, so its two nets were renamed on ``6_final.odb`` by a script run by hand (``$net rename scan_out_32_old`` for each net that carries a port's name but not the port, then ``write_db``, ``write_def`` and ``write_verilog``). The layout and GDS are unchanged by it. The second full run below is on the renamed database.

What the first run showed that the rename does not touch
--------------------------------------------------------

- routing, LVS and DRC: the 10 router markers above (LVS finds the shorts), 4 markers of M5.AUX.3 (M5 may not bend) at the same places, 2 of M5.W.3, and 902 of M6.W.2 (M6 wider than 640 nm) in the spine's power grid, where the via stacks from M8 down to M5 leave wide M6 shapes.
- slack: setup -13.1 ps from ``request_tunnel`` to ``sequence_number`` (the Ns loop), hold -13.3 ps at FF on 89 endpoints, worst from ``scan_in[32]`` through its new port buffer to the first flop's SI.
- electrical: 84 pins over the 320 ps slew limit at SS, worst 474 ps at a link register's SI in a channel.
- clocks: port skew 77 ps at SS (``u_spine.config_data[297]`` at 561 ps against a mean of 484 ps), against 44 ps.
- levels: the partition's own sign-off is OPEN.
