r23: orache_lac ECO on run r22's routed top, and a partial sign-off
==================================================================

Run r23 took run r22's routed top (partition views from run r20's routed partition before its ECO) through the ECO stage and fill (``make top-eco top-final PIPE_DB=build/pipe_r20/5_route.odb TOP_THREADS=6``, commit d99324d's flow). The ECO routes the nets that its repairs changed, and the nets of cells beside them, among the kept wires (``changed``, the stage's default). It was then judged by ``signoff run signoff/orache_lac.toml --only placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical -j 6``. The partition views are not final and the partition's GDS was not merged, so this run stands for the top's own grid, routing and timing, not for a release.

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - ECO, extracted, before repair
     - setup -47.9 ps (TNS -952 ps) at SS, hold -22.6 ps at FF (49 endpoints), 6 slew violations
   * - ECO repair
     - 426 cells swapped to SLVT (1.4%), no clock gate delayed (every gated branch within 18 ps of the mean), 283 cells added or resized
   * - ECO route among kept wires
     - 7,854 nets routed, 26,768 wires kept; 0 markers after 5 passes, 72.7 min for the stage at 6 threads
   * - ECO, extracted, after routing
     - setup +13.1 ps at SS, hold -5.0 ps at FF (4 endpoints), 0 slew violations

::

   12279 1121 618 32 0

Sign-off items (partial run, build/signoff/orache_lac_r23):

::

   PASS  placement, parasitics, corners, grid, power (351.8 mW at TT), macros
   routing     0 of 34622 signal nets open, 0 shorts, 0 violations
   ir          drop/VSS 1.5991 % (at most 2.5), drop/VDD 1.8754 % (at most 2.5), worst at u_pipe1
   slack       setup/func/SS +13.1 ps; hold/func/FF -0.004972 ns,
               u_spine.g_pipe[3].u_template_ram.read_enable to u_spine.g_pipe[3].read_valid, 4 of 14845 endpoints
   electrical  slew 0 pins over at every corner (worst 317 ps at SS against 320 ps)
   clocks      port_skew/func/SS 0.055946 ns (at most 0.044445), u_spine.config_data[0] at 590.5 ps, mean 646.4 ps;
               TT 48.9 ps, FF 44.6 ps; clock slew 38 ps at TT

Against run r13, the top's previous sign-off: the IR drop fell from 5.44% (VSS) and 4.61% (VDD) to 1.60% and 1.88% with the redrawn grid, routing has no open, short or violation where r13 kept 10 markers and 7 shorts at the link edges, setup went from -13.1 ps to +13.1 ps, slew from 84 pins over to none, hold from -13.3 ps on 89 endpoints to -5.0 ps on 4, and port skew from 77 ps to 56 ps. The ECO's route among kept wires, which stopped on pins without access point in the partition (runs r18 and r20), converged here in 5 passes.

The port register left early is ``u_spine.config_data[0]``, the first flop of a spine scan chain, which is why it counts as a port register: it captures ``req_config_data`` from a partition and ``scan_in[35]`` in shift.

Not run: DRC and LVS (no top GDS with the final partition's GDS merged), the function and logic checks, flat timing. The pending rows of the checks that passed here are left for the top's full sign-off on the final partition, where they will be removed or changed.
