# Orache-LAC

Orache-LAC is one L2TP access concentrator engine of a BNG ASIC. It takes PPPoE session frames from the MAC cluster on four 256-bit ingress buses, looks each one up by its session key, strips the Ethernet and PPPoE headers and sends the PPP frame toward the LNS inside outer Ethernet, IPv4, UDP and L2TP headers with a per-tunnel sequence number (Ns), on four 512-bit egress buses. Misses, discovery frames and every other frame leave unchanged. It is built in ASAP7 at 1.125 GHz as one hardened pipe partition (`lac_pipe`) placed four times around a spine of top-level logic (`orache_lac`), with 36 SRAM macros.

The design is not signed off. The partition `lac_pipe` of run r27 passes DRC, LVS, routing, setup (+6.6 ps), IR drop (0.43% against 0.5%), port skew (27 ps against 44 ps) and the function and logic checks in its full sign-off, and fails on hold at one input port (`rst_n`, -6.2 ps at FF), with one slew pin (323 ps against 320 ps) and its die-area goal open. The top `orache_lac` of run r28, built on r27's views, passes timing in both modes (setup +12.5 ps, hold +1.4 ps), slew, port skew (42 ps against 44 ps), routing, IR drop (1.88% against 2.5%), LVS and the function and logic checks; DRC leaves 2 markers of M5.W.3 on the partition's clock pin, and the level stays open while the partition is not signed off. Flat timing of the pair passes at SS and FF in all four copies (run r28). From it, the `rx_*` and `rst_n` budgets were set again and the clock pin was redrawn one track wide. The partition is being rebuilt under them (run r32, after the discarded run r30), and the top has not been rebuilt since.

