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

Second sign-off, on the renamed database
----------------------------------------

``signoff run signoff/orache_lac.toml -j 12 --record`` (started before commit ac7c2e7, whose changes it does not read, 47 minutes):

.. code-block:: text

   SIGNOFF FAIL orache_lac (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; open: levels
   fail drop/VSS: 5.4379 % (at most 2.5), 38.1 mV at u_pipe0 (112.104, 514.819)
   fail drop/VDD: 4.6056 % (at most 2.5), 32.2 mV at u_pipe3 (112.296, 57.984)

Gate-level simulation, equivalence, the RTL comparison, structure and power now pass, as do bench, coverage and mutants. The misses of the first run listed above are unchanged, and IR, which could not run the first time, misses by about twice its share, worst over the outer partitions. The scan shift simulation (``make scan-sim``) passed all 48 chains of the routed partition and the routed top in 7.1 minutes.

Flat timing
-----------

``make flat-timing`` read both levels' sign-off netlists and SPEF, with all four partition copies, at SS (249 s) and FF (217 s). Its first report of each ``lac_pipe`` port budget against the flat slack in every instance, in ns:

.. code-block:: text

SS, setup:

.. code-block:: text

   group   port               dir  bits  min_ns  max_ns  u_pipe0  u_pipe1  u_pipe2  u_pipe3
   rx_*    rx_bytes           in      6   0.000   0.380    0.179    0.190    0.190    0.177
   rx_*    rx_control         in      1   0.000   0.380    0.175    0.185    0.184    0.172
   rx_*    rx_data            in    256   0.000   0.380    0.115    0.126    0.127    0.113
   rx_*    rx_eop             in      1   0.000   0.380    0.182    0.193    0.193    0.180
   rx_*    rx_sop             in      1   0.000   0.380    0.060    0.072    0.072    0.059
   rx_*    rx_valid           in      1   0.000   0.380    0.086    0.097    0.097    0.084
   tx_*    tx_bytes           out     7   0.000   0.465    0.230    0.217    0.217    0.233
   tx_*    tx_data            out   512   0.000   0.465    0.164    0.149    0.150    0.166
   tx_*    tx_eop             out     1   0.000   0.465    0.231    0.217    0.217    0.234
   tx_*    tx_sop             out     1   0.000   0.465    0.233    0.220    0.219    0.235
   tx_*    tx_valid           out     1   0.000   0.465    0.231    0.217    0.218    0.233
   req_*   req_config_data    out    96   0.000   0.712    0.360    0.435    0.426    0.360
   req_*   req_config_last    out     1   0.000   0.712    0.515    0.471    0.453    0.396
   req_*   req_config_valid   out     1   0.000   0.712    0.535    0.459    0.495    0.517
   req_*   req_tunnel         out     6   0.000   0.712    0.442    0.470    0.469    0.514
   req_*   req_valid          out     1   0.000   0.712    0.506    0.521    0.490    0.475
   rsp_*   rsp_sequence       in     16   0.000   0.712    0.464    0.648    0.650    0.460
   rsp_*   rsp_session_index  in     10   0.000   0.712    0.496    0.664    0.654    0.488
   rsp_*   rsp_session_write  in      1   0.000   0.712    0.572    0.713    0.691    0.618
   rsp_*   rsp_template       in    256   0.000   0.712    0.280    0.484    0.523    0.262
   rsp_*   rsp_valid          in      1   0.000   0.712        -        -        -        -
   rst_n   rst_n              in      1   0.000   0.712    0.327    0.351    0.280    0.181
   scan_*  scan_en            in      1   0.000   0.380        -        -        -        -
   scan_*  scan_in            in      8   0.000   0.380    0.104    0.144    0.171    0.122
   scan_*  scan_out           out     8   0.000   0.465    0.031    0.043    0.040    0.044
   worst setup slack of the design: -0.013 ns
   worst setup slack through u_pipe0: inputs 0.060 ns, outputs 0.031 ns
   worst setup slack through u_pipe1: inputs 0.072 ns, outputs 0.043 ns
   worst setup slack through u_pipe2: inputs 0.072 ns, outputs 0.040 ns
   worst setup slack through u_pipe3: inputs 0.059 ns, outputs 0.044 ns

FF, hold:

.. code-block:: text

   group   port               dir  bits  min_ns  max_ns  u_pipe0  u_pipe1  u_pipe2  u_pipe3
   rx_*    rx_bytes           in      6   0.000   0.380    0.018    0.008    0.007    0.019
   rx_*    rx_control         in      1   0.000   0.380    0.019    0.009    0.009    0.021
   rx_*    rx_data            in    256   0.000   0.380    0.013    0.002    0.002    0.014
   rx_*    rx_eop             in      1   0.000   0.380    0.020    0.009    0.009    0.021
   rx_*    rx_sop             in      1   0.000   0.380    0.026    0.015    0.014    0.026
   rx_*    rx_valid           in      1   0.000   0.380    0.027    0.016    0.016    0.028
   tx_*    tx_bytes           out     7   0.000   0.465    0.065    0.075    0.076    0.064
   tx_*    tx_data            out   512   0.000   0.465    0.062    0.073    0.074    0.062
   tx_*    tx_eop             out     1   0.000   0.465    0.071    0.082    0.082    0.070
   tx_*    tx_sop             out     1   0.000   0.465    0.070    0.080    0.081    0.069
   tx_*    tx_valid           out     1   0.000   0.465    0.071    0.082    0.082    0.070
   req_*   req_config_data    out    96   0.000   0.712    0.080    0.091    0.095    0.089
   req_*   req_config_last    out     1   0.000   0.712    0.091    0.101    0.109    0.144
   req_*   req_config_valid   out     1   0.000   0.712    0.103    0.107    0.106    0.098
   req_*   req_tunnel         out     6   0.000   0.712    0.092    0.100    0.103    0.083
   req_*   req_valid          out     1   0.000   0.712    0.118    0.095    0.108    0.097
   rsp_*   rsp_sequence       in     16   0.000   0.712    0.014   -0.035   -0.039    0.009
   rsp_*   rsp_session_index  in     10   0.000   0.712    0.005   -0.037   -0.050    0.015
   rsp_*   rsp_session_write  in      1   0.000   0.712    0.052   -0.024   -0.015    0.026
   rsp_*   rsp_template       in    256   0.000   0.712    0.007   -0.033   -0.042    0.012
   rsp_*   rsp_valid          in      1   0.000   0.712        -        -        -        -
   rst_n   rst_n              in      1   0.000   0.712    0.142    0.119    0.151    0.206
   scan_*  scan_en            in      1   0.000   0.380        -        -        -        -
   scan_*  scan_in            in      8   0.000   0.380    0.036    0.011    0.015    0.037
   scan_*  scan_out           out     8   0.000   0.465    0.101    0.113    0.110    0.113
   worst hold slack of the design: -0.050 ns
   worst hold slack through u_pipe0: inputs 0.005 ns, outputs 0.062 ns
   worst hold slack through u_pipe1: inputs -0.037 ns, outputs 0.073 ns
   worst hold slack through u_pipe2: inputs -0.050 ns, outputs 0.074 ns
   worst hold slack through u_pipe3: inputs 0.009 ns, outputs 0.062 ns

Every port meets its budget at SS in all four instances, with 31 ps or more of flat slack, and the design's worst setup path (-13 ps) is the top's own Ns loop. At FF the inner pipes' ``rsp_*`` inputs miss hold by up to 50 ps, while the outer pipes' hold by 5 ps or more. The inner pipes' links are the short ones, but the paths were not read further. This miss is not visible at either level alone, because the partition's budget counts from its own mean clock arrival. The budgets have not yet been set again from these figures.
