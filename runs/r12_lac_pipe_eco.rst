r12: a post-route ECO of lac_pipe that did not route
====================================================

A trial ECO stage was written for the routed partition (run r07's ``5_route.odb``, in a scratch build) to repair the misses of its sign-off on extracted wires: setup on the ``req_config_data`` ports and from the ``rsp_template`` ports, hold from ``rsp_template``, and 11 slew violations. It read both corners, extracted the routed wires with the kit's RC rules, read the SDC after the parasitics (read before them, the port budgets' reference register was 8 to 9 ps off the mean at both corners), repaired, locked the unchanged cells around legalization, destroyed the wires of every touched net and routed again incrementally. The stage was not committed.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off r07
     - ECO, before repair
     - ECO, after repair (before routing)
   * - setup WNS at SS
     - -18.7 ps
     - -18.5 ps
     - +9.5 ps
   * - hold WNS at FF
     - -3.0 ps, 33 endpoints
     - -3.0 ps
     - -3.0 ps, 33 endpoints
   * - slew violations at SS
     - 11
     - 11
     - 0
   * - cells
     - 29,536
     - 29,536
     - 29,578

The incremental detailed route of the 370 to 410 touched nets did not converge: its first pass reached 544,645 violations at 30%, against 3,175 at the same point of the full route, mostly on M3 along the south edge on the input buffers' nets. A control run that added one buffer and rerouted two nets had 279. Both full attempts were stopped, so there is no routed ECO database and no sign-off of one.

What the paths showed:

- ``req_config_data``: each port flop's QN drives an INVx1, a BUFx6f from placement and the BUFx12f port buffer, 169 ps from flop to port against the 150 ps budget. The route stage met it on estimated wires.
- ``rsp_template``: the misses come from where each capture flop is clocked against the mean arrival, the budgets' reference. At SS some are 40 ps early (setup), at FF others are 16 ps late (hold). The hold endpoints have 23 to 28 ps of setup room at SS, and the smallest allowed buffer (BUFx2, RVT) costs 40 to 45 ps there, so neither ``repair_timing -hold`` nor a hand-placed buffer can take them. This miss needs the capture flops' clock moved in the partition's tree, not an ECO.

The ECO stays open until the detailed route's blow-up is understood. The next step is to stop a run after its first pass (``-droute_end_iter 1``) and read its markers.