<img src="runs/r28_orache_lac_final.png" width="260" alt="orache_lac as routed in run r28: four partitions stacked north to south around the spine, each with its session SRAM row, parser, delay line, header builder and byte shifter coloured by unit, and the spine's four template macros in one row between them">

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, cycles per 64-byte frame per pipe | 4 | 4.0 | sign-off bench `test=workload`, r07 |
| latency, first ingress to first egress beat | 18 cycles, equal for all pipes | 18 on every pipe | sign-off bench, r07; bench monitor per pipe |
| spine round trip | 8 cycles or less, equal for all pipes | 6 on every pipe | `scripts/check_targets.py bench` (RTL run with the bench's probes) |
| partition cells | 26,000 estimate (limit 52,000 x 1.5) | 25,018 placed, fill aside (19,809 at synthesis) | sign-off, r18 |
| spine cells | 16,000 estimate (limit 32,000 x 1.5) | 19,342 at `NUM_TUNNELS` 32, at synthesis | r02 |
| `lac_pipe` setup at SS, func | 0 | +6.6 ps | sign-off, r27 |
| `lac_pipe` hold at FF | 0 | -6.2 ps (`rst_n` input, 1 endpoint) | sign-off, r27 |
| `lac_pipe` shift mode | 0 | setup +5.57 ns, hold +2.4 ps at FF | sign-off, r27 |
| `lac_pipe` router violations, DRC, LVS | none | 0, pass, pass | sign-off, r27 |
| `lac_pipe` static IR drop | 0.5% per rail | 0.43% VDD, 0.43% VSS | sign-off, r27 |
| `lac_pipe` clock | slew 60 ps at TT, port registers within 44 ps of the mean | skew 103 ps, latency 291 ps at SS, slew 17 ps; port skew 27 ps | sign-off, r27 |
| `lac_pipe` power | none | 76.9 mW at TT (workload) | sign-off, r27 |
| `orache_lac` placed WNS at SS | -45 ps | +13.2 ps | r13 |
| `orache_lac` global route | no overflow | none in 30 passes | r13 |
| `orache_lac` setup at SS, func | 0 | +12.5 ps (output ports +5.3 ps) | sign-off, r28 |
| `orache_lac` hold at FF | 0 | +1.4 ps | sign-off, r28 |
| `orache_lac` router markers, DRC, LVS | none | 0, 2 markers of M5.W.3, pass | sign-off, r28 |
| `orache_lac` clock port skew | 44 ps | 42 ps at SS, 32 ps at FF | sign-off, r28 |
| flat timing, both levels, all four instances | no negative slack at SS or FF | setup +12.5 ps, hold +1.4 ps; every `lac_pipe` port positive in all four copies (least: `req_tunnel` of `u_pipe3`, +2.4 ps at FF) | `make flat-timing`, r28 with r27 (aba3ba5) |
| `orache_lac` static IR drop | 2.5% per rail | 1.60% VSS, 1.88% VDD | sign-off, r28 |
| static IR drop of both levels added | 3% per rail | 2.30% VDD, 2.03% VSS | `make check-targets`, r28 with r27 |
| `orache_lac` hold buffers | room in the utilization | 5,771 after the tree, 1,588 after global route | r13 |
| partition outline | about 2:1, 53% starting utilization | 211.68 x 105.84 um core (2:1), 43% (open); three arrangements at 53% overflowed their global route | r07; r14, r31 |
| die area goals | 20,000 um2 partition, 120,000 um2 top | 23,557 um2 (213.84 x 110.16 um), 128,580 um2 (224.64 x 572.40 um), both open | r27, r28 |
| SLVT share | 28% per level | 3.2% in the partition after its ECO (797 cells, r27), 1.5% in the top after its ECO (457 cells, r28) | ECO stage logs, r27 and r28 |
| mutants caught | 85% | 29 of 30 at the top (CI), 90% at the partition (27 of 30, 2 more proved equivalent) | CI on 6fd3465 and 3c3675a; partition sign-off, r27 |
| coverage | 90% of lines and branches | 100% and 100% | CI; sign-off r07 |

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

Each stage of a level writes a database under `build/<level>/` and reruns only when the content of its inputs changes. The stages are synthesis, floorplan (with the scan swap and the power grid), placement (with scan stitching), clock tree, global route, detailed route, the ECO (repair on extracted wires, an SLVT swap within the 28% share, clock gate delays, and a route of the changed nets, or in the partition of every signal net around its fixed clock wires), and fill, then the GDS stream.

| target | builds |
|---|---|
| `make place`, `make route`, `make eco`, `make gds` | the partition to placement, detailed route, ECO, and GDS |
| `make top-views` | the partition's LEF abstract and one Liberty view per corner, each corner in a session of its own |
| `make top-place`, `make top-eco`, `make top-gds` | the top, with the partition views |
| `make signoff-pipe`, `make signoff-top` | the full sign-off of one level |
| `make scan-sim` | the scan shift simulation through all 48 chains (`PIPE_DB`, `TOP_DB`) |
| `make check-targets` | the targets that `signoff` does not measure: outline, utilization, channels, routing layers, SLVT share, IR drop of both levels added, latency and round trip |
| `make flat-timing` | flat timing of the top with each partition's netlist and parasitics, at SS and FF, with each port's budget against its slack in every instance |
| `make views`, `make check-views` | the hand-off views of both levels under `build/views/`, and their check against the routed partition |
| `make pictures` | layout pictures of both routed levels under `build/pictures/` |
| `make signoff` | all of the above from a clean checkout (`scripts/signoff_all.sh`) |

## Testing

The test command is `make ci` (run by `.ci/run`). It runs the reference model's self-test, checks that the generated cases are current, runs `signoff run --only lock,design,bench` at both levels and the mutant and coverage checks, the four-state reset check, the partition flow through placement with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan targets) and `signoff run --early` at both levels. It ends with a line `N passed, N failed`. On a clean clone of aba3ba5 with an empty HOME it took about 13 minutes (8 passed, 0 failed).

Own checks outside CI, each seen to fail on a bad input: `make scan-sim-fails` (a cut chain), `make check-targets-fails` (28 bad cases), `make check-views-fails` (16 bad views), and the flat timing script (a missing netlist, a SPEF of the wrong design, an unlinked instance, an unparsed budget). On the partition of run r27 and the top of run r28, `make scan-sim` passed all 48 chains in 4.2 minutes, `make check-targets` gave 10 passed and 1 open (the partition's starting utilization), `make flat-timing` passed at SS and FF, and `make check-views` passed all 13 items on views written from copies of the two builds (record r28_handoff_views).

## RTL freeze

The RTL is frozen at commit f1fa176. Coverage (90% of lines and branches) runs in CI with the mutants. Later RTL changes need a reason from a report, a review finding or a failing test.

## Open items

What is not met yet, and known weaknesses. Each miss of a sign-off check stands in `signoff/pending` with its figure.

- The partition's full sign-off of run r27 fails on hold at `rst_n` alone: -6.2 ps at FF, where the same path has +7.0 ps of setup at SS, and no cell that the ECO can add closes both. Its budget was set again from flat timing (`-min 95`, `-max 590`, derivation in the Orache-LAC plan, Timing budgets), which gives the path about 130 ps of hold, and the partition is being rebuilt under it (run r32). A new `req_*` minimum of -125 ps, tried in run r30, put about 100 hold cells at the south band's west mouth and was dropped (record r30).
- Slew stays open. r27 leaves one pin at 323 ps against 320 ps (`_20820_/A`), at the end of a 117 um net from the west column to the header builder that the ECO's route lengthened. In run r30 the same class of nets detoured to 280 um and 671 ps. A wire length limit before the route (r29) and a slew repair on the ECO's global route (r30, which resized FIXED mouth buffers or, with the cells held, refused to buffer) did not close it.
- The ECO routes every signal net again on a fresh global route, with the clock wires kept fixed, and then swaps cells to SLVT on the new wires for slew and setup, with a hold guard (run r27). Setup fell from +0.1 ps estimated to -24.0 ps once routed, and the swap of 781 cells brought it to +10.3 ps. Routes among kept wires still stall in the partition (runs r18, r20, r24).
- The ECO's move that takes hold cells off setup-critical paths found 187 candidates in r27 and took none off, because each cell's FF delay (46 to 49 ps) is larger than the hold slack that it leaves above the 10 ps margin.
- The partition's macros have their own clock feed (r24). On the routed partition of r27 the macro clocks come 27 to 58 ps ahead of the registers' mean at SS and 23 to 45 ps ahead at FF, against the plan's 50 ps, and hold repair keeps 1,360 delay cells after the tree.
- The top's DRC markers (2 of M5.W.3, run r28) are the edges of the partition's 48 nm clock pin, an even multiple of the M5 minimum width. The pin is one track wide in the flow now, and the top has not been rebuilt with it. The sign-off's DRC runs on a sample of windows (267 of 1,334 at the top, 53 of 264 in the partition).
- The partition's timing models of r27 had clock-to-output arcs up to 66 ps slow at SS, because `write_timing_model` added the SDC's port loads to its tables. The model is written without them now (record r28_handoff_views), and the top of r28 was built on the slow models.
- The template write bus does not yet get its hold cells once before it fans out to the four copies.
- The partition starts at 43% utilization against 53%, and its die area is 23,557 um2 against the 20,000 um2 goal. Three arrangements at 53% overflowed their global route: the register files in the west column and split between west and east (run r14, best 4,110 overflowed edges when rebuilt on aba3ba5), and the SRAM row between two bands (run r31, 11,551). The 84 um SRAMs and the ratio leave 19.68 um of band height for about 570 east-west nets. The top's die, 128,580 um2 against 120,000 um2, narrows only with the partition.
- In the partition's r18 and r27 sign-offs, three of its 30 mutants survive: a delay RAM's read enable, a byte-mask constant reached only with `rx_bytes` above 32, and the shifter's header-flag enable (`emit & header_beat`). They were argued unobservable at the ports from the specification, which is reasoning, not a proof. One control mutant survives too: `rst_n` held high for the lookup's `session_stage` shift register (`rtl/lac_lookup.sv` line 52). No frame starts while `rst_n` is low, so the four-bit register shifts in zeros and is empty four cycles into any reset, which lasts at least 256 cycles. It was argued equivalent from the RTL, not proven. Two mutants of the top's draw survive: the shifter's header-flag enable (`emit & header_beat`) and its context-lane load (`newest_valid && newest_sop`). In legal traffic both registers hold the same value with or without the mutation when it is used, so no test at the ports separates them.
- The scan-enable bench cannot see the SRAM wrappers' own gating, because the spine drops commands while `scan_en` is high before they reach a wrapper.
- OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so the flow's own shift-mode check clocks each gate's output with a generated clock of its own. The sign-off command times the gates itself.
