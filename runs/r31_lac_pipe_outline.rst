r31: lac_pipe at 53% with the SRAM row between two bands
=========================================================

Run r14 drew the 53% outline with the session SRAMs flush with the north edge and all east-west traffic in one band under them. This run stands the SRAM row in the middle of the same outline, so that the traffic can pass in a band north and a band south of it. It is built from commit aba3ba5 with the changes of ``r31_lac_pipe_outline.patch`` beside this record (``flow/lac_pipe/setup.tcl``, ``floorplan.tcl`` and ``grid.tcl``) and with ``sram_row`` set to ``middle``. The flow on main does not carry them, so that the routed arrangement stays as it was. That value sets the core to 176.04 x 103.68 um (1.70:1, die 178.20 x 108.00 um = 19,246 um2), splits the register file pairs as in r14's outline B and sets the north band. With ``sram_row`` at ``north``, the patch's default, the flow builds the r07 outline as before: the floorplan stage was run once with this run's scripts and once with those of aba3ba5, and the DEF files written from the two databases are identical. The netlist is r27's synthesis (19,817 cells, the same file by checksum), and the floorplan holds 9,669 um2 of cells and macros, which is 53.0% of the core. The floorplan check counts 53.8% after the floorplan's mouth buffers and taps.

Outlines C and C2 ran through ``make route-check THREADS=4``: floorplan, placement, and the global-route check (``flow/route_check.tcl``: layers derated 25%, 5 overflow passes). The pictures draw every overflowed routing cell in red over the placement, at 1,000 pixels wide.

Arrangement
-----------

The core height is fixed by the 84 um SRAMs and the ratio. At 1.7:1 and 18,250 um2 the core can be at most 103.7 um tall, so 48 rows of the 2.16 um grid (103.68 um) leave 19.68 um for both bands together. That is the height of r14's single band. The SRAM origin stays on the 2.16 um grid, which keeps its pins on M4 tracks and its edges on row boundaries.

The band heights were set from the nets expected in each:

.. list-table::
   :header-rows: 1

   * - band
     - traffic
     - nets
   * - north
     - write data, addresses and enables of the east register file pair (from the ingress register in the west column), and the session write data, which enters each SRAM channel from the north because the ``wd_in`` pins lie in the SRAMs' upper half
     - about 270
   * - south
     - read data of the west register file pair, the lookup key into both channels, the parser results that travel with the payload, the lookup results and the request
     - about 310

Split in that ratio, the 19.68 um give 9.2 and 10.5 um, and on the grid the north band is 8.64 um and the south band 11.04 um. The overflowed band cells in the route check of outline C below report 17 to 18 horizontal tracks per 0.57 um cell, about 600 wires over the full 19.68 um at the check's derate, so the expected 580 nets left almost no margin before placement added any.

.. list-table::
   :header-rows: 1

   * - region
     - place (um)
     - content
   * - west column
     - x 1.08 to 29.80
     - west register file pair at y 13.20, level with the SRAMs' south edge, so that its read data (at the macro's foot) leaves into the south band. Ingress register, parser and ``rx_*`` pins over it
   * - SRAM row
     - x 29.80 to 120.68, y 13.20 to 97.20
     - the four session SRAMs as two face-to-face pairs, R0 and MY, with their read registers and way select fenced in the 12 um channels
   * - north band
     - y 97.20 to 105.84
     - mouth buffers of the session write data over each SRAM channel, buffers of the east pair's inputs over its channel
   * - south band
     - y 2.16 to 13.20
     - mouth buffers of the nets into cells (the lookup key among them) under each SRAM channel, way compare, request register
   * - east region
     - x 120.68 to 177.12
     - east register file pair at y 69.17, level with the SRAMs' north edge, with buffers for all its inputs over its channel. Header builder, byte shifter, ``tx_*`` pins

Mouth buffers go to the channel mouth nearer to the SRAM pins that they feed, and nets into cells, such as the key, enter from the south beside the read data pins. The extra M5 strap pairs over the register files now end a row beyond their macro at both ends, so that their via stacks do not wall the north band and the parser above the west pair. The ``rsp_*`` pins spread over 44 um rather than 32 um, because the pin placer keeps them off every strap track and the east pair's strap pairs stand over that edge (the first floorplan stopped with PPL-0111, 284 pins for 255 slots).

First placement: the fences diverged
------------------------------------

The first placement fenced the west pair's read registers, the lookup key and the delay line's side flops in the band west of the SRAMs, as the committed flow does, and the east pair's input drivers in the north band west of the SRAMs. Global placement diverged, because the placer charges every region with the same fixed area:

::

   [INFO GPL-0015] Region area:                   275.294 um^2
   [INFO GPL-0017] Fixed instances area:          472.582 um^2
   [INFO GPL-0019] Utilization:                   -64.711 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Outline C: no fence west of the SRAMs
-------------------------------------

Both fences were left out, and placement converged (WNS +32.4 ps, design area 10,192 um2). The route check overflowed along the whole SRAM row:

