r28: hand-off views and their check
===================================

``make views``, ``make check-views`` and ``make check-views-fails`` ran for the first time on a routed pair, run r27's partition and run r28's top. They ran on copies of the two build folders, with ``HANDOFF=build/views_r28``, ``PIPE`` and ``TOP`` pointed at the copies, and ``-o`` on the copies' final databases and streams so that make would not rebuild them. The views use the constraints of the working tree, so the partition's SDC views carry the budgets set again after run r28, while its layout was built under the old ones. ``make views`` took 3 min 16 s at 4 threads.

The first ``check-views`` failed on the partition's timing models at all three corners:

::

   clock to output  req_config_data[0]     routed    557.9 ps  model    346.9 ps  difference -211.0 ps
   clock to output  tx_data[0]             routed    549.5 ps  model    370.6 ps  difference -178.9 ps
   setup            rx_data[0]             routed    807.2 ps  model    860.0 ps  difference   52.8 ps

Two faults were behind this. The check timed the routed partition on the extractor's parasitics in place, which give a shorter clock tree than the same parasitics read back from SPEF, as run r14 had found for the insertion delay. It now reads the partition's SPEF view, as sign-off, flat timing and the model do. The setup and hold arcs then matched exactly, and the clock-to-output arcs of the model were still 34 to 66 ps slow at SS, 21 to 41 ps at TT and 14 to 28 ps at FF. The model's constraints kept the SDC's port loads (10 fF, 20 fF on ``tx_*``), and ``write_timing_model`` added them to its output tables. Without ``set_load`` in the model's constraints (``flow/orache_lac/timing_model.tcl``), the SS model's arcs came within 1.4 ps of the routed partition:

::

   clock to output  req_config_data[0]     routed    380.8 ps  model    381.2 ps  difference    0.5 ps
   clock to output  tx_data[0]             routed    436.4 ps  model    437.8 ps  difference    1.4 ps
   check_views: 13 items, 13 passed, 0 open, 0 failed

``check-views-fails`` then found 15 of its 16 bad views as expected. The case with altered arcs was rejected, but its expected message asked for a difference of exactly 30.0 ps, where the good model now differs by 0.5 ps. The pattern takes the added 30 or 40 ps within 1 ps now, and the run gave ``run_cases: 16 of 16 cases as expected``.

The top of run r28 was built on models with the slow output arcs, so its own timing of the partitions' outputs (requests and egress) was pessimistic by up to 66 ps at SS. Its flat timing, which reads the partition's netlist, passes (record r28_flat_timing). The top has not been built again on corrected models.
