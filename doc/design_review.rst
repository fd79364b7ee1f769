Orache-LAC design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second review of the plan added DR-12 and DR-13. Each finding was shown with a concrete failing case. The plan was changed as stated, and each row names the test or run that covers it. The bench cases, the four-state reset simulation and the placement checks run in CI. The partition has since been through its clock tree, routing and full sign-off (run r07): its SRAM clocks came out between 0 and 45 ps after their registers rather than 50 ps ahead, with 2,372 hold buffers after the tree (DR-11), and its IR drop of 1.07% misses its 0.5% share (DR-9). The top was routed in run r13. Its detailed route reported no pin access fault at the template macros (DR-1), and left 10 markers, all at the partitions' link edges. Its IR drop of 5.44% misses the top's 2.5% share (DR-9). Hold repair added 5,771 buffers after the tree and 1,588 after global route, of which only a handful reached the template inputs, while most went to scan inputs (DR-11, counted in run r10). In runs r15 and r16 the partition's SRAM clocks were hung on higher tree levels to land 50 ps ahead. Once routed globally, that made the register tree 200 ps late, so the partition is back on the plan of run r07 (pins 2 ps ahead to 15 ps behind, 4,381 hold buffers after the tree with the final budgets), and DR-11 stays open in the partition.

The head of main is run r40, rebuilt after release 1.0 (run r39, commit 1217c4e) with a mended configuration decoder. On it were run the bench cases of every row (in the sign-off's bench and gate-level runs at both levels), the four-state reset simulation, the floorplan and target checks, the top's detailed route (no access point error, DR-1, after the ECO's first route stopped on one at a scan input and the ECO was changed to route every signal net), the macros check of both levels (DR-2), the round trip check (DR-5), the IR check of both levels and their sum (DR-9), the first global route without overflow (DR-10) and hold at FF at both levels (DR-11). The Murphi models (DR-4) ran in the session of the decoder's mend. Rows below that name r38 or r39 were not measured again on r40.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - Turning the template macros by 90 degrees to fit them into the spine corners puts their 521 M4 pins 24 nm apart along a horizontal edge. A VIA45 pad then comes 13 nm from its neighbour (rule 24 nm), so none of the 2,084 template pins has a legal access point.
     - serious
     - No macro is turned. The four copies stand in one row across the middle of the spine as two face-to-face pairs with 12 um pin channels, the Ns file between them and the link registers in 19 um bands.
     - floorplan check (macro orientation), top detailed route without access point errors
   * - DR-2
     - The session SRAMs turned into a north band have their horizontal M4 supply stripes parallel to the partition's M5 straps, so nothing within M1 to M5 crosses them and all 16 lose their supply connection.
     - serious
     - The session SRAMs stay unturned, as two face-to-face pairs about 91 x 84 um flush with the north edge. The payload bus passes below in a south band of at least 20 um.
     - ``signoff run --early`` and the macros check on the placed partition, floorplan check
   * - DR-3
     - A 64-byte hit whose PPPoE length claims 1,492 bytes would produce 25 egress beats, most of them placed on ingress beat 1. They run into the next frame (a discovery frame four cycles later) and send another subscriber's bytes into the tunnel.
     - serious
     - The egress frame ends at the end of the PPPoE payload or at ``rx_eop``, whichever comes first. Padding is cut, a frame is never extended, and the header keeps the lengths that the frame claimed.
     - bench case ``pppoe_length``: 64-byte and 9,216-byte frames with overstated and understated lengths, each followed at the closest spacing by a frame that must pass unchanged
   * - DR-4
     - With ``NUM_TUNNELS`` at 32, a session entry naming tunnel 40 reads a counter that does not exist. The RTL returns X while the netlist decodes bits 4:0 and advances counter 8, so tunnel 8 is numbered differently in RTL and netlist.
     - serious
     - The configuration decoder drops every command that names a tunnel index of ``NUM_TUNNELS`` or more.
     - bench case ``dropped_commands``, Murphi model of the configuration pipeline
   * - DR-5
     - Two relay registers added to the links after flat timing would move the response from four to six cycles after the request and force new RTL and a second closure in every copy of ``lac_pipe``.
     - minor
     - The round trip is 6 cycles from the first RTL. The spine's two output stages can move into the channels as relays without changing the partition.
     - round trip check of every pipe (6 cycles, 8 at most), latency figure of the bench case ``workload``
   * - DR-6
     - The counter that clears the 256 sets runs while ``rst_n`` is low, so reset cannot set it. Starting from X it stays X, and the valid bits and the first hit are unknown.
     - minor
     - The counter is held at 0 while reset is high and wraps while it is low. The four-state check holds ``rst_n`` high for the reset pipeline depth plus one cycle before the first reset.
     - four-state reset simulation, bench case ``reset``
   * - DR-7
     - The shifter was sized for any byte offset, but a 54 to 60-byte header over a 20, 24 or 28-byte strip gives only even shifts from 26 to 40, or 0. The odd stage costs about a third more multiplexers and one logic level.
     - minor
     - The shifter works on 16-bit lanes.
     - bench case ``encapsulation`` with every combination of header flags and tag count
   * - DR-8
     - The per-tunnel header fields filled all 256 bits of the template word, leaving no room for the two flags.
     - minor
     - The UDP source port is fixed at 1701, the IPv4 identification at 0 with DF set and ECN at 0, which frees 16 bits of flags.
     - bench case ``encapsulation``, every header field checked
   * - DR-9
     - The first IR split left the top too little. Macro power alone is 96 mW on 0.12 mm2, and a 50 um bump pitch with point sources read 2.7% on a similar grid, while a partition fed at all its M5 straps drops about 0.2%.
     - minor
     - The top gets 2.5% and the partition 0.5%, and each bump feeds the grid over its 16 um pad shape.
     - sign-off ``ir`` check at both levels, the project's script that adds the two drops; the partition's r18 sign-off read the drop over one supply strap only, fixed in r20
   * - DR-10
     - The first partition regions overlapped. Two turned SRAMs with default halos needed 172 um beside a 35 um column in a 205 um outline, and the north band plus the west region came to 105 um of 103.
     - minor
     - The regions were redrawn around unturned macros (DR-1, DR-2), and halos are set by script, small at pinless edges and none across pin channels.
     - floorplan check, global route overflow at the first placement
   * - DR-11
     - At about five buffers for each fakeram input, hold repair would add some 5,300 buffers on the template inputs and 4,300 in each pipe, none of them in the size budget.
     - minor
     - SRAM clock pins join the register tree about 50 ps ahead of their drivers, the template write bus is buffered once before its fan-out, and the utilization leaves room for the rest.
     - hold buffer count after clock tree synthesis in the run records (r07, r10, r16, r18, r24), hold at FF in sign-off; in run r24 the partition's macro clock feed brings its SRAM and register file clocks within -4 to +13 ps of their target 50 ps ahead at the tree stage (1,360 HB4xp67 cells after the tree), and on the routed partition of run r27 27 to 58 ps ahead of the registers' mean at SS (23 to 45 ps at FF); its full sign-off of run r27 has hold at -6.2 ps on one input port (rst_n) and passes in shift mode; in run r33, rebuilt by ``make signoff`` from an empty build folder, the macro feeds came -3.6 to +13.9 ps from their targets at the tree stage with 1,391 hold cells after the tree, and the full sign-off misses hold by 2.7 ps at ``scan_in[3]`` in ``func`` and by 26.8 ps at ``rst_n`` in ``shift``; in run r35, at commit eb4ee60, 1,389 hold cells follow the tree, ``shift`` passes hold (+1.6 ps) and ``func`` misses by 14.2 ps at SS and 5.4 ps at FF at ``scan_in[4]``, left by the ECO's route; in run r37 the post-route repair stage closes it, and the partition's sign-off passes hold at every corner (+1.1 ps at FF); run r38 keeps r37's partition and passes hold at every corner at both levels (+1.1 ps in the partition and +2.7 ps at the top at FF), with 2,375 hold cells after the top's tree, and the top's template macros are clocked 48 to 59 ps later than their target at its tree stage
   * - DR-12
     - A subscriber on an untagged access port could send an untagged 0x88B5 frame that the pipe took as a configuration command. One such frame rewrites a template in all four copies and redirects a whole tunnel.
     - serious
     - A new ingress sideband bit ``rx_control``, valid with ``rx_sop``, is set by the MAC cluster only for control-plane frames. ``lac_parser`` treats a 0x88B5 frame as configuration only with it, and otherwise passes the frame unchanged.
     - bench case ``pass_through``: 0x88B5 commands without ``rx_control`` must leave unchanged, and the tables are probed after them
   * - DR-13
     - A key present in two ways of one set (written to a free way before the old way is cleared) made the AND-OR way select merge two entries. Tunnels 5 and 10 gave tunnel 15, and with ``NUM_TUNNELS`` at 48, tunnels 31 and 32 gave counter 63, which does not exist.
     - serious
     - The lowest-numbered hitting way wins, by a priority select in ``lac_lookup`` and the same rule in the reference model.
     - bench case ``way_priority``, the same key in two ways of one set on every pipe

Review of the mended configuration decoder
------------------------------------------

After release 1.0 the configuration decoder was changed (a seven-cycle queue for template and counter writes, and a later copy write that has no reset and waits out ``scan_en``), and ``scan_en`` was timed in scan shift. That change was read once more from the requirements, the plan and the interface alone, working commands, reads, resets and ``scan_en`` through it cycle by cycle. The command rates, the queue depth, the order of one pipe's commands and a reset in each cycle of a command's life gave no fault. The three findings DR-14 to DR-16 below did, and a later reading of the decoder found DR-17. DR-15 and DR-16 changed the plan, and DR-14 and DR-17 changed the interface's Scan enable rule.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-14
     - In the netlist every register shifts while ``scan_en`` is high, the later copy flags and the write register too. In the first cycle after ``scan_en`` falls they write shifted data into the copies that their shifted flags select, even with ``rst_n`` held low, and the queue's last stage can write all four copies when the spine's shifted reset register reads as released. That breaks the interface's rule that templates keep their contents through a shift and the reset after it. Release 1.0 had the same fault through its pending flags.
     - serious
     - Closed by a rule in the interface: a shift of any length leaves every template undefined, so after the reset that follows it every template is written again before a session names its tunnel. ``scan_en`` changes only while ``clk`` runs at the shift period, so it never meets traffic in functional operation. The registers stay in the chains and the layout does not change.
     - the scan-enable bench, which resets after every ``scan_en`` window and pulse, writes every template again and checks the frames; no bench shifts a netlist
   * - DR-15
     - A template write in cycle W is deferred on pipe 3, which reads its copy in W and again in W + 4, and ``scan_en`` is high from W + 1 to W + 3. The later copy write and pipe 3's read then meet in W + 4, and the plan did not say which one wins. If the read won and the write were dropped, copy 3 would keep the old word through the reset that must follow.
     - minor
     - The decoder keeps the later write pending while its pipe reads the copy or ``scan_en`` is high (``rtl/lac_config.sv``), so it is written in W + 5, and the plan says so. Since DR-14 a shift leaves every template undefined, so the case breaks no rule.
     - the scan-enable bench's laps with a three-cycle ``scan_en`` pulse, which check the frames after the reset and the rewrite of every template
   * - DR-16
     - The top gives its scan shift inputs and outputs 4 ns at its own ports, and the partition gave its ports the same 4 ns, which leaves out the top's wire, its scan enable tree and the partition's later clock. In flat timing of run r40 the worst copy sees ``scan_en`` at 4.59 ns, ``scan_in`` at 4.13 ns, ``rx_data`` at 4.09 ns, ``scan_out`` at 4.10 ns and ``tx_data`` at 4.06 ns at SS.
     - minor
     - The partition's shift budgets are now 4.2 ns at every port and 4.7 ns at ``scan_en``, and ``rx_*`` keeps its functional minimum of -35 ps. The ``req_*`` minimum is short in shift as it is in ``func`` and stands in the pending list.
     - ``make flat-timing`` in ``shift`` and ``make budget-report`` with its shift rows, run r40, and the partition's sign-off in ``shift``
   * - DR-17
     - Pipe 0 sends a template write of tunnel T1 and pipe 1 one of T2, both from cycle 0, and the spine takes them in cycles 7 and 9. Pipes 0, 1 and 3 read their copies in cycle 15, when T1 is written, so those three copies wait, and ``scan_en`` is high in cycle 16 alone. The write of T2 leaves the queue in cycle 16 and loads the write register, which the waiting copies then write, so after the reset T1 is new only in copy 2 and T2 is new in copies 0, 1 and 3. With a counter write of T2 in place of the second template write, the three copies take the counter command's 32 data bytes as T2's template. That broke the interface's rule that a command cut by ``scan_en`` takes effect or is lost in all four copies alike.
     - serious
     - Closed by the rule of DR-14, which leaves every template undefined after a shift. Loading the write register only while ``scan_en`` is low would remove this case in the RTL, but not DR-14 in the netlist, so the RTL was not changed.
     - the scan-enable bench's ten cases with two queued commands, cut by a one-cycle ``scan_en`` pulse in cycles 14 to 18, which check the frames after the reset and the rewrite of every template in use
