r10 and r11: orache_lac balanced at both corners, and a global route without overflow
=====================================================================================

The top was floorplanned and placed again with views of the routed partition (``make top-views top-cts``, from the work tree ahead of the commit that carries this record). Its timing model stage now writes the partition's insertion delay at each corner: 145.0 ps at SS and 86.7 ps at FF, against 244.3 ps at SS from the clock-tree database that r08 used. Placement reached -4.38 ps at SS.

Clock tree (r10)
----------------

The top's clock hook now adds root delay stages while they bring the spine closer to the partitions at the worse of SS and FF, rather than at SS alone.

.. code-block:: text

   clock: partition pin u_pipe0/clk at 309.3 ps, 175.7 ps at FF
   clock: partition pin u_pipe1/clk at 300.1 ps, 173.4 ps at FF
   clock: 2 delay stages at the root, spine registers +4.8 ps from the partitions' at SS and +5.4 ps at FF
   clock: 0 hold cells, 5615 hold buffers

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
     - r10
   * - partition insertion used (SS)
     - 244.3 ps
     - 244.3 ps
     - 145.0 ps
   * - hold buffers after the tree
     - 9,333
     - 8,526
     - 5,615
   * - setup WNS after the tree
     - -77.7 ps
     - -75.4 ps
     - -80.3 ps (``scan_out[39]``; next -33.8 ps at ``scan_out[37]``, then +5.9 ps)
   * - global route overflow
     - 14,949 edges
     - not run
     - 0
   * - setup and hold WNS after global route and repair
     - not reached
     - not run
     - -56.3 ps (``scan_out[39]``, then -9.6 ps and +3.7 ps), hold +8.1 ps

Of the 5,615 hold buffers, 3,214 end on scan inputs (SI) and 1,408 on data inputs. Only a handful reach the template inputs. Most SI hops between flops clocked within 5 ps of each other still need one, because the flop's QN comes only a little after the 8 ps uncertainty and the flow's 10 ps margin at FF.

Two faults were left in r10. Every spine chain was stitched in stripes by x, as in the partition, so the eastern chains ended up to 200 um from their ``scan_out`` pins on the west edge, and those outputs missed their 445 ps budget in ``func``. And a fresh timing session read the outer partition pins at 327.0 ps and the inner ones at 285.5 ps, 42 ps apart, where the hook had balanced them to 9 ps: the feed buffers that ``repair_clock_nets`` placed over the partitions were legalized afterwards, up to 60 um away.

r11: a trial that was dropped
-----------------------------

A trial build (``build/top_try``) stitched the spine's chains in bands of rows that start and end at the west edge, and took off the register tree every buffer that the hook's 60 um wire repair had added, because some of them had moved round the east end of ``u_pipe2`` and seemed to clock the link registers in the outer channels late. The chains fixed ``scan_out`` (placement WNS +13.2 ps), but the register tree without those buffers was far worse once routed:

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - global route WNS before repair
     - -82.6 ps
     - -127.4 ps
   * - global route hold WNS before repair
     - -80.1 ps
     - -107.8 ps
   * - after repair
     - -56.3 ps, hold +8.1 ps
     - -99.1 ps, hold -33.7 ps, TNS -487.6 ps

The next run (r13) keeps the band chains, keeps the tree's wire buffers, legalizes the new clock buffers before the feeds are balanced, and puts the register tree's root beside the clock port. The outer channels' link registers still come about 115 ps after the spine's mean in both runs (up to 584 ps against 469 ps at SS), because the tree builder's own nets to them cross the inner partitions where no buffer can stand; this was left as it is, since the paths through them met timing after global route in r10.
