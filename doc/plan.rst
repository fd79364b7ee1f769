Orache-LAC plan
===============

Orache-LAC is one L2TP access concentrator engine of the BNG ASIC. It receives PPPoE frames from the MAC cluster on four 256-bit ingress buses and sends them on four 512-bit egress buses toward the traffic manager. A PPPoE session frame whose key is found in the session table is stripped of its Ethernet and PPPoE headers and leaves inside outer Ethernet, IPv4, UDP and L2TP headers with the next sequence number (Ns) of its tunnel. Misses, discovery frames and other traffic leave unchanged. In-band configuration frames from the control plane write the tunnel templates, the Ns counters and the session entries.

The engine is built in ASAP7 at 1.125 GHz as one hardened pipe partition, placed four times, around a spine of top-level logic. The ports, frame formats, configuration rules and reset behaviour are given in the Orache-LAC interface, and you need it beside this plan.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - module ``orache_lac``, sign-off configuration ``signoff/orache_lac.toml``
   * - pipe partition
     - module ``lac_pipe``, sign-off configuration ``signoff/lac_pipe.toml``
   * - partition instances, north to south
     - ``u_pipe0``, ``u_pipe1``, then the spine, then ``u_pipe2``, ``u_pipe3``
   * - spine
     - module ``lac_spine``, instance ``u_spine``, flat inside the top
   * - clock
     - port and SDC clock ``clk``, 888.9 ps
   * - reset
     - ``rst_n``, active low, synchronous to ``clk``
   * - modes
     - ``func`` and ``shift``
   * - sizing parameter
     - ``NUM_TUNNELS`` of ``lac_spine``, 32 to 64

Pipe *p* of the interface is ``u_pipe<p>``. Every instance of ``lac_pipe`` is the same build, whatever its orientation or distance from the spine.

Clock and reset
---------------

The engine has one clock domain, ``clk``, and no asynchronous input. Every register has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset. Datapath registers that need no reset have none.

``rst_n`` reaches the logic through two register stages, neither of which is reset:

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - drives
   * - 1
     - reset register in ``orache_lac``
     - ``u_spine`` and the ``rst_n`` port of each partition
   * - 2
     - reset register in ``lac_pipe``
     - every unit of the partition

The spine therefore leaves reset one cycle before the pipes. This is harmless because no request can reach the spine before cycle 8 of the first frame. The two stages are also the reason why the first ingress beat after reset is accepted two cycles after ``rst_n`` rises (the Orache-LAC interface, Reset).

Pipe partition
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingress and parser
     - ``lac_parser``
     - registers the beat, classifies the frame from beat 0, extracts the 88-bit key, strip length and PPPoE length, and forwards a configuration command to the spine as three 96-bit words
   * - hash and lookup
     - ``lac_lookup``
     - hashes the key to a set, reads four ways, selects the lowest-numbered hit and issues the spine request
   * - session table
     - ``lac_session_ram`` x4
     - wrapper of ``fakeram_256x128``, way *w* in macro *w*
   * - delay line
     - ``lac_delay_line``, ``lac_delay_ram`` x4
     - holds the payload in four ``fakeregfile_64x64`` for a fixed delay, with the beat qualifiers and frame results beside it in flops
   * - header builder
     - ``lac_header``
     - fills the template, lengths, IDs and Ns, and patches the IPv4 checksum from the stored partial sum
   * - byte shifter
     - ``lac_shifter``
     - merges header and payload onto the 512-bit egress bus on 16-bit lanes in two register stages

The pipe sends 105 bits to the spine and receives 284. ``req_tunnel`` is 6 bits for every value of ``NUM_TUNNELS``, so one partition build serves the whole range.

Spine
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - Ns file
     - ``lac_sequence_file``
     - ``NUM_TUNNELS`` 16-bit counters in flops with four request ports
   * - templates
     - ``lac_template_ram`` x4
     - wrapper of ``fakeram7_64x256``, one copy per pipe, all written alike
   * - configuration decoder
     - ``lac_config``
     - one holding register per pipe, served in turn, writes templates, counters and session entries
   * - link registers
     - in ``lac_spine``
     - input register of each request link and two output stages of each response link
   * - clock gate
     - ``lac_clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_R``, usable at both levels

