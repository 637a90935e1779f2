# Hornpipe-FDE

Hornpipe-FDE is the space-time coded frequency-domain equalizer of a four-channel SOQPSK-TG telemetry receiver, built for IHP SG13G2 at 120 MHz. Each channel's transform engine link brings pilot and data spectra. A shared channel estimator in the top level turns each pilot spectrum into both antennas' responses, and four identical hardened channel partitions solve the 2x2 MMSE problem for every bin pair of an Alamouti-type coded block pair and return the equalized bins. The design has two levels: `fde_chan`, the channel partition with three SRAMs, placed four times from one master, and `fde_top`, with the estimator, the pilot-table SRAM, the configuration decoder and the front-end report crossing.

![Routed top level](runs/fde_top_routed.png)

Both levels give **SIGNOFF PASS**: the partition `fde_chan` in run 019, on the flow and set-up of `862014f`, and the top `fde_top` in run 026, on that partition and the flow of `c1ec112`, with 30 checks passed. The top closes timing on its routed database in two scripted stages, an ECO and a patch stage with every unchanged cell locked, whose repair reads the extraction scaled for each corner as sign-off scales it. Both levels reach GDS with `make`. What stays open is on the pending list and under Open items below: the project's own targets for partition utilization, per-layer RC and global-route correlation, and design questions from earlier runs.

**RTL freeze:** the RTL was frozen at commit `cbdffbc`. One change has landed since, with a failing test as its reason: `84661b4` writes word j's bank select in `fde_chan_eq.sv` as a two-way select, which Icarus elaborates (the four-state RTL run failed on it); equivalence, the bench, coverage and mutants pass on it. After freeze, an RTL change needs a reason from a report, a review or a failing test. Coverage (`signoff run --only coverage`) runs in CI with the function checks.

## Targets and measured results

Each figure names its run (records in `runs/`) and the commit of the flow that made it. Timing is at the slow corner (1.08 V, 125 C) for setup and at the slow and fast (1.32 V, -40 C) corners for hold, with scan flops, clock gates, 5% OCV, 250 ps setup and 50 ps hold uncertainty, extracted parasitics and propagated clocks, as `signoff` reports them.

