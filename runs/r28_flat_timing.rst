r28: flat timing of both levels, and the budgets set again
=========================================================

``make flat-timing`` timed the top of run r28 flat, with each of its four partition copies replaced by the netlist and parasitics of run r27's partition, from the two sign-off folders (``build/signoff/lac_pipe`` and ``build/signoff/orache_lac``). It took 3 min 43 s at 4 threads, with setup at SS and hold at FF, 5% OCV and the 10% derate on the SRAM views. This is the first flat run since run r13.

::

   worst setup slack of the design: 0.013 ns
   worst hold slack of the design: 0.001 ns
   flat_timing PASS

Every ``lac_pipe`` port has positive flat slack in all four copies at both corners. The worst path at SS is the top's Ns loop (+12.5 ps, as in its sign-off), and at FF a request bit of ``u_pipe3`` (+2.4 ps on ``req_tunnel``).

.. list-table:: Worst flat slack through each copy's ports (ps)
   :header-rows: 1

   * - copy
     - inputs, setup at SS
     - outputs, setup at SS
     - inputs, hold at FF
     - outputs, hold at FF
     - mean register clock arrival, SS / FF (ps)
   * - ``u_pipe0``
     - +54.8
     - +18.4 (``scan_out``)
     - +16.9
     - +24.5
     - 632.9 / 381.4
   * - ``u_pipe1``
     - +32.4
     - +56.9
     - +28.3
     - +5.4 (``req_config_data``)
     - 609.5 / 370.6
   * - ``u_pipe2``
     - +28.4
     - +63.0
     - +30.2
     - +9.2
     - 605.6 / 368.8
   * - ``u_pipe3``
     - +21.6 (``rx_sop``)
     - +31.8
     - +38.8
     - +2.4 (``req_tunnel``)
     - 598.3 / 360.5

The spine's registers have a mean arrival of 632.5 ps at SS and 382.5 ps at FF, so the four copies lie within 35 ps of it at SS and 22 ps at FF.

Budgets against the flat paths
------------------------------

``make budget-report`` compared each final budget with the external delay that the flat path gives in each copy (method in the Orache-LAC plan, Timing budgets). The budgets came from run r13, and three no longer covered the flat paths with the stated margin:

.. list-table:: Budgets that run r28 no longer covered (ps)
   :header-rows: 1

   * - ports
     - check
     - budget of run r13
     - flat delay, worst copy
     - margin
     - new budget
   * - ``rx_*``
     - setup, SS
     - max 450
     - 457 (``rx_data``, ``u_pipe3``)
     - -7
     - max 480
   * - ``req_*``
     - hold, FF
     - min -35
     - -112 (``req_config_data``, ``u_pipe1``)
     - -77
     - kept (min -125 tried in run r30)
   * - ``rst_n``
     - hold, FF
     - min -35
     - 156 (``u_pipe2``); 105 in run r13
     - +191
     - min 95, max 590
   * - ``scan_out*``
     - setup, SS
     - max 465
     - 558 (``u_pipe0``)
     - -93
     - kept

The first two had positive flat slack only because the partition met its budgets with room to spare, and ``req_tunnel`` of ``u_pipe3`` was down to 2.4 ps. ``rx_*`` was set again by the rule of run r13 (20 ps of setup margin, rounded to 5 ps). ``req_*`` was set to -125 ps by the same rule for run r30 and then back to -35 ps: the top's hold repair times the partition's model and closes the rest of these paths on its side, while the larger minimum put about 100 hold cells at the west mouth of the partition's south band and made the ECO's route of run r30 detour the nets that cross it (see record r30). ``rst_n`` gets a minimum of its own, its flat hold delay less 10 ps, because the blanket -35 ps left the partition's hold at that port 6.2 ps short in run r27 with only 7.0 ps of setup to trade (see record r27). ``scan_out*`` keeps its first maximum, as decided in run r14, because its flat slack is +18 ps or more and the larger budget would cost the partition's chain ends about 26 ps.

The new budgets are in ``constraints/lac_pipe_func.sdc`` and ``signoff/lac_pipe.toml``. They change the partition's recorded inputs, so the partition is rebuilt from its floorplan (runs r30 and r32).

Not run: flat timing at TT, and flat timing in the shift mode.