The configuration decoder takes one held command every two cycles. A session entry write leaves on the target pipe's response link in the next cycle that carries no response, and the pipe's lookup writes it in the next cycle without a session read, so it reaches frames from one or two cycles after it is taken. A frame reads its template copy and the Ns file in its cycle 8, so a template or counter write made at once would reach frames that started up to six cycles before it was taken. It therefore waits seven cycles in a four-entry queue before it writes, and then reaches frames from the cycle after it was taken, never ahead of an entry write that its pipe sent earlier. A write leaves its slot seven cycles after its take, and takes are at least two cycles apart, so at most four writes wait at once and the slots are used in turn without a full check. A template copy whose pipe reads it in the write cycle is written in the next cycle in which that pipe does not read it and ``scan_en`` is low. That second write has no reset, so a reset never leaves the four copies different. A shift leaves every template undefined, as the Orache-LAC interface states under Scan enable, because in the netlist it fills the decoder's queue, write register and later-copy flags with shifted data, which can write a copy in the cycles after ``scan_en`` falls.

The Ns file reads, advances and writes back up to four counters in one cycle. Same-cycle requests of one tunnel get consecutive numbers in pipe order, and the counter advances by their count. This loop (counter flop, 64-to-1 read, prefix count, add, write select, counter flop) cannot be pipelined, so it is the first path to write and to time.

Latency
-------

