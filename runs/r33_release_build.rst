r33: make signoff from an empty build folder
============================================

Run r33 is ``make signoff`` (``scripts/signoff_all.sh``) at commit 09d51dd, started in a fresh checkout of main with an empty ``build/`` and 8 threads. It rebuilt both levels from the committed files, without a hand step: the partition from synthesis to GDS with its ECO, its views, and the top from synthesis to GDS with its ECO on those views. The partition's full sign-off was also run beside the top's build, as soon as its GDS was written (``signoff run signoff/lac_pipe.toml -j 6 --record``, folder ``build/signoff/lac_pipe_r33``). It is the first partition built under the ``rst_n`` budget of ``-min 95`` and ``-max 590`` and the first top built on views written without the port loads.

The partition
-------------

.. image:: r33_lac_pipe_final.png
   :width: 700
   :alt: lac_pipe as routed in run r33, the four delay register files and the four session SRAMs along the north edge, the parser in the west column, the lookup's registers in the SRAM channels and along the south band, the header builder and byte shifter in the east column

.. list-table::
   :header-rows: 1

   * - stage
     - r33
     - r27 (the last signed-off partition)
   * - placement
     - +100.8 ps, 10,126 um2, 45%
     - same flow, same figures
   * - clock tree
     - 1,391 hold cells; registers 254.2 to 300.9 ps, mean 278.0 ps at SS; macro feeds -3.6 to +13.9 ps from their targets
     - 1,360 hold cells
   * - global route
     - no overflow (11 extra passes), setup -19.7 ps, hold -33.9 ps
     - setup -30.0 ps, hold -49.7 ps
   * - detailed route
     - 0 markers in 31 passes, 1 h 05 min (13292 3534 2923 420 126 94 67 42 36 36 10 10 6 6 3 3 3 4 4 2 2 1 1 1 1 1 1 1 1 1 0)
     - 0 markers in 14 passes
   * - ECO, before repair (extracted)
     - setup -13.7 ps, hold -27.5 ps (166 endpoints), 14 slew pins
     - setup -37.4 ps, hold -66.1 ps (187), 38 slew pins
   * - ECO, estimated after repair
     - setup +0.2 ps, hold +0.1 ps, 1 slew pin, 410 cells added or resized
     - setup +0.1 ps, hold -7.3 ps (1)
   * - ECO route of every signal net
     - 0 markers in 23 passes, clock wires unchanged
     - 0 markers in 21 passes
   * - ECO, after its route (extracted)
     - setup -25.4 ps (TNS -926 ps), hold -4.1 ps (8), 35 slew pins
     - setup -24.0 ps, hold -9.3 ps (1), 4 slew pins
   * - ECO, after the routed threshold swap
     - setup +10.1 ps, hold -4.2 ps (9), 11 slew pins, 642 SLVT cells (2.6%)
     - setup +10.3 ps, hold -8.2 ps (1), 1 slew pin, 797 SLVT cells (3.2%)
   * - whole ECO stage
     - 77.6 min
     - 47.5 min

The full sign-off ends ``SIGNOFF FAIL lac_pipe (not signed off): 24 passed; failed: clocks; open: slack, electrical, goals``. LVS, DRC (53 of 264 windows), routing, IR drop (0.43% on each rail against 0.5%), port skew (26.8 ps against 44.4 ps), equivalence, the gate-level simulation, the bench, coverage (100% of lines and branches) and mutants (90% of all, 95% of control) pass. Setup is +8.8 ps at SS. The lines that fail:

::

   FAIL  clocks       slew/func/TT: 140.39 ps (at most 60), u_lookup.way_tunnel[2][4]$_DFF_P_/CLK; 7 of 5114 pins over
   OPEN  electrical   slew/func/SS: 11 pins over; worst _20857_/A 0.6625 ns (at most 0.32), _20755_/A 0.6308 ns
   OPEN  slack        hold/func/FF: -0.002731 ns, scan_in[3] to response_template[125]$_DFF_P_/SI; 2 of 11093 endpoints miss
                      hold/shift/FF: -0.026775 ns, rst_n to reset_n$_DFF_P_/D; 1 of 11077 endpoints miss
   OPEN  goals        die_area_um2: 23557 (at most 20000)

Each miss was traced on the sign-off's own database and parasitics:

- Clock slew. One leaf net, ``clknet_leaf_187_clk_regs``, has its BUFx8 east of session way 3 at x = 151.5 um and seven of its eight registers in the channel west of that SRAM at x = 122.8 to 129.2 um. The tree builder clusters sinks without regard to the macros, so the net must go round the SRAM, which blocks M1 to M4. It was 107.6 um long after the detailed route and 137.1 um after the ECO, on M2 and M3, for a span of 31.9 um. No other of the 654 clock nets is longer than 2.3 times its span. r27 had no such cluster.
- Slew. All 11 pins are the ends of nets from the placement buffers at the west column's south end (x about 46 um) to inverters in the east column (x about 152 um). The ECO's fresh global route sent them round the south band: ``net3351`` was 154.6 um after the detailed route and 262.9 um after the ECO's route (span 118 um), ``net3494`` 123.6 and 261.1 um, ``net3492`` 131.0 and 257.6 um, most of it on M2 and M3. Their drivers are already SLVT BUFx3 cells. This is the class of run r30 (280 um, 671 ps), which a wire length limit before the route (r29) and a slew repair on the ECO's global route (r30) did not close.
- Hold in ``func``. ``scan_in[3]`` drives the first flop of its chain, a bit of the response register, over a 16 fF wire from its port buffer. That register's clock comes through the response clock gate and its two delay stages, 13.3 ps after the mean at FF. The ECO repaired hold before its route (+0.1 ps estimated), and its route took 2.7 ps back. No hold repair follows the ECO's route.
- Hold in ``shift``. The shift constraints give every input a minimum of 0 ps, while the functional constraints give ``rst_n`` a minimum of 95 ps from flat timing. The ECO repairs hold in ``func`` only, so ``rst_n`` got no hold cell, and in ``shift`` its path from the port buffer to ``reset_n`` misses by 26.8 ps. In r27, with a ``func`` minimum of -35 ps, the hold cells on this path served both modes. The top's reset register reaches the partition over the same wire in both modes, so the shift constraints must give ``rst_n`` the same minimum.
