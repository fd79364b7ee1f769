# Orache-LAC

Orache-LAC is one L2TP access concentrator engine of a BNG ASIC. It takes PPPoE session frames from the MAC cluster on four 256-bit ingress buses, looks each one up by its session key, strips the Ethernet and PPPoE headers and sends the PPP frame toward the LNS inside outer Ethernet, IPv4, UDP and L2TP headers with a per-tunnel sequence number (Ns), on four 512-bit egress buses. Misses, discovery frames and every other frame leave unchanged. It is built in ASAP7 at 1.125 GHz as one hardened pipe partition (`lac_pipe`) placed four times around a spine of top-level logic (`orache_lac`), with 36 SRAM macros.

Release 1.0 is declared at commit 1217c4e and is not signed off. Run r39 rebuilt both levels from that commit with `make signoff`, in a fresh clone with an empty build folder, and ran `signoff run --release` at each level; its databases are equal byte for byte to those of run r38. The partition `lac_pipe` ends SIGNOFF OPEN on its die-area goal alone, with its 28 other checks passing, setup by +1.4 ps at SS and hold by +1.1 ps at FF. The top `orache_lac` ends SIGNOFF OPEN on its die-area goal and on its level check, which waits for the partition, with its 28 other checks passing: setup +12.6 ps, hold +2.7 ps, port skew 33.8 ps, clock slew 44.1 ps, routing, DRC on its sampled windows, LVS and IR drop (1.88%). `signoff run --release` fails at both levels on those items alone, because a release admits no open item. Flat timing of both levels passes at SS and FF, and the scan simulation, the target check (with the partition's starting utilization open) and the reset check pass. The misses that stop the sign-off are the die areas of both levels and the partition's starting utilization, each missed after three outlines of the partition (runs r14 and r31), and they are listed under Open items.

The head of main differs from release 1.0 in the configuration decoder, whose template and counter writes now keep a pipe's commands in the order of its frames and whose template writes leave the four copies equal whatever a reset or a shift does, and in timing `scan_en` in the shift mode. Run r40 rebuilds both levels on it. Its partition ends SIGNOFF OPEN on its die-area goal alone, with 28 checks passing, setup +5.8 ps at SS and hold +0.5 ps at FF. Its top had finished its detailed route, and its ECO, which now routes every signal net again after the first one stopped on a pin without access point, was running when this was written, so the top's rows below, flat timing and the project's checks are still those of release 1.0 (run r39), which has the old decoder, and the top of r40 is not signed off.

<img src="runs/r39_orache_lac_final.png" width="260" alt="orache_lac as routed in run r39: four partitions stacked north to south around the spine, each with its session SRAM row, parser, delay line, header builder and byte shifter coloured by unit, and the spine's four template macros in one row between them">

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, cycles per 64-byte frame per pipe | 4 | 4.0 | sign-off bench `test=workload`, r39 (1217c4e) |
| latency, first ingress to first egress beat | 18 cycles, equal for all pipes | 18 on every pipe | sign-off bench, r39; bench monitor per pipe |
| spine round trip | 8 cycles or less, equal for all pipes | 6 on every pipe | `scripts/check_targets.py bench` (RTL run with the bench's probes), r39 |
| partition cells | 26,000 estimate (limit 52,000 x 1.5) | 24,847 after the ECO, fill aside (19,809 at synthesis) | sign-off, r40 |
| spine cells | 16,000 estimate (limit 32,000 x 1.5) | 19,342 at `NUM_TUNNELS` 32, at synthesis | sign-off, r39 |
| `lac_pipe` setup at SS, func | 0 | +5.8 ps | sign-off, r40 |
| `lac_pipe` hold, func | 0 | +0.5 ps at FF, +11.7 ps at SS | sign-off, r40 |
| `lac_pipe` shift mode, `scan_en` timed | 0 | setup +4.46 ns, hold +5.0 ps | sign-off, r40 |
| `lac_pipe` router violations, DRC, LVS | none | 0, pass (53 of 264 windows), pass | sign-off, r40 |
| `lac_pipe` static IR drop | 0.5% per rail | 0.43% VDD, 0.35% VSS | sign-off, r40 |
| `lac_pipe` clock | slew 60 ps at TT, port registers within 44 ps of the mean | slew 27.8 ps; port skew 31.5 ps at SS; latency 295 ps at SS | sign-off, r40 |
| `lac_pipe` slew | 320 ps | no pin over, worst 319 ps | sign-off, r40 |
| `lac_pipe` power | none | 77.0 mW at TT (workload) | sign-off, r40 |
| `orache_lac` placed WNS at SS | -45 ps | +3.5 ps | r39 |
| `orache_lac` global route | no overflow | none | r39 |
| `orache_lac` setup at SS, func | 0 | +12.6 ps | sign-off, r39 |
| `orache_lac` hold at FF | 0 | +2.7 ps | sign-off, r39 |
| `orache_lac` router markers, DRC, LVS | none | 0, pass (267 of 1,334 windows), pass | sign-off, r39 |
| `orache_lac` clock | slew 60 ps at TT, port registers within 44 ps of the mean | slew 44.1 ps; port skew 33.8 ps at SS, 29.2 ps at TT, 28.7 ps at FF | sign-off, r39 |
| flat timing, both levels, all four instances | no negative slack at SS or FF | setup at SS +12.6 ps, hold at FF +2.4 ps; every `lac_pipe` port positive in all four copies (least: `scan_out` of `u_pipe0`, +28.4 ps at SS; `req_config_data` of `u_pipe3`, +5.4 ps at FF); hold at SS not run before r40, whose top is not finished | `make flat-timing`, r39 |
| final partition budgets against flat delays | each budget covers its worst copy | three short, listed in `signoff/pending`: `req_*` minimum by 61 ps (`u_pipe1`), `rst_n` maximum by 37 ps and `scan_out*` maximum by 92 ps (`u_pipe0`) | `make budget-report`, r39 |
| `orache_lac` static IR drop | 2.5% per rail | 1.60% VSS, 1.88% VDD | sign-off, r39 |
| static IR drop of both levels added | 3% per rail | 2.30% VDD, 1.95% VSS | `make check-targets`, r39 |
| `orache_lac` hold cells | room in the utilization | 2,375 after the tree | r39 |
| partition outline | about 2:1, 53% starting utilization | 211.68 x 105.84 um core (2:1), 43.8% (open); three arrangements at 53% overflowed their global route | r39; r14, r31 |
| die area goals | 20,000 um2 partition, 120,000 um2 top | 23,557 um2 (213.84 x 110.16 um), 128,584 um2 (224.64 x 572.40 um), both open | sign-off, r40 and r39 |
| SLVT share | 28% per level | 2.8% in the partition (694 of 24,826 cells), 2.6% in the top (766 of 29,886) | `make check-targets`, r39 |
| mutants caught | 85% | 28 of 30 at the top (93.3%, 2 set aside); at the partition 26 of 30 by its own bench (86.7%, which binds at a release, 2 more proved equivalent) and 27 of 30 with the partition bench (90%) | sign-off, r39 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, r39 |
| release | `signoff run --release` passes at both levels | FAIL at both levels on the die-area goals, and at the top on the level check | r39 |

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

Each stage of a level writes a database under `build/<level>/` and reruns only when the content of its inputs changes. The stages are synthesis, floorplan (with the scan swap and the power grid), placement (with scan stitching), clock tree, global route, detailed route, the ECO (repair on extracted wires, an SLVT swap within the 28% share, clock gate delays, at the top delays in front of the outer clock leaves, and a route of the changed nets, or in the partition of every signal net around its fixed clock wires), a post-route repair of the hold and slew misses that the ECO's route leaves, in two rounds (cell swaps of one footprint for hold, buffers on long routed nets for slew, with only the changed nets routed among the fixed kept wires, then a detailed route over every wire that fails on any marker), and fill, then the GDS stream.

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

The test command is `make ci` (run by `.ci/run`). It runs the reference model's self-test, checks that the generated cases are current, runs `signoff run --only lock,design,bench` at both levels and the mutant and coverage checks, the four-state reset check, the partition flow through placement with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan targets) and `signoff run --early` at both levels. The bench has twelve runs, one per case in `tests/cases/`, among them `config_order` (an entry write followed 4 to 12 cycles later by a template or counter write of the same pipe, whose outcomes must keep the pipe's order) and `reset` (which ends with a template write cut by a reset 1 to 24 cycles after its frame), and the scan-enable bench cuts template writes with a one-cycle `scan_en` pulse in the same way. It ends with a line `N passed, N failed`. On clean clones of bfc6fc8, ddd2faf and 912121f with an empty HOME it took about 13 minutes beside the layout runs of those sessions (8 passed, 0 failed).

Own checks outside CI, each seen to fail on a bad input: `make scan-sim-fails` (a cut chain), `make check-targets-fails` (28 bad cases), `make check-views-fails` (16 bad views), `make budget-report-fails` (15 bad inputs, among them a final budget short of a copy with no pending row, the same in the shift mode, and a missing hold run at SS or shift hold run at FF, and 2 good ones), and the flat timing script (a missing netlist, a SPEF of the wrong design, an unlinked instance, an unparsed budget). In the release run r39 (record r39_release_build), `make scan-sim` passed all 48 chains, `make check-targets` gave 10 passed and 1 open (the partition's starting utilization), `make flat-timing` passed at SS and FF, and the four-state reset check passed. `make views` built every hand-off view from r39's databases, `make check-views` passed all 13 items, with the partition's Liberty views within 1.3 ps of the routed partition on the port arcs checked, and `make check-views-fails` rejected all 16 bad views. The other bad-input checks were not run on r39, and were last run on earlier databases.

## RTL freeze

The RTL is frozen at commit f1fa176. Coverage (90% of lines and branches) runs in CI with the mutants. Later RTL changes need a reason from a report, a review finding or a failing test. The configuration decoder was changed after release 1.0 (commits 0ca7b68 and 8b54647) on bench cases that failed on it: `config_order`, the last part of `reset` and the scan-enable bench.

## Open items

What is not met yet, and known weaknesses. Each miss of a sign-off check stands in `signoff/pending` with its figure.

- The top of run r40, on the mended decoder, is not finished: its first ECO stopped on a pin without access point (DRT-1231) at a decoder queue flop, the second routes every signal net around the kept clock wires, and the repair, sign-off, flat timing (with hold at SS for the first time) and the scan, target, view and reset checks have not run on it.
- Three final partition budgets do not cover the flat delay of their worst copy (run r39): the `req_*` minimum of -35 ps by 61 ps in `u_pipe1`, the `rst_n` maximum of 590 ps by 37 ps and the `scan_out*` maximum of 465 ps by 92 ps in `u_pipe0`. Every flat slack through those ports is positive, so the four placements meet timing, but the partition's own sign-off does not cover them. Each stands in `signoff/pending` (`budget_*`), and `make budget-report` fails on any short budget without a row. Closing the partition against larger figures needs a new partition closure on margins of a few picoseconds, and a -125 ps request minimum crowded the partition's band in run r30.

- Closed in run r38 after misses in r35 and r36: the partition's hold and slew, the top's clock slew and port skew, and the routing faults that routes among fixed wires leave. The ECO's route took back the hold that its repair left, and in r35 `func` missed by 14.2 ps at SS at `scan_in[4]` with 14 pins over 320 ps (worst 636 ps). A post-route repair stage (`flow/repair.tcl`) now swaps cells and splits nets on the routed wires, which costs the partition 5.7 ps of setup and leaves +1.4 ps of setup and +1.1 ps of hold, thin margins. In r35 the top's tree builder hung a template capture register on a trunk net (85.7 ps of clock slew at TT) and clocked `u_spine.config_data[9]` 46.6 ps before the mean at SS. The tree stage now moves every register on a trunk net to a leaf of its root, and the ECO delays the outer clock leaves on the extracted wires (62 stages on 25 leaves in r38). Routes among fixed kept wires left a short in the partition and an M3 corner-spacing fault in the top's spine in r36, neither reported by the router, which does not check a fixed wire. The repair stage therefore ends with a detailed route over every wire that fails on any marker. It found 38 markers in the partition (r37) and 117 at the top (r38, and again in r39) and removed them.
- The ECO routes every signal net again on a fresh global route, with the clock wires kept fixed, and then swaps cells to SLVT on the new wires for slew and setup, with a hold guard. In run r35 setup fell from +0.1 ps estimated to -29.0 ps once routed, and the swap of 666 cells brought it to +10.2 ps. Routes among kept wires still stall in the partition (runs r18, r20, r24, and the second round of r33).
- The ECO's move that takes hold cells off setup-critical paths found 120 candidates in r35 (163 in r33) and took none off, because each cell's FF delay is larger than the hold slack that it leaves above the 10 ps margin.
- The partition's macros have their own clock feed (r24). On the routed partition of r27 the macro clocks come 27 to 58 ps ahead of the registers' mean at SS and 23 to 45 ps ahead at FF, against the plan's 50 ps. At the tree stage of r33 the feeds came -3.6 to +13.9 ps from their targets, and hold repair keeps 1,391 delay cells after the tree.
- The sign-off's DRC runs on a sample of windows (267 of 1,334 at the top, 53 of 264 in the partition, runs r38 and r39).
- The template write bus does not yet get its hold cells once before it fans out to the four copies.
- The partition starts at 43% utilization against 53%, and its die area is 23,557 um2 against the 20,000 um2 goal. Three arrangements at 53% overflowed their global route: the register files in the west column and split between west and east (run r14, best 4,110 overflowed edges when rebuilt on aba3ba5), and the SRAM row between two bands (run r31, 11,551). The 84 um SRAMs and the ratio leave 19.68 um of band height for about 570 east-west nets. The top's die, 128,584 um2 against 120,000 um2 (runs r38 and r39), narrows only with the partition.
- In the partition's r18 and r27 sign-offs, three of its 30 mutants survive: a delay RAM's read enable, a byte-mask constant reached only with `rx_bytes` above 32, and the shifter's header-flag enable (`emit & header_beat`). They were argued unobservable at the ports from the specification, which is reasoning, not a proof. One control mutant survives too: `rst_n` held high for the lookup's `session_stage` shift register (`rtl/lac_lookup.sv` line 52). No frame starts while `rst_n` is low, so the four-bit register shifts in zeros and is empty four cycles into any reset, which lasts at least 256 cycles. It was argued equivalent from the RTL, not proven. The partition's draws of runs r33, r35, r38 and r39 leave the same three and the same control mutant. A fourth, the reset value of `req_tunnel` with bit 1 inverted (`rtl/lac_lookup.sv` line 199), survives the partition's own bench, which is the top bench, because the spine reads `req_tunnel` only with `req_valid`. The partition bench checks that `req_tunnel` is 0 without `req_valid` and kills it, but `signoff run --release` counts only the own bench, so the partition's release score is 86.7% against 85%. Two mutants of the top's draws of r33, r35, r38 and r39 survive: the shifter's header-flag enable in `u_pipe0` (`emit & header_beat`, as above) and the response gate's enable of `u_pipe1` stuck at 1. The spine's response stages hold their last response or session entry between valid responses, and the response register loads both of those anyway, so no top port tells the second apart. The partition bench drives responses with `rsp_valid` low and checks that they are ignored, but that mutant was not in the partition's draw. Both are argued, not proven. An earlier top draw also left the context-lane load (`newest_valid && newest_sop`), for the same reason as the header-flag enable.
- Found by reasoning and not tested, because no bench shifts a netlist: a shift leaves the decoder's deferred-copy flags, which have no reset, and its write register with shifted data, so in the first cycles after `scan_en` falls a template copy can take a write of shifted data, even with `rst_n` already low. Release 1.0 had the same hazard through its pending flags. That templates keep their contents through a shift therefore holds only for shift data that leaves those flags at 0.
- The scan-enable bench cannot see the SRAM wrappers' own gating, because the spine drops commands while `scan_en` is high before they reach a wrapper.