::

   M2              326837        161505           49.41%             4 /  1 / 8287
   M3              432623        225214           52.06%             0 /  5 / 161
   M4              335348        138316           41.25%             4 /  0 / 6667
   M5              316362         76437           24.16%             0 /  2 / 23
   Total          1411170        601472           42.62%             8 /  8 / 15138
   worst slack max -44.18

.. image:: r31_lac_pipe_outline_c.png

Both bands overflowed between the channels, and the rows over the second and third SRAM, which stand back to back with no channel between them, overflowed over their full height. Without the fence, the west pair's read registers, the parser results and the first stages of the header builder (``u_header.tail``, ``checksum_sum``, ``partial_checksum``, ``first_length``) settled in the free west column over the west pair, and 198 of the shifter's 832 window flops were placed west of the SRAMs or in the bands. Their nets then run east at mid height. 220 nets have pins on both sides of an SRAM and none in either band, and 901 nets cross the line between the second and third SRAM (x = 75.24 um), where 683 cross in r14's outline B3 rebuilt on the same commit.

Outline C2: the payload fence restored
--------------------------------------

The fence of the west pair's read registers, the lookup key and the side flops came back with two boxes: the south band from the west edge to the first SRAM channel, and the west pair's own channel, at whose foot the read data pins are. The placer takes a region as its bounding box (1,774 um2 here), so it converged. The east pair's input drivers stay free, because they feed the north band. Placement gave WNS +45.4 ps and 10,143 um2, and the route check:

::

   M2              326936        135280           41.38%             6 /  1 / 5790
   M3              432623        203488           47.04%             1 /  5 / 829
   M4              335348        129868           38.73%             5 /  1 / 4808
   M5              316362         73687           23.29%             0 /  3 / 124
   Total          1411269        542323           38.43%            12 / 10 / 11551
   worst slack max -239.57

.. image:: r31_lac_pipe_outline_c2.png

The shifter window and the header builder now stand wholly in the east region, the nets across an SRAM with no pin in a band fell to 115, and the north band has no overflowed cell. Of the 11,551 overflowed edges, 2,277 lie in the south band, nearly all between the west column and the east edge of the second SRAM (x 29.8 to 75.2 um), and 8,914 over the first three SRAMs, over their whole height. The sources named there are the west pair's read data (``delayed_data``), the lookup key, the ingress beat on its way to the key and the configuration words, whose ``req_config_*`` pins are on the south edge under the west column. The worst path ends at the request register (``req_tunnel[4]``, -239.6 ps), which stands under the second channel, so the first channel's half of the way select reaches it through the overflowed band under the second SRAM.

Results
-------

.. list-table::
   :header-rows: 1

   * - outline
     - placed WNS / TNS (ps)
     - route check overflow (M2, M3, M4, M5)
     - route check WNS (ps)
     - nets across an SRAM
     - nets across x = 75.24 um
   * - r07 outline, 211.68 x 105.84 um, 43%
     - -11.0 / -53 (r06)
     - 74 (r06)
     - -15 (r06)
     - 11
     - not counted
   * - r14 A, 176.04 x 103.68 um, 53%
     - -10.6 / -116
     - 60,297 (33,006, 6,365, 19,272, 1,654)
     - -597
     - not traced
     - not counted
   * - r14 B3
     - -29.2 / -143
     - 6,801 (4,583, 391, 1,738, 89)
     - -36
     - 37
     - not counted
   * - B3 on commit aba3ba5
     - +74.7 / 0
     - 4,110 (2,245, 218, 1,628, 19)
     - +65.0
     - 28
     - 683
   * - C, SRAM row in the middle
     - +32.4 / 0
     - 15,138 (8,287, 161, 6,667, 23)
     - -44.2
     - 220
     - 901
   * - C2, with the payload fence
     - +45.4 / 0
     - 11,551 (5,790, 829, 4,808, 124)
     - -239.6
     - 115
     - 744

The B3 row on commit aba3ba5 is r14's outline B3 built again, by direct ``openroad`` runs of the three stages in a folder of its own, with this run's scripts and settings (``sram_row`` at ``north``, ``split_regfiles`` at 1, the 53% core, the 44 um response pin span), so that C and C2 are compared with it on the same flow and budgets. A net counts as across an SRAM when it has pins on both sides of one and no pin north or south of the SRAM row.

The two bands routed worse than the one band of B3 on the same commit. They hold the same 19.68 um of horizontal room, and the data flow alone puts about 570 nets across the middle of the row (payload 256, session write data 128, lookup key 88, parser and lookup results about 100) whichever band they take. Splitting that room in two adds demand instead of room: a channel's nets must reach the mouth they were given, the key and the payload meet in the south band at the west corner, and the spare tracks of the north band cannot help the south. This arrangement does not route at 53% in a 103.68 um core.

The floorplan check (``scripts/check_floorplan.py``) was run on C2 against the variant's outline. Every macro, keep-out, pin, layer and scan item passes, and the aspect ratio (1.698 against 2:1 within 5%) fails, as it does for every 53% outline.

Not run
-------

With 11,551 overflowed edges at the check's settings, no clock tree and no global route with the route stage's settings (15%, 30 passes) were run for C or C2. None of the outlines was routed in detail or signed off, and the runs table was not extended.