| Target | Bound | Measured | Run, commit |
| --- | --- | --- | --- |
| partition setup, functional and shift modes | slack at least 0 | functional: +0.067 ns slow, +0.649 ns typical, +0.945 ns fast; shift: +0.127, +0.649 and +0.945 ns. Run 016, before the set-up's RC corners: -0.233 ns on 31 endpoints | run 019, `862014f` |
| partition hold, both modes | slack at least 0 | +0.286 ns slow, +0.155 ns typical, +0.052 ns fast | run 019, `862014f` |
| partition DRC, LVS, routing, antennas | none | DRC 0 (the kit's main rules), LVS clean, 0 router violations, no antenna violation | run 019, `862014f` |
| partition electrical limits | Liberty's and the SDC's | slew, capacitance and fanout pass (the SRAM read-data pins at 55.7 fF at most against 64 fF; run 016: 77.34 fF); clock slew 42.65 ps against 150 ps | run 019, `862014f` |
| partition static IR drop | 2.0% | 0.088% (1.05 mV) at the workload's power | run 019, `862014f` |
| partition power on the workload | recorded | 40.1 mW at 120 MHz | run 019, `862014f` |
| top setup | slack at least 0 | functional: +0.513 ns slow, +3.330 ns typical, +3.921 ns fast; shift: +2.776, +4.906 and +6.040 ns. Run 023: +0.513 ns | run 026, `c1ec112` |
| top hold, both modes | slack at least 0 | functional: +0.374 ns slow, +0.201 ns typical, +0.033 ns fast (`u_est.rsp_data[58]` into P0); shift: +0.327, +0.183 and +0.033 ns. Run 023: -0.119 ns fast on 2 endpoints and -0.011 ns typical | run 026, `c1ec112` |
| top routing, LVS, antennas | none | 0 router violations after the route stage, the ECO and the patch stage; sign-off's routing check clean, LVS clean, no antenna violation; global route 0 overflowing gcells, and the patch's incremental global route without congestion. Run 021: 9,901 minimum-area faults, the patches that the ECO's late database write lost | run 026, `c1ec112` |
| top DRC | none | 0 (the kit's main rules; the whole sign-off run took 24 minutes at `-j 8`; the partitions are checked at their own level, where DRC passes). Run 021: 4 M2.b | run 026, `c1ec112` |
| top electrical limits | Liberty's and the SDC's | slew, capacitance and fanout pass at every corner (worst slew at the slow corner the pilot SRAM's `A_DIN[9]`, 0.502 ns against 0.595 ns; worst capacitance 293.4 fF against 300 fF); clock slew 38.0 ps against 150 ps. Run 023: 4 slew pins, run 025: 1 (`antenna_diode_899/A`, 2.57 ns against 2.507 ns) | run 026, `c1ec112` |
| top static IR drop, power on the workload | 1.0% | VDD 0.575% (6.9 mV), VSS 0.104%; 172.6 mW | run 026, `c1ec112` |
| static IR drop split between the levels | 2.0% partition, 1.0% top | partition 0.088%, top 0.575%, together 0.663%: passes | runs 019 and 026 (`check_targets.py ir`) |
| four-state simulation after reset (Icarus) | no control output unknown | RTL and both final netlists: 0 unknown on 20 control outputs over 1,883 to 1,884 `clk` edges | `scripts/check_xstate.sh`, RTL in run 017, netlists of runs 019 and 026 |
| flat timing across the hierarchy, both modes, slow and fast | slack at least 0 | passes: setup functional +0.067 ns slow (the partition's own), shift +0.855 ns; hold +0.286 ns slow and +0.015 ns fast in both modes (`u_fwd_arb.slot1_q[112]` to `scan_out[9]`). Run 023: hold -0.094 ns fast | `scripts/flat_timing.sh` on runs 019 and 026 |
| throughput, `FIGURE bin_cycles` | at most 6 | 6.00 | run 019 |
| partition latency, `FIGURE eq_latency_cycles` | at most 64 | 34 | run 019 |
| estimator latency, first pilot bin to last response word | at most 530 on every channel | 523 on channels 0 to 3 | `scripts/est_latency.py` in `make ci` |
| partition utilization, macros and cells over the core | 53% | 54.35% on the routed partition: missed (run 016: 53.71%) | run 019 (`check_targets.py utilization`) |
| channels between partitions | at most 30 um | 29.60, 29.92 and 30.00 um: passes | run 026 (`check_targets.py channels`) |
| per-layer RC against extraction | within 5% | partition: Metal2 -0.5%, Metal3 -1.2%, Metal4 +5.3% (missed by 0.3 points), resistance within 1.2%; top, on its own fit: Metal2 +8.8%, Metal5 -13.1% (missed), Metal3 +4.1%, Metal4 +1.2%, resistance within 1.3%, TopMetal1 9 nets, too few to judge | runs 019 and 026 (`check_targets.py rc`) |
| global-route slack against sign-off slack, 500 worst setup endpoints | within 150 ps | partition: 49 of 500 over, worst 345 ps, mean -2 ps (run 016: 153); top: 427 of 500 over, worst 1,541 ps, mean +21 ps: missed | runs 019 and 026 (`check_targets.py grt`) |
| no endpoint that met its global-route margin misses sign-off | none | partition: none (run 016: 27); top: none | runs 019 and 026 (`check_targets.py margins`) |
| partition size at synthesis, `CYCLES_PER_BIN` = 6 | 34,000 cells locked, 1.5 times that at synthesis | 43,663 logic cells (89,077 with ABC's buffers) | run 016 |
| mutants caught | 85% of 30, 70% of 20 in control logic | partition 30 of 30 and 18 of 20; top 29 of 30 and 18 of 20 | runs 019 and 026 |
| RTL coverage by the benches | 90% of lines and of branches | partition 100% of lines, 99.6% of branches; top 100% and 99.7% | runs 019 and 026 |
| scan chains | every chain shifts a pattern | partition: 2 chains of 1,396 flops; top: 11 chains, 12,338 flops with the partitions; all exact | `scripts/scan_shift.sh`, runs 019 and 026 |
| sign-off | SIGNOFF PASS at both levels | partition: **SIGNOFF PASS**, 28 checks (run 019). Top: **SIGNOFF PASS**, 30 checks (run 026) | runs 019 and 026 |

## Tools

The project needs these tools as installed on the build machine:

| Tool | Used for |
| --- | --- |
| `signoff` | the project's sign-off: `signoff run signoff/fde_chan.toml` and `signoff/fde_top.toml`; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, clock trees, routing, extraction and the flow's checks |
| KLayout | GDS merge |
| IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAM macros, technology and extraction rules |
| Verilator 5 | testbench, estimator-latency script, scan shift simulation |
| Icarus Verilog | the four-state simulation after reset |
| Python 3.11 | bit-exact model, case generator, target scripts |

`.ci/run` installs the Debian packages that the scripts use and calls `make ci`.

## Building

| Command | What it does |
| --- | --- |
| `make` | both levels from synthesis to GDS, and the hand-off views in `build/handoff`: GDS, netlist, SPEF and SDC of each level, the partition's LEF and Liberty (slow, typical, fast) |
| `make signoff` | the above, then `signoff run` on both levels and the project's own scripts (`scripts/signoff_all.sh`); every result is listed in `build/signoff/summary.txt` |
| `make ci` | the checks of every landing: `signoff run --only lock,design,bench,coverage,mutants` on the top, the estimator-latency script and its failing input, the model's self-check, the report-crossing run with slipping synchronizers, the partition through global placement with the flow's checks, `signoff run --early` on both levels, and the floorplan check with its failing input |
| `make chan-cts`, `chan-grt`, `chan-route`, `chan-final`, `chan-views` | the partition by stage, and its routed views |
| `make top-cts`, `top-grt`, `top-route`, `top-eco`, `top-patch`, `top-final` | the top by stage: placement on the partition's tree views, the clock tree and later stages on its routed views. `top-eco` is the ECO on the routed database (`flow/common/eco.tcl`): it extracts the routed wires, repairs slew, capacitance and hold on them, and routes again from the global route. `top-patch` (`flow/common/eco_patch.tcl`) repairs what the ECO leaves, on the extraction scaled for each corner as sign-off scales it and on the level's SDC read again, with every unchanged cell locked, and routes again; `top-final` moves the top's copies of the partition's Metal5 obstruction into its master |
| `make chan-picture`, `top-picture` | the routed pictures in `runs/` |
| `bash scripts/run_bench.sh` | the testbench runs in Verilator |

`build/` holds every result and is never committed. A stage is redone when the content of its inputs changes. The partition runs on 8 threads and the top on 6, pinned so that a run repeats.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface and the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated cases and their generator, and the harnesses of the own scripts |
| `model/` | bit-exact Python model |
| `constraints/` | SDC by level and mode |
| `flow/` | set-up generator, shared and per-level flow settings and Tcl hooks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | CI, bench runner and the project's own checks |
| `runs/` | run records, the runs table and layout pictures |

## Open items

* The top's flow closes timing in two stages on the routed database. The ECO (`flow/common/eco.tcl`) repairs slew, capacitance and hold on its own extraction at nominal capacitance, lets legalization move neighbours, and routes every signal net again from its guide; it left 2 hold misses and 4 slew pins (run 023). The patch stage (`flow/common/eco_patch.tcl`) then repairs on the extraction scaled for each corner as sign-off scales it (1.12 slow, 0.88 fast), on the level's SDC read again, at the slow, typical and fast corners, with every unchanged cell locked (run 026). The ECO itself on that extraction stopped on congestion in the resizer's own global route (GRT-0232, run 024), so the two stages stay apart; each routes the whole top again from its guides, about 50 and 60 minutes.
* The patch stage gives nets that their own wire holds over the slew limit double width and spacing on Metal2 to Metal5. Such a net crosses P2 to P3 with no TopMetal1 track free and wanders on Metal5 (`net9555`: 3.1 mm of Metal5 for 1.7 mm of distance, 2.57 ns at its far end against 2.507 ns at normal width, run 025). The crossing is crowded on TopMetal1: the floorplan feeds P3 only across P2.
* Top hold at the fast corner is +0.033 ns in sign-off and +0.015 ns in flat timing (`u_fwd_arb.slot1_q[112]` to `scan_out[9]`), run 026: small margins, on the patch stage's 0.06 ns repair margin.
* The patch stage's report crashed with signal 11 in the stage's own session after the route, once the database was written (run 025), and runs in a session of its own since; the cause is not known.
* The final stage moves the top's copies of the partition's Metal5 obstruction into the partition's master, so that the final database holds the hand-off LEF (run 026). The top routes with a run-time LEF without it, because FastRoute takes a block's Metal5 obstruction as blocking TopMetal1 (run 006), and with the same 19,595 rectangles of each copy as the top's own obstructions.
* The partition's timing views are written from its nominal extraction (`6_final.spef`), while sign-off and the patch stage scale capacitance by corner; the top's sign-off times the partitions through those views.
* The partition's signals use Metal2 to Metal4, inside the Metal2 to Metal5 that the requirements allow, so that the top can change column on Metal5 over a partition's logic (runs 013 and 017). The specification's floorplan section says so; a wire crossing a partition is no longer purely vertical.
* Partition utilization is 54.35% against 53% (run 019); the repair at the slow RC corner added buffers.
* Per-layer RC: the partition's Metal4 is 5.3% high (run 019); the top's Metal2 is 8.8% high and Metal5 13.1% low, and TopMetal1 has too few nets to judge (run 026). The top's fit came from run 014's extraction, before the ECO and the Metal5 routes over the partitions.
* Global-route slack differs from sign-off by more than 150 ps on 49 of the partition's 500 worst endpoints (run 019) and on 427 of the top's (run 026; mean +21 ps, worst 1,541 ps).
* `make signoff` has not yet run from a clean checkout in one go. Every stage ran from committed files, in several sessions, each restarting from the stage whose inputs changed. By the stage times measured (the partition's detailed route 34 minutes in run 019; the top's global route 43 and detailed route 39 minutes in run 021, its ECO 48 in run 023 and its patch stage 62 in run 026; the sign-off runs 17 and 24 minutes), the whole target takes about 7 hours.
* The kit's extra DRC rules are left out at both levels (`[decks] extra_rules = false`), as a release run of over 10,000 cells does; on the partition they had not finished after almost two hours (run 010).
* `frm_valid`, `frm_drop` and `frm_number` are cleared asynchronously by either reset in the report crossing, while the partitions' input registers keep running; a front-end reset can make a partition sample them as they fall. No check covers it yet.
* Mutants that survive the benches: at the top, the abort item's `last` bit in the link and two clock-gate enables; in the partition, two clock-gate enables. A probe of every top-level output in every cycle of all 12 runs showed that none of them changes what `fde_top`'s ports show. The clock-gate mutants only open a gate more often than the specification's clock gating intends. The abort item's `last` bit is read neither by the forward arbiter nor by the decoder, so only a bench of the partition alone, at its forward port, could catch it, and the sign-off design check allows no probe inside the design under test.
* The interface specification bounds a pilot's acceptance to 520 cycles while no other link forwards, and does not say whether a pilot queued behind its own link's earlier pilot counts. The bench's `malformed` case leaves a gap after a padded pilot so that it doesn't.
* The partition is 2.6 times the first estimate of 17,000 cells (run 004), which made it 1,280 x 1,600 um and the die an L of 3,900 x 3,780 um.