Cycle 0 is the cycle of a frame's first ingress beat. A register listed in cycle *n* was loaded at the edge that ends cycle *n* - 1.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - valid
   * - 0
     - pipe ``rx_*`` ports
     - first ingress beat
   * - 1
     - ``lac_parser``
     - ingress register
   * - 2
     - ``lac_parser``
     - parse result (``frame_start``, class, key)
   * - 3 to 5
     - ``lac_parser``
     - configuration words on ``req_config_*``
   * - 7
     - ``lac_lookup``
     - request register (``req_valid``, ``req_tunnel``)
   * - 8
     - ``lac_spine``
     - spine input register
   * - 9
     - ``lac_sequence_file``, ``lac_template_ram``
     - updated Ns in the sequence register, template read data
   * - 10
     - ``lac_spine``
     - template read register
   * - 11, 12
     - ``lac_spine``
     - output stages (the pipe's ``rsp_*`` ports see stage 2 in cycle 12)
   * - 13
     - ``lac_pipe``
     - pipe response register
   * - 18
     - ``lac_shifter``
     - first egress beat on ``tx_*``

Every pipe issues its request in cycle 7, so the requests reach the spine in west-edge arrival order and the tie rule needs no time stamps. The round trip from the request register to the response register is 13 - 7 = 6 cycles for every pipe, inner and outer, because every link has the same number of registers. The requirement allows 8.

The two output stages sit in the spine's link bands. If the outer links miss timing, both stages can move into the channels as relay registers. The round trip stays at 6 cycles and the partition does not change. Adding stages instead would move the pipe response register, which is fixed in ``lac_pipe`` at cycle 13, so that needs a new partition build.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - placed in
   * - session table
     - ``fakeram_256x128``, single-port
     - 4 per pipe, 16 in all
     - 16.72 x 84.0
     - ``lac_pipe``, north middle
   * - payload delay line
     - ``fakeregfile_64x64``, 1R1W
     - 4 per pipe, 16 in all
     - 8.36 x 28.0
     - ``lac_pipe``, west column
   * - tunnel templates
     - ``fakeram7_64x256``, single-port
     - 4
     - 33.25 x 46.8
     - spine, middle row

Each macro sits behind a wrapper that gates its chip enable and write enable with ``scan_en``. All signal pins of these macros are on their west edge in M4, one track apart, and their supply stripes are horizontal M4. A macro turned by 90 degrees has no legal pin access and no strap that can cross its stripes, so no macro is turned. Macros are placed R0 or MY, which become MX and R180 in the mirrored pipes. They stand in face-to-face pairs, one MY and one R0, whose pin edges share a 12 um channel.

The Liberty views of the three macros are typical-only. Sign-off derates them by 10%, and every figure that rests on them is an estimate. The kit's simulation models are not usable, so the project keeps its own behavioural models in ``tb/macros/``.

Partition floorplan
-------------------

The partition is drawn with the spine below it. Data enters on the west edge and leaves on the east edge, and the south edge faces the spine.

The outline follows from the area it must hold. The estimate is about 4,500 um2 of standard cells and 6,550 um2 of macros (4 x 16.72 x 84.0 = 5,618 um2 of session SRAMs and 4 x 8.36 x 28.0 = 936 um2 of regfiles). At 53% utilization, counted as cell and macro area over the core area, the core needs (4,500 + 6,550) / 0.53 = 20,850 um2, or about 204 x 102 um at 2:1. The height must hold the 84 um session SRAMs and a south band of at least 20 um, so it is raised to 105 um. The first outline is 205 x 105 um (21,525 um2, 51% used). It is resized from the first synthesis to 53% of the measured area, keeping about 2:1 and a height of at least 104 um.

The first synthesis gave 19,973 cells and 3,067 um2 of standard cells, well under the estimate with every unit at full size. At 53% and the minimum height the core would be 172.80 x 105.84 um, only 1.63:1, and its first placement overflowed the south band (run r01). The outline is therefore kept at 2:1, 211.68 x 105.84 um on the 2.16 um grid, and the starting utilization is (3,067 + 6,554) / 22,405 = 43%. This miss of the 53% target is listed as open. The extra width goes to the west column, where the two regfile pairs now stand side by side flush with the north edge, each with its own channel mouth, and to the egress column.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - west column
     - 40 x 105
     - ``rx_*`` pins, ingress register, parser, hash, configuration forward, the four regfiles
   * - north middle
     - 91 x 84
     - the four session SRAMs, flush with the north edge
   * - south band
     - 91 x 21
     - way compare, request register, payload bus on its way east, ``req_*`` pins
   * - east middle
     - 44 x 105
     - header builder, over the ``rsp_*`` pins
   * - east column
     - 30 x 105
     - byte shifter, egress registers, ``tx_*`` pins

The session SRAMs form two face-to-face pairs, 16.72 + 12 + 16.72 = 45.44 um wide each, so the block is 90.88 um wide. Their 12 um channels hold the read registers. The regfiles form two more pairs, 28.72 x 28 um each, stacked in the west column. Halos are set by script, small at pinless edges and none across a pin channel.

The 256-bit payload bus crosses the partition in the south band. That band is the most crowded place in the partition, so its height is confirmed at the first global route.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
   * - west
     - ``rx_*`` (``rx_control`` included)
     - 266
     - M4
   * - east
     - ``tx_*``
     - 522
     - M4
   * - south
     - ``req_*``, ``rsp_*``, ``clk``, ``rst_n``, ``scan_*``
     - 408
     - M5

West and east pins use M4 because those edges run north to south and M4 is horizontal. The 522 egress pins on 105 um stand about 0.2 um apart, one pin in four M4 tracks. The south edge uses the vertical M5, so the links go straight across the channel into the spine's link band.

Signals and supplies of the partition use M1 to M5, and its supply pins are M5 straps. The partition has no obstruction above M5 and no feedthroughs.

Top floorplan
-------------

The top stacks ``u_pipe0``, ``u_pipe1``, the spine, ``u_pipe2`` and ``u_pipe3`` from north to south. Pipes 0 and 1 are placed R0 and pipes 2 and 3 MX, so the south edge of every partition faces the spine.

The spine height comes from the template macros and the link bands: 46.8 + 2 x 19 = 84.8, about 85 um. Its width is the partition's 205 um. The four copies stand unturned in one row across the middle as two face-to-face pairs (4 x 33.25 + 2 x 12 = 157 um), the copies for pipes 0 and 1 in the west pair and those for pipes 2 and 3 in the east pair. The Ns file takes the remaining 48 um between the pairs, and the link registers sit in the 19 um bands along the north and south edges.

The stack is 4 x 105 + 85 + 4 x 10 = 545 um tall with 10 um channels. The requirement allows 12 um at most, so a channel can still grow by 2 um if relay registers need the room. With 2.5 um at the north and south edges and 5 um at the west and east edges for the port buffers, the die is 215 x 550 um (0.118 mm2).

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - orientation
   * - ``u_pipe0``
     - 205 x 105
     - R0
   * - channel
     - 205 x 10
     -
   * - ``u_pipe1``
     - 205 x 105
     - R0
   * - channel
     - 205 x 10
     -
   * - spine
     - 205 x 85
     - templates MY and R0 in each pair
   * - channel
     - 205 x 10
     -
   * - ``u_pipe2``
     - 205 x 105
     - MX
   * - channel
     - 205 x 10
     -
   * - ``u_pipe3``
     - 205 x 105
     - MX

The top's ingress pins are on the west edge and its egress pins on the east edge, level with the pins of their partition, so each connection is a straight 5 um M4 run through a port buffer. ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` are on the west edge level with the spine.

The inner pipes' links cross only a 10 um channel. The outer pipes' links, clock, reset and scan (about 410 wires each) cross the inner partition, about 125 um, on M6 and M7. Over 205 um, M7 has about 3,200 tracks, so these wires take about an eighth of it. Top signals use M1 to M7, and M8 and M9 carry only the supply mesh.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - clock period
     - 888.9 ps (1.125 GHz) at SS, 0.63 V, 100 C
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the typical-only macros
   * - hold corners
     - SS and FF
   * - top ingress, ``rx*``
     - 360 ps input delay
   * - top egress, ``tx*``
     - 445 ps output delay
   * - partition port budgets
     - set from flat timing, in the table below
   * - scan shift
     - 10 ns period, 4 ns input and output delay

The partition's port budgets are external delays, counted from the mean clock arrival at the partition's own registers, as in its sign-off. They were first split by rule: the top's ``rx*`` and ``tx*`` figures plus 20 ps for the port buffer and the 5 um wire at the top, and 150 ps inside the partition at each end of a spine link (888.9 - 27 - 150 = 711.9 ps outside), with a minimum of 0 everywhere.

They were set once more from the first flat timing of both levels (run r13, all four copies at SS and FF, made by ``scripts/flat_timing.py``). For each port, the flat path gives the external delay that the budget must allow in that copy: the path's delay outside the partition, counted from the copy's mean register arrival, plus for inputs the spread between the early and late clock at the copy's clock pin, which the partition alone cannot see. Each new maximum is the worst copy's figure at SS plus 20 ps, rounded up to 5 ps. For ``rsp_*`` and ``rst_n``, which the top's spine registers launch, it also adds the 68 ps by which those registers ran ahead of the partitions' in run r13, because a top balanced to the partition's true insertion delay (see Clock tree) gives that time back to them. Each new minimum on an input or a request is -(24 + 10) = -35 ps, where 24 ps is the worst spread of the top's clock at a copy's clock pin at FF and 10 ps is the hold margin. ``tx_*`` and ``scan_out*`` keep a minimum of 0, because their flat hold delays (31 and 40 ps) exceed the margin.

.. list-table::
   :header-rows: 1

   * - ports
     - first budget (ps)
     - flat figure, worst copy (ps)
     - final budget (ps)
     - time inside the partition at SS (ps)
   * - ``rx_*``
     - 0 to 380
     - 429 (``u_pipe3``), 457 in run r28
     - -35 to 480
     - 381.9
   * - ``tx_*``
     - 0 to 465
     - 529 (``u_pipe1``)
     - 0 to 550
     - 311.9
   * - ``req_*``
     - 0 to 711.9
     - 365 (``u_pipe3``), hold -112 in run r28 (``u_pipe1``)
     - -35 to 390
     - 471.9
   * - ``rsp_*``
     - 0 to 711.9
     - 418 + 68 (``u_pipe3``)
     - -35 to 510
     - 351.9
   * - ``rst_n``
     - 0 to 711.9
     - 568 (``u_pipe1``, run r28), hold 105 (run r13)
     - 95 to 590
     - 271.9
   * - ``scan_in*``, ``scan_en``
     - 0 to 380
     - 516 (``u_pipe0``)
     - -35 to 540
     - 321.9
   * - ``scan_out*``
     - 0 to 465
     - 554 (``u_pipe0``)
     - 0 to 465, kept
     - 396.9

Two budgets were set once more from the flat timing of run r28, the top rebuilt on the partition of run r27, by the same rule. The top's ingress path to ``u_pipe3`` now takes 457 ps, so ``rx_*`` gets 480 ps.

The requests keep their minimum of -35 ps although their flat hold delay came to -112 ps in ``u_pipe1``, because the spine registers that capture them are clocked after that copy's registers at FF (56 ps for ``req_config_data[90]``). The top's hold repair times the partition's model and closes that part of the path on its own side, so the flat paths held in every copy (2.4 ps or more in run r28). A minimum of -125 ps was tried in run r30. It put about 100 hold cells on the configuration words at the west mouth of the south band, and the nets from the west column to the header builder then detoured to as much as 280 um, with slews up to 671 ps.

``rst_n`` also got a minimum of its own. In the partition's sign-off of run r27 its hold missed by 6.2 ps at FF with -35 ps while its setup had 7.0 ps to spare at SS. No cell closes that window, because every delay added to the path costs 2.3 to 2.6 times as much at SS as it gains at FF. The -35 ps rule counts only the clock spread at a copy's clock pin, but the top's reset register reaches every copy over a long wire and a port buffer, so its minimum is its own flat hold delay less the 10 ps margin. The flat hold delay was 105 ps in run r13 and 156 ps in run r28, which gives 95 ps. The maximum is the flat figure of run r28 (568 ps in ``u_pipe1``) plus 20 ps, or 590 ps. Run r28's top was balanced to the partition's insertion delay, so the 68 ps that run r13 added is already in that figure.

``scan_out*`` keeps its first maximum. Its flat paths had 31 ps or more of slack in every copy with it, and the larger figure would leave the partition's chain ends about 26 ps short. The spine links now give the partition 472 ps for a request and 352 ps for a response, where the first split gave 150, because the flat paths showed that the top wire of even the outer links takes under 420 ps. The ``rsp_valid`` input drives the enable of the response register's clock gate, whose clock runs about 150 ps ahead of the registers, so it needs the larger share. ``make budget-report`` prints every port's final budget against its flat slack in each copy.

Hold inside a block reads a few picoseconds worse in flat timing than alone, so the partition closes hold with some margin at FF. In scan shift the top gives its own ports 40% of 10 ns, and the partition's budgets add the top's wire and the partition's later clock to that, from flat timing of run r40: 4.2 ns at every port, with a minimum of 0, and 4.7 ns at ``scan_en``, which the top's scan enable tree brings to the copies up to 4.59 ns after their mean clock at SS. ``rx_*`` keeps its functional minimum of -35 ps, and ``rst_n`` its 95 ps. The reset's wire from the top's reset register is the same in both modes, and the ECO repairs hold in ``func`` only, so with 0 the shift check of run r33 missed by 26.8 ps on a path that ``func`` credits with 95 ps. ``scan_en`` is timed in scan shift with no constant on it. It reaches every copy 217 ps or more after the copy's mean clock at FF (run r40), so its minimum there is 100 ps.

Clock tree
----------

Each level builds its register tree with the tree builder from BUFx4, BUFx8 and BUFx12 (LVT) and a BUFx12 root, with clock wires estimated on M5 (``flow/clock.tcl``). The SRAM and partition clock pins are taken off the clock net first, because the tree builder would put them on a macro tree of their own. The tree builder clusters registers without regard to the macros, so a register that a macro separates from its leaf buffer (both L-shaped routes between them cross a macro) is moved to the nearest leaf of the same clock root within 40 um that it can reach directly. In run r33 one leaf east of session way 3 fed seven registers in the channel west of it over 137 um of M2 and M3, with 140 ps of clock slew at TT against 60 ps.

Every fakeram input needs 50 ps of hold at every corner. To avoid hold buffers at them, each macro clock pin gets a buffer of its own after the tree is built (``flow/clock.tcl``), whose clock is meant to arrive 50 ps ahead of the mean arrival of the registers that drive the macro, at SS on the tree stage's estimate. The buffer hangs on the tree net, of the leaf above those registers and the levels above it, whose arrival best fits that target. At the top the template copies take the tree leaf nearest to them instead, up to three levels higher, because their configuration registers sit behind clock gates across the spine.

In the partition the macro clock pins all lie on the north edge of the SRAM row, 85 to 100 um from the tree's level-4 nets, and buffers hung there loaded those nets with that wire: every register below them came 55 to 100 ps after the rest once routed, and the byte shifter's flop-to-flop hold paths missed by 52 ps at FF (runs r18 and r21). The partition's own clock stage (``flow/lac_pipe/clock.tcl``) therefore gives the macros a clock feed of their own. The macro buffers that stand in one channel between two macros share a feed: a tap buffer beside the driver of the register tree's root net, small delay stages beside the tap, BUFx12 repeaters at most 60 um apart along the channel, and a channel driver that the macro buffers (BUFx12, because each macro clock pin loads 25 fF) hang on. The tap puts one input pin and a short stub on the root net, so the register tree keeps the balance it was built with, and the number of delay stages sets each feed's arrival; a stage that overshoots further than the feed was short is taken back. The stage then moves each register leaf that arrives more than 15 ps after the mean onto a tree net of the same tree whose driver is within 30 um, judged on the platform's clock wire estimate, which read the far leaves later than the M5 estimate did and nearer to extraction, and takes back every move that the next estimate shows to be worse.

The first plan, one buffer on the leaf or the two levels above it, left the partition's SRAM clocks 0 to 45 ps after their registers (run r07), and hold repair buffered every SRAM input. A plan that hung the eight branches on the tree's root net with their first stage at the macro pin put the whole SRAM row's wire on that net (run r16) and was dropped.

At the top, the register tree is moved behind one root buffer beside the clock port. The four partition clock pins are fed from a second buffer beside the port, through one buffer beside each pin, with a buffer at least every 60 um so that the feed's delay is mostly cells and scales between the corners as the spine's tree does. The nearer pins get delay stages until all four see the latest arrival. The register tree then gets delay stages at its root, one at a time, while they bring the spine's mean register arrival closer to the partitions' register arrival (the pins' arrival plus the partition's own insertion delay) at the worse of SS and FF. The partition's timing model stage writes that insertion delay for each corner (``lac_pipe_insertion_SS.txt`` and ``lac_pipe_insertion_FF.txt``), from the routed partition. A link register in the spine and the port register in a partition then share one arrival at both corners, and the link budgets above hold without a skew term.

Balancing the top to an insertion delay taken at SS alone, from the partition's clock-tree database, left the partitions 77 ps late at FF and put about 4,800 hold buffers on the ingress inputs (run r08). With the routed partition's figures (145.0 ps at SS, 86.7 ps at FF) the spine came within 5 ps of the partitions at both corners (run r10). Those figures were wrong. The model stage timed the routed partition on the extractor's parasitics in place, which gave the tree 145 ps of insertion at SS, while the same parasitics written to SPEF and read back give 236 ps, and sign-off and flat timing read SPEF. The top's spine registers therefore ran 68 to 82 ps ahead of the partitions' at SS and 45 to 57 ps at FF (flat timing of run r13), and the inner copies' responses missed hold by up to 50 ps. The model stage now times the partition from its written SPEF.

The link registers in the channels between the outer and the inner partitions can't hang on the spine's tree, whose nets would cross the inner partitions, where no buffer can stand. They are fed from an outer root beside the clock port, with a trunk up the die's west strip and along each outer channel, a buffer at least every 40 um, and leaves in the channel. The tree stage balances the leaves to the registers' mean arrival at SS and FF with delay stages, on placement estimates. Once routed, the outer leaves of run r33 came 40 to 80 ps early, and one port register 47.7 ps before the mean, against the 44.4 ps allowed. The ECO therefore times each outer leaf on the extracted wires and puts a delay stage in front of it while that brings its earliest register nearer the mean at both corners and keeps its latest within 30 ps after the mean. On a copy of r33's routed top this left every port register within 25 ps of the mean at SS, TT and FF.

Post-route repair
-----------------

The ECO's own route takes back a few picoseconds of the hold that it repaired and can detour a long net round the SRAM row, and nothing after that route repaired them up to run r35. A repair stage therefore follows the ECO (``flow/repair.tcl``). On the routed wires it swaps the cells of each hold path below 1 ps at FF to a slower cell of the same width while setup through the cell keeps 10 ps, and it splits each net over the slew limit with a buffer on the net's routed path, off the macros. It legalizes only the new cells and routes only the changed nets among the kept wires, which are marked fixed. It runs twice, because the wires that one round adds can slow a neighbour in the same bundle past the limit. A detailed route over every wire follows the two rounds and stops the stage on any marker, because in run r36 the router laid a new segment on a fixed wire of another net without reporting it, and sign-off found the short. That route runs even when neither round changes anything, as at the top, whose ECO routes its own changes among fixed kept wires in the same way and left an M3 corner-spacing fault in the spine of run r36 (an 18 by 5 nm gap between ``req_config_data[186]`` and ``scan_enable_484``). The router's own check reports that gap under the technology's 20 nm corner rule, but not on a fixed wire. On a copy of r36's top the closing route found 114 markers that the ECO's route had not reported, this gap among them, and removed them in six passes (42 minutes at 6 threads). In run r38 the top's closing route found 117 and removed them in four passes.

Power
-----

Each rail is fed from flip-chip bumps on a 50 um pitch, on M9, so about 4 x 11 = 44 bumps per rail fall on the die. Each bump feeds the grid over its 16 um pad shape rather than at one point, because M9 is thin and a point source concentrates the drop. M8 and M9 form the top mesh. Via stacks through M6 and M7 bring the supply down to the partitions' M5 straps and to the spine's grid.

The static drop limit of 3% per rail is split into 2.5% for the top grid and 0.5% inside the partition, because the drops of the two levels add. A script of the project adds the worst top drop at each partition to the partition's own drop.

.. list-table::
   :header-rows: 1

   * - macro
     - power for IR (mW)
     - count
     - total (mW)
   * - ``fakeram_256x128``
     - 3.5
     - 16
     - 56
   * - ``fakeregfile_64x64``
     - 1.5
     - 16
     - 24
   * - ``fakeram7_64x256``
     - 4
     - 4
     - 16

Macro power alone is 96 mW on 0.118 mm2, about 0.81 W/mm2 before any logic, so the top takes the larger share of the limit. Each partition carries 20 mW of macro power. These powers are estimates from abstract models.

Scan
----

Scan uses mux-D flops (SDFH). The flow's own script swaps each flop for SDFH after synthesis, because ``scan_replace`` fails on this kit and the flop that synthesis picks by default has no scan twin. The chains are stitched by placement. ``scan_en`` is the scan enable in both modes and is low in ``func``.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ``scan_in`` and ``scan_out`` bits at the top
   * - ``u_pipe<p>``
     - 8
     - 8p to 8p + 7
   * - spine
     - 8
     - 32 to 39

In the partition, the flops are cut into eight stripes by x, each run as a serpentine of narrow columns that ends at the south edge. At the top, the spine's flops, with the link registers in the channels, are cut instead into eight bands of rows from north to south, and each chain runs east along its band's upper half and back west along its lower half. Both ends of every spine chain are then near its pins on the west edge, because a ``scan_out`` bit is an output with the 445 ps budget in ``func`` as well. Stripes by x ended the eastern chains 200 um from their pins, 80 ps over that budget (run r10).

That is 40 chains at the top. In the RTL ``lac_pipe`` ties ``scan_out`` to 0, and the chains are stitched after synthesis. Clock gates use ``ICGx1_ASAP7_75t_R`` behind ``lac_clock_gate`` with SE on ``scan_en``, so every gated clock runs during shift. The SRAM wrappers disable their macros while ``scan_en`` is high.

Reset length
------------

Session entries are invalid after reset because ``lac_lookup`` writes zeros to all four ways of each of the 256 sets while its reset is low, one set a cycle. The walk counter is held at 0 while reset is high and wraps while it is low, so its value is known even from an unknown start. The clear takes 256 cycles, and the two reset register stages add 2 more, 258 in all. The specification's minimum length of ``rst_n`` low is 260 cycles (the Orache-LAC interface, Reset), which leaves 2 cycles of margin.

For a four-state start, ``rst_n`` must be high for the reset pipeline depth plus one cycle (3 cycles) before the first reset, so that the walk counter is 0 when it starts.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - plan (cells)
     - the specification's limit (cells)
   * - each partition
     - 26,000
     - 52,000
   * - spine
     - 16,000
     - 32,000
   * - engine
     - 120,000
     -

``NUM_TUNNELS`` moves the spine's size most. At 64 the Ns file holds 64 x 16 = 1,024 counter flops and four 16-bit 64-to-1 read selects, about 4 x 16 x 63 = 4,000 two-input multiplexers. At 32 both halve. The value is set between 32 and 64 from the first synthesis and has no effect on throughput or on the partition.

The first synthesis gave 25,047 spine cells at 64 tunnels and 18,156 at 32, against the estimate of 16,000, so ``NUM_TUNNELS`` is 32. The Ns file alone was about 14,300 cells at 64, because every counter adds its own request count to keep the 64-to-1 read out of the loop.

Hold buffers at the SRAM inputs come on top of these counts and are counted in the utilization. Without the clock plan above, about five buffers per input would be needed. A partition has 4 x 138 session SRAM inputs and 4 x 78 regfile inputs (write mask tied off), so 864 x 5 = 4,320 buffers, and the four template copies have 4 x 264 x 5 = 5,280. The early SRAM clocks and the shared template write buffers remove most of them, and the run records give the count left after clock tree synthesis.

SLVT cells are used only where repair needs them, at most 28% of the cells of each level. The rest are RVT and LVT.

Verification
------------

The interface specification and a Python reference model (``model/lac_model.py``) come before the RTL. The model follows the same rules as the RTL, including the lowest-numbered-way rule of the lookup.

Two small Murphi models are checked before the RTL that they describe. One covers the Ns numbering with four pipes, two tunnels and configuration writes. The other follows the configuration write pipeline cycle by cycle against lookups and responses in flight. ``make model`` runs them with rumur outside CI. What they found, and what their writer had to decide, is written into the interface specification, and each counterexample is a bench case.

The self-checking top-level testbench (``tb/orache_lac_tb.sv``) is written from the specification by someone other than the RTL's author, and checks every egress beat. The partition is tested where it stands, in the top bench. The workload run drives a 64-byte frame every four cycles on all four pipes, prints ``FIGURE cycles_per_frame`` and ``FIGURE latency_cycles``, and gives the switching activity for power.

The project's own scripts cover what the sign-off command does not measure:

- a scan shift simulation through every chain at both levels
- a four-state simulation (Icarus) in which no control output is unknown after reset
- flat timing of both levels at both corners, with each port's budget against its flat slack in every instance
- the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains, routing layers)
- the sum of the top and partition IR drops, and the round trip of every pipe
