# Orache-LAC

Orache-LAC is one L2TP access concentrator engine of a BNG ASIC. It takes PPPoE session frames from the MAC cluster on four 256-bit ingress buses, looks each one up by its session key, strips the Ethernet and PPPoE headers and sends the PPP frame toward the LNS inside outer Ethernet, IPv4, UDP and L2TP headers with a per-tunnel sequence number (Ns), on four 512-bit egress buses. Misses, discovery frames and every other frame leave unchanged. It is built in ASAP7 at 1.125 GHz as one hardened pipe partition (`lac_pipe`) placed four times around a spine of top-level logic (`orache_lac`), with 36 SRAM macros.

The design is not signed off. Both levels have a routed, filled GDS and a full sign-off report in both modes. The partition `lac_pipe` ends OPEN, with every miss listed (layout of run r07). The top `orache_lac` was routed in run r13 and ends FAIL: its routing leaves 10 shorts and spacing faults at the partitions' link edges, its power grid breaks an M6 width rule, and setup, hold, slew and port skew miss by the figures below.

<img src="runs/r13_orache_lac_final.png" width="200" alt="orache_lac: four partitions stacked north to south around the spine, whose four template macros stand in one row, with link channels between the partitions">

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, cycles per 64-byte frame per pipe | 4 | 4.0 | sign-off bench `test=workload`, r07 |
| latency, first ingress to first egress beat | 18 cycles, equal for all pipes | 18 on every pipe | sign-off bench, r07; bench monitor per pipe |
| spine round trip | 8 cycles or less, equal for all pipes | 6 on every pipe | `scripts/check_targets.py bench` (RTL run with the bench's probes) |
| partition cells | 26,000 estimate (limit 52,000 x 1.5) | 25,778 placed, fill aside (19,973 at synthesis) | r07 |
| spine cells | 16,000 estimate (limit 32,000 x 1.5) | 19,342 at `NUM_TUNNELS` 32, at synthesis | r02 |
| `lac_pipe` setup at SS, func | 0 | -18.7 ps (`req_config_data` ports) | sign-off, r07 |
| `lac_pipe` hold at FF | 0 | -3.0 ps (`rsp_template` ports) | sign-off, r07 |
| `lac_pipe` shift mode | 0 | setup +5.59 ns, hold -3.0 ps at FF | sign-off, r07 |
| `lac_pipe` router violations, DRC, LVS | none | 0, pass, pass | sign-off, r07 |
| `lac_pipe` static IR drop | 0.5% per rail | 1.07% VDD, 0.93% VSS | sign-off, r07 |
| `lac_pipe` clock | slew 60 ps at TT | skew 63 ps, latency 263 ps, slew 48 ps | sign-off, r07 |
| `lac_pipe` power | none | 78.3 mW at TT (workload) | sign-off, r07 |
| `orache_lac` placed WNS at SS | -45 ps | +13.2 ps | r13 |
| `orache_lac` global route | no overflow | none in 30 passes | r13 |
| `orache_lac` setup at SS, func | 0 | -13.1 ps (Ns loop, 9 endpoints) | sign-off, r13 |
| `orache_lac` hold at FF | 0 | -13.3 ps (89 endpoints) | sign-off, r13 |
| `orache_lac` router markers, DRC, LVS | none | 10 markers at the link edges, 908 DRC markers, LVS shorts | sign-off, r13 |
| `orache_lac` clock port skew | 44 ps | 77 ps at SS | sign-off, r13 |
| flat timing, both levels, all four instances | every port within budget | setup: all ports met, design -13 ps; hold at FF: inner pipes' `rsp_*` inputs -50 ps | `make flat-timing`, r13 |
| `orache_lac` static IR drop | 2.5% per rail | 5.44% VSS, 4.61% VDD | sign-off, r13 |
| `orache_lac` hold buffers | room in the utilization | 5,771 after the tree, 1,588 after global route | r13 |
| partition outline | about 2:1, 53% starting utilization | 211.68 x 105.84 um (2:1), 43% (open), 46.7% after routing | r03, r07 |
| die | about 215 x 550 um | 224.64 x 572.40 um | r04 |
| SLVT share | 28% per level | 0% in the routed partition, 0% in the placed top | `scripts/check_targets.py` |
| mutants caught | 85% | 29 of 30 at the top (CI), 26 of 30 at the partition | CI on 6fd3465 and 3c3675a; partition sign-off on 8e9b15c |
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

Each stage of a level writes a database under `build/<level>/` and reruns only when the content of its inputs changes. The stages are synthesis, floorplan (with the scan swap and the power grid), placement (with scan stitching), clock tree, global route, detailed route and fill, then the GDS stream.

| target | builds |
|---|---|
| `make place`, `make route`, `make gds` | the partition to placement, detailed route, and GDS |
| `make top-views` | the partition's LEF abstract and one Liberty view per corner, each corner in a session of its own |
| `make top-place`, `make top-gds` | the top, with the partition views |
| `make signoff-pipe`, `make signoff-top` | the full sign-off of one level |
| `make scan-sim` | the scan shift simulation through all 48 chains (`PIPE_DB`, `TOP_DB`) |
| `make check-targets` | the targets that `signoff` does not measure: outline, utilization, channels, routing layers, SLVT share, IR drop of both levels added, latency and round trip |
| `make flat-timing` | flat timing of the top with each partition's netlist and parasitics, at SS and FF, with each port's budget against its slack in every instance |
| `make signoff` | all of the above from a clean checkout (`scripts/signoff_all.sh`) |

## Testing

The test command is `make ci` (run by `.ci/run`). It runs the reference model's self-test, checks that the generated cases are current, runs `signoff run --only lock,design,bench` at both levels and the mutant and coverage checks, the four-state reset check, the partition flow through placement with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan targets) and `signoff run --early` at both levels. It ends with a line `N passed, N failed`. On a clean clone of 8e9b15c with an empty HOME it took 23.5 minutes (8 passed, 0 failed).

Own checks outside CI, each seen to fail on a bad input: `make scan-sim-fails` (a cut chain), `make check-targets-fails` (28 bad cases), and the flat timing script (a missing netlist, a SPEF of the wrong design, an unlinked instance, an unparsed budget). On the routed partition and the routed top (r13), `make scan-sim` passed all 48 chains in 7.1 minutes, and `make check-targets` gave 8 passed and 3 open (the partition's starting utilization and the IR drops of both levels added, 5.67% on VDD and 6.37% on VSS against 3%).

## RTL freeze

The RTL is frozen at commit f1fa176. Coverage (90% of lines and branches) runs in CI with the mutants. Later RTL changes need a reason from a report, a review finding or a failing test.

## Open items

What is not met yet, and known weaknesses. Each miss of a sign-off check stands in `signoff/pending` with its figure.

- The partition's full sign-off ends OPEN (25 checks passed on 8e9b15c, figures from the layout of run r07): setup (-18.7 ps on the `req_config_data` ports, -10.8 ps on `rsp_template` inputs), hold at FF (-3.0 ps), slew at SS (11 pins over 320 ps), static IR drop (1.07% against 0.5%, at a delay-line register file) and the unread `rsp_valid` stay open. A post-route ECO repaired setup and slew on extracted wires but its incremental detailed route did not converge, and the hold miss needs the capture flops' clock moved in the partition's tree (run r12). Four of the partition's 30 mutants survive. Three of them (a delay RAM's read enable, a byte-mask constant reached only with `rx_bytes` above 32, and the header-flag enable) were argued unobservable at the ports from the specification, which is reasoning, not a proof. The fourth, `req_tunnel`'s reset value, is caught only by the partition's own bench (`tb/lac_pipe_tb.sv`), which is an extra bench.
- The SRAM clocks in the partition came out between 0 and 45 ps after their registers, not the planned 50 ps ahead, so hold repair still buffers the SRAM inputs (2,372 hold buffers after the tree).
- The top (run r13) misses its IR share (5.44% against 2.5%, over the outer partitions), setup (-13.1 ps in the Ns loop), hold at FF (-13.3 ps on 89 endpoints), slew (84 pins at SS), port skew (77 ps against 44 ps), routing and LVS (7 shorts and 3 spacing faults where top wires reach the partition pins beside the partitions' M5 supply straps, one M6 short) and DRC (902 markers of the M6 width rule in the spine's grid). The r13 database was made before the placement hook renamed the nets that clashed with the spine's `scan_out` ports, so its two such nets were renamed on the final database by a script run by hand, as its record says. A rebuild from this checkout renames them at placement and has not been run.
- The link registers in the outer channels are clocked about 115 ps after the spine's mean, because the tree builder's nets to them cross the inner partitions, where no buffer can stand.
- The template write bus does not yet get its hold cells once before it fans out to the four copies.
- The partition starts at 43% utilization against 53%. With 20,000 cells at synthesis (against the 26,000 estimate) and the 104 um minimum height, 2:1 and 53% can't both hold, and the shape was kept.
- Two mutants of the top's draw survive: the shifter's header-flag enable (`emit & header_beat`) and its context-lane load (`newest_valid && newest_sop`). In legal traffic both registers hold the same value with or without the mutation when it is used, so no test at the ports separates them.
- The scan-enable bench cannot see the SRAM wrappers' own gating, because the spine drops commands while `scan_en` is high before they reach a wrapper.
- The partition's timing model session reports a large negative setup slack at SS (-779 ps) with `scan_en` free; the views were written from it without that being read.
