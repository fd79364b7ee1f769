# Orache-LAC

Orache-LAC is one L2TP access concentrator engine of a BNG ASIC. It takes PPPoE session frames from the MAC cluster on four 256-bit ingress buses, looks each one up by its session key, strips the Ethernet and PPPoE headers and sends the PPP frame toward the LNS inside outer Ethernet, IPv4, UDP and L2TP headers with a per-tunnel sequence number (Ns), on four 512-bit egress buses. Misses, discovery frames and every other frame leave unchanged. It is built in ASAP7 at 1.125 GHz as one hardened pipe partition (`lac_pipe`) placed four times around a spine of top-level logic (`orache_lac`), with 36 SRAM macros.

The head of main is run r40, which rebuilt both levels after release 1.0 with a mended configuration decoder and with `scan_en` timed in the shift mode. A pipe's template and counter writes now take effect in the order of its frames, and a template write leaves the four copies equal whatever a reset does. A scan shift of any length leaves every template undefined, so the control plane writes every template again after the reset that must follow it. Run r40 is not signed off. Both levels were signed off again on r40's databases at commit 96b1408 with the scan-enable bench of that commit, with the same results. The partition `lac_pipe` ends SIGNOFF OPEN on its die-area goal alone, with its 28 other checks passing, setup by +5.8 ps at SS and hold by +0.5 ps at FF. The top `orache_lac` ends SIGNOFF OPEN on its die-area goal and on its level check, which waits for the partition, with its 28 other checks passing: setup +10.0 ps, hold +0.4 ps, port skew 32.0 ps, clock slew 39.1 ps, routing, DRC on its sampled windows, LVS and IR drop (1.88%). Flat timing of both levels passes in both modes at SS and FF, by +1.8 ps of setup and +0.4 ps of hold at the least, and the scan simulation, the target check (with the partition's starting utilization open) and the reset check pass. The misses that stop the sign-off are the die areas of both levels and the partition's starting utilization, each missed after three outlines of the partition (runs r14 and r31), and they are listed under Open items with four port budgets that fall short of a copy's flat delay.

Release 1.0 is declared at commit 1217c4e and was built by run r39, with the decoder as it was before the mend. It is not signed off either: its sign-offs end OPEN on the die-area goals and, at the top, on the level check, and `signoff run --release` fails at both levels on them, because a release admits no open item. Its figures are in the run record r39_release_build.

<img src="runs/r40_orache_lac_final.png" width="260" alt="orache_lac as routed in run r40: four partitions stacked north to south around the spine, each with its session SRAM row, parser, delay line, header builder and byte shifter coloured by unit, and the spine's four template macros in one row between them">

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, cycles per 64-byte frame per pipe | 4 | 4.0 | sign-off bench `test=workload`, r40 |
| latency, first ingress to first egress beat | 18 cycles, equal for all pipes | 18 on every pipe | sign-off bench, r40; bench monitor per pipe |
| spine round trip | 8 cycles or less, equal for all pipes | 6 on every pipe | `scripts/check_targets.py bench` (RTL run with the bench's probes), r40 |
| partition cells | 26,000 estimate (limit 52,000 x 1.5) | 24,847 after the ECO, fill aside (19,809 at synthesis) | sign-off, r40 |
| spine cells | 16,000 estimate (limit 32,000 x 1.5) | 22,832 at `NUM_TUNNELS` 32, at synthesis | sign-off, r40 |
| `lac_pipe` setup at SS, func | 0 | +5.8 ps | sign-off, r40 |
| `lac_pipe` hold, func | 0 | +0.5 ps at FF, +11.7 ps at SS | sign-off, r40 |
| `lac_pipe` shift mode, `scan_en` timed | 0 | setup +3.76 ns, hold +0.5 ps at FF | sign-off, r40, with the shift budgets of 560d86c |
| `lac_pipe` router violations, DRC, LVS | none | 0, pass (53 of 264 windows), pass | sign-off, r40 |
| `lac_pipe` static IR drop | 0.5% per rail | 0.43% VDD, 0.35% VSS | sign-off, r40 |
| `lac_pipe` clock | slew 60 ps at TT, port registers within 44 ps of the mean | slew 27.8 ps; port skew 31.5 ps at SS; latency 295 ps at SS | sign-off, r40 |
| `lac_pipe` slew | 320 ps | no pin over, worst 319 ps | sign-off, r40 |
| `lac_pipe` power | none | 77.0 mW at TT (workload) | sign-off, r40 |
| `orache_lac` placed WNS at SS | -45 ps | +13.9 ps | r40 |
| `orache_lac` global route | no overflow | none | r40 |
| `orache_lac` setup at SS, func | 0 | +10.0 ps (the Ns loop) | sign-off, r40 |
| `orache_lac` hold at FF | 0 | +0.4 ps (a template capture register's scan input) | sign-off, r40 |
| `orache_lac` router markers, DRC, LVS | none | 0, pass (267 of 1,334 windows), pass | sign-off, r40 |
| `orache_lac` clock | slew 60 ps at TT, port registers within 44 ps of the mean | slew 39.1 ps; port skew 32.0 ps at SS, 28.5 ps at TT, 29.2 ps at FF | sign-off, r40 |
| flat timing, both levels, all four instances | no negative slack at SS or FF | `func`: setup at SS +1.8 ps, hold at SS +0.6 ps and at FF +0.4 ps; `shift`: setup at SS +3.83 ns, hold as in `func`; every `lac_pipe` port positive in all four copies (least: the inputs of `u_pipe0`, +1.8 ps at SS; the outputs of `u_pipe3`, +4.0 ps at FF) | `make flat-timing`, r40 |
| final partition budgets against flat delays | each budget covers its worst copy | four short, listed in `signoff/pending`: `req_*` minimum by 113 ps at SS and 44 ps at FF (`u_pipe3`), the same in `shift` by 148 ps, and `scan_out*` maximum by 81 ps (`u_pipe2`) | `make budget-report`, r40 |
| `orache_lac` static IR drop | 2.5% per rail | 1.60% VSS, 1.88% VDD | sign-off, r40 |
| static IR drop of both levels added | 3% per rail | 2.30% VDD, 1.95% VSS | `make check-targets`, r40 |
| `orache_lac` hold cells | room in the utilization | 3,595 after the tree | r40 |
| partition outline | about 2:1, 53% starting utilization | 211.68 x 105.84 um core (2:1), 43.8% (open); three arrangements at 53% overflowed their global route | r40; r14, r31 |
| die area goals | 20,000 um2 partition, 120,000 um2 top | 23,557 um2 (213.84 x 110.16 um), 128,584 um2 (224.64 x 572.40 um), both open | sign-off, r40 |
| SLVT share | 28% per level | 2.3% in the partition (567 of 24,857 cells), 1.2% in the top (421 of 35,504) | `make check-targets`, r40 |
| mutants caught | 85% | 28 of 30 at the top (93.3%, 2 set aside); at the partition 26 of 30 by its own bench (86.7%, which binds at a release, 2 more proved equivalent) and 27 of 30 with the partition bench (90%) | sign-off, r40 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, r40 |
| release | `signoff run --release` passes at both levels | FAIL at both levels on the die-area goals, and at the top on the level check; not run on r40, whose items are the same | r39 |

Figures rest on the kit's typical-only SRAM Liberty views with a 10% derate, so they are estimates.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the scan-enable bench and the behavioural SRAM models |
| `model/` | Python reference model |
| `tests/cases/` | generated bench cases with their generator, and the flow check's bad case |
| `murphi/` | protocol models of the Ns numbering and the configuration pipeline (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library, with setup, floorplan, clock and ECO files per level |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits and the pending list |
| `doc/` | the specification (plan, interface), the review table and integration notes |
| `runs/` | the table of runs, their records and pictures |

## Tools

The project needs the `signoff` command, which is its sign-off, together with OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The GDS is streamed with that platform's `def2stream.py` and `generate_klayout_tech.py`. `make model` also needs rumur (Debian package `rumur`).

## Building

Each stage of a level writes a database under `build/<level>/` and reruns only when the content of its inputs changes. The stages are synthesis, floorplan (with the scan swap and the power grid), placement (with scan stitching), clock tree, global route, detailed route, the ECO (repair on extracted wires, an SLVT swap within the 28% share, clock gate delays, at the top delays in front of the outer clock leaves, and a route of every signal net around the fixed clock wires), a post-route repair of the hold and slew misses that the ECO's route leaves, in two rounds (cell swaps of one footprint for hold, buffers on long routed nets for slew, with only the changed nets routed among the fixed kept wires, then a detailed route over every wire that fails on any marker), and fill, then the GDS stream.

| target | builds |
|---|---|
| `make place`, `make route`, `make eco`, `make repair`, `make gds` | the partition to placement, detailed route, ECO, post-route repair, and GDS |
| `make top-views` | the partition's LEF abstract and one Liberty view per corner, each corner in a session of its own |
| `make top-place`, `make top-eco`, `make top-repair`, `make top-gds` | the top, with the partition views |
| `make signoff-pipe`, `make signoff-top` | the full sign-off of one level |
| `make scan-sim` | the scan shift simulation through all 48 chains (`PIPE_DB`, `TOP_DB`) |
| `make check-targets` | the targets that `signoff` does not measure: outline, utilization, channels, routing layers, SLVT share, IR drop of both levels added, latency and round trip |
| `make flat-timing` | flat timing of the top with each partition's netlist and parasitics: setup at SS and hold at SS and FF, in `func` and in `shift`, with each port's budget against its slack in every instance |
| `make views`, `make check-views` | the hand-off views of both levels under `build/views/`, and their check against the routed partition |
| `make pictures` | layout pictures of both routed levels under `build/pictures/` |
| `make signoff` | both levels to GDS, both full sign-offs, the scan simulation, the target check, flat timing and the four-state reset check, from a clean checkout (`scripts/signoff_all.sh`); the views and pictures are built by their own targets |

## Testing

The test command is `make ci` (run by `.ci/run`). It runs the reference model's self-test, checks that the generated cases are current, runs `signoff run --only lock,design,bench` at both levels and the mutant and coverage checks, the four-state reset check, the partition flow through placement with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan targets) and `signoff run --early` at both levels. The bench has twelve runs, one per case in `tests/cases/`, among them `config_order` (an entry write followed 4 to 12 cycles later by a template or counter write of the same pipe, whose outcomes must keep the pipe's order) and `reset` (which ends with a template write cut by a reset 1 to 24 cycles after its frame), and the scan-enable bench cuts template writes with one- and three-cycle `scan_en` pulses and pairs of queued commands with one-cycle pulses, then resets, writes every template in use again and checks the frames. `signoff run --only bench` runs the main bench alone, and the scan-enable bench runs in the coverage and mutant checks. It ends with a line `N passed, N failed`. On clean clones of 3b2b2d8, 83f3802 and 96b1408 with an empty HOME it took 13, 20 and 23 minutes (8 passed, 0 failed).

Own checks outside CI, each seen to fail on a bad input: `make scan-sim-fails` (a cut chain), `make check-targets-fails` (28 bad cases), `make check-views-fails` (16 bad views), `make budget-report-fails` (15 bad inputs, among them a final budget short of a copy with no pending row, the same in the shift mode, and a missing hold run at SS or shift hold run at FF, and 2 good ones), and the flat timing script (a missing netlist, a SPEF of the wrong design, an unlinked instance, an unparsed budget). On run r40 (record r40_rebuild), `make scan-sim` passed all 48 chains, `make check-targets` gave 10 passed and 1 open (the partition's starting utilization, with the IR sum of both levels at 2.30% VDD and 1.95% VSS), `make flat-timing` passed all six runs, and the four-state reset check passed and rejected a 200-cycle reset. `make views` built every hand-off view from r40's databases, `make check-views` passed all 13 items, with the partition's Liberty views within 1.1 ps of the routed partition on the port arcs checked, and `make check-views-fails` rejected all 16 bad views. `make budget-report-fails` ran on its cases (17 of 17 as expected), `make check-targets-fails` gave 28 of 28 cases as expected and `make scan-sim-fails` rejected a cut chain. The flat timing script's bad inputs were not run on r40, and were last run on earlier databases.

## RTL freeze

The RTL is frozen at commit f1fa176. Coverage (90% of lines and branches) runs in CI with the mutants. Later RTL changes need a reason from a report, a review finding or a failing test. The configuration decoder was changed after release 1.0 (commits 0ca7b68 and 8b54647) on bench cases that failed on it: `config_order`, the last part of `reset` and the scan-enable bench. Commit 96b1408 changed two of the decoder's comments alone, and the top's synthesis of it gives r40's netlist byte for byte.

## Open items

What is not met yet, and known weaknesses. Each miss of a sign-off check stands in `signoff/pending` with its figure.

- Hold margins are thin in run r40: +0.5 ps at FF in the partition (`rx_data[200]`), +0.4 ps at FF at the top and in flat timing (a spine template capture register's scan input from the command register), and +1.8 ps of flat setup at SS into `u_pipe0`'s response register. All are positive, but hold inside a block can read a few picoseconds worse in flat timing than alone.
- Four final partition budgets do not cover the flat delay of their worst copy (run r40): the `req_*` minimum of -35 ps by 113 ps at SS and 44 ps at FF in `u_pipe3`, the `req_*` minimum of 0 in scan shift by 148 ps, and the `scan_out*` maximum of 465 ps by 81 ps in `u_pipe2`. Every flat slack through those ports is positive, so the four placements meet timing, but the partition's own sign-off does not cover them. Each stands in `signoff/pending` (`budget_*`), and `make budget-report` fails on any short budget without a row. Closing the partition against larger figures needs a new partition closure on margins of a few picoseconds, and a -125 ps request minimum crowded the partition's band in run r30. The `rst_n` maximum, short in r39, covers every copy in r40. The scan shift budgets were set from r40's flat timing (4.2 ns, 4.7 ns at `scan_en`), after the first budget report showed the 40% share short by up to 588 ps where the top's own 4 ns came first.

- Closed in run r38 after misses in r35 and r36: the partition's hold and slew, the top's clock slew and port skew, and the routing faults that routes among fixed wires leave. The ECO's route took back the hold that its repair left, and in r35 `func` missed by 14.2 ps at SS at `scan_in[4]` with 14 pins over 320 ps (worst 636 ps). A post-route repair stage (`flow/repair.tcl`) now swaps cells and splits nets on the routed wires, which costs the partition 5.7 ps of setup and leaves +1.4 ps of setup and +1.1 ps of hold, thin margins. In r35 the top's tree builder hung a template capture register on a trunk net (85.7 ps of clock slew at TT) and clocked `u_spine.config_data[9]` 46.6 ps before the mean at SS. The tree stage now moves every register on a trunk net to a leaf of its root, and the ECO delays the outer clock leaves on the extracted wires (62 stages on 25 leaves in r38). Routes among fixed kept wires left a short in the partition and an M3 corner-spacing fault in the top's spine in r36, neither reported by the router, which does not check a fixed wire. The repair stage therefore ends with a detailed route over every wire that fails on any marker. It found 38 markers in the partition (r37) and 117 at the top (r38, and again in r39) and removed them.
- The ECO routes every signal net again on a fresh global route, with the clock wires kept fixed, and then swaps cells to SLVT on the new wires for slew and setup, with a hold guard. In run r35 setup fell from +0.1 ps estimated to -29.0 ps once routed, and the swap of 666 cells brought it to +10.2 ps. Routes among kept wires still stall in the partition (runs r18, r20, r24, and the second round of r33).
- The ECO's move that takes hold cells off setup-critical paths found 120 candidates in r35 (163 in r33) and took none off, because each cell's FF delay is larger than the hold slack that it leaves above the 10 ps margin.
- The partition's macros have their own clock feed (r24). On the routed partition of r27 the macro clocks come 27 to 58 ps ahead of the registers' mean at SS and 23 to 45 ps ahead at FF, against the plan's 50 ps. At the tree stage of r33 the feeds came -3.6 to +13.9 ps from their targets, and hold repair keeps 1,391 delay cells after the tree.
- The sign-off's DRC runs on a sample of windows (267 of 1,334 at the top, 53 of 264 in the partition, runs r38 to r40).
- The template write bus does not yet get its hold cells once before it fans out to the four copies.
- The partition starts at 43% utilization against 53%, and its die area is 23,557 um2 against the 20,000 um2 goal. Three arrangements at 53% overflowed their global route: the register files in the west column and split between west and east (run r14, best 4,110 overflowed edges when rebuilt on aba3ba5), and the SRAM row between two bands (run r31, 11,551). The 84 um SRAMs and the ratio leave 19.68 um of band height for about 570 east-west nets. The top's die, 128,584 um2 against 120,000 um2 (runs r38 to r40), narrows only with the partition.
- In the partition's r18 and r27 sign-offs, three of its 30 mutants survive: a delay RAM's read enable, a byte-mask constant reached only with `rx_bytes` above 32, and the shifter's header-flag enable (`emit & header_beat`). They were argued unobservable at the ports from the specification, which is reasoning, not a proof. One control mutant survives too: `rst_n` held high for the lookup's `session_stage` shift register (`rtl/lac_lookup.sv` line 52). No frame starts while `rst_n` is low, so the four-bit register shifts in zeros and is empty four cycles into any reset, which lasts at least 256 cycles. It was argued equivalent from the RTL, not proven. The partition's draws of runs r33, r35, r38, r39 and r40 leave the same three and the same control mutant. A fourth, the reset value of `req_tunnel` with bit 1 inverted (`rtl/lac_lookup.sv` line 199), survives the partition's own bench, which is the top bench, because the spine reads `req_tunnel` only with `req_valid`. The partition bench checks that `req_tunnel` is 0 without `req_valid` and kills it, but `signoff run --release` counts only the own bench, so the partition's release score is 86.7% against 85%. Two mutants of the top's draws of r33, r35, r38, r39 and r40 survive: the shifter's header-flag enable in `u_pipe0` (`emit & header_beat`, as above) and the response gate's enable of `u_pipe1` stuck at 1. The spine's response stages hold their last response or session entry between valid responses, and the response register loads both of those anyway, so no top port tells the second apart. The partition bench drives responses with `rsp_valid` low and checks that they are ignored, but that mutant was not in the partition's draw. Both are argued, not proven. An earlier top draw also left the context-lane load (`newest_valid && newest_sop`), for the same reason as the header-flag enable.
- The scan-enable bench cannot see the SRAM wrappers' own gating, because the spine drops commands while `scan_en` is high before they reach a wrapper.
