# Hornpipe-FDE

Hornpipe-FDE is the space-time coded frequency-domain equalizer of a four-channel SOQPSK-TG telemetry receiver, built for IHP SG13G2 at 120 MHz. Each channel's transform engine link brings pilot and data spectra. A shared channel estimator in the top level turns each pilot spectrum into both antennas' responses, and four identical hardened channel partitions solve the 2x2 MMSE problem for every bin pair of an Alamouti-type coded block pair and return the equalized bins. The design has two levels: `fde_chan`, the channel partition with three SRAMs, placed four times from one master, and `fde_top`, with the estimator, the pilot-table SRAM, the configuration decoder and the front-end report crossing.

![Routed top level](runs/fde_top_routed.png)

The block is **not signed off** as a whole, but the partition is: `fde_chan` gives **SIGNOFF PASS** in run 019, on the flow and set-up of `862014f`. Both levels reach GDS with `make`, and `signoff` has run in full on both. The partition routes its signals on Metal2 to Metal4, which leaves the top Metal5 over the partitions' logic, and the top routes clean: its DRC, LVS, antennas, routing, clocks and setup pass (run 017). The top misses hold at the fast corner by 0.180 ns into P3 and its slew and capacitance limits on pins left by antenna diodes behind hold buffers, and it was built on the partition of run 016, so its levels check cannot pass until it is rebuilt on run 019's. Every item that fails stands in `signoff/pending` with its figure, and Open items below lists what is open.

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
| top setup | slack at least 0 | functional: +0.624 ns slow, +3.263 ns typical, +4.005 ns fast; shift: +2.500, +4.604 and +5.827 ns. Run 015: -0.357 ns | run 017, `1e8cf85` |
| top hold, both modes | slack at least 0 | functional: +0.307 ns slow, +0.045 ns typical, -0.180 ns fast (48 endpoints, the estimator's response writes into P3); shift: +0.267, +0.045 and -0.180 ns (53 endpoints) | run 017, `1e8cf85` |
| top routing, LVS, antennas | none | 0 router violations, sign-off's routing check clean, LVS clean, no antenna violation; global route 1 overflowing gcell after 30 rounds and 0 after the repair's full route. Run 015: 524 violations, 896 gcells, 1 LVS short | run 017, `1e8cf85` |
| top DRC | none | 0 (the kit's main rules, 20 minutes; the partitions are checked at their own level, where DRC passes). Run 014: 19 TopMetal1, 1 Metal2 and 2 TopMetal2 faults | run 017, `1e8cf85` |
| top electrical limits | Liberty's and the SDC's | 26 pins over slew and 3 over capacitance at the slow corner (`u_est.rsp_data[44]` drives 1,025 fF against 600 fF), all on partition inputs whose edge diode stayed behind a hold buffer; fanout and the clock trees pass. Run 015: 24 and 46 pins and the fe_clk root at a fanout of 16 | run 017, `1e8cf85` |
| top static IR drop, power on the workload | 1.0% | 0.60% (7.2 mV, in the channel under P3); 170.0 mW | run 017, `1e8cf85` |
| static IR drop split between the levels | 2.0% partition, 1.0% top | partition 0.088%, top 0.600%, together 0.69%: passes | runs 019 and 017 (`check_targets.py ir`) |
| four-state simulation after reset (Icarus) | no control output unknown | RTL and both final netlists: 0 unknown on 20 control outputs over 1,883 to 1,884 `clk` edges | `scripts/check_xstate.sh` on runs 016 and 017 |
| flat timing across the hierarchy, both modes, slow and fast | slack at least 0 | on run 017's top with run 016's partition: functional setup -0.233 ns at the slow corner (124 endpoints, the partition's own 31 in each copy), hold -0.161 ns at the fast corner in both modes (28 endpoints into P3); shift setup +0.050 ns. Not yet run with run 019's partition | `scripts/flat_timing.sh` on runs 016 and 017 |
| throughput, `FIGURE bin_cycles` | at most 6 | 6.00 | run 019 |
| partition latency, `FIGURE eq_latency_cycles` | at most 64 | 34 | run 019 |
| estimator latency, first pilot bin to last response word | at most 530 on every channel | 523 on channels 0 to 3 | `scripts/est_latency.py` in `make ci` |
| partition utilization, macros and cells over the core | 53% | 54.35% on the routed partition: missed (run 016: 53.71%) | run 019 (`check_targets.py utilization`) |
| channels between partitions | at most 30 um | 29.60, 29.92 and 30.00 um | run 017 (`check_targets.py channels`) |
| per-layer RC against extraction | within 5% | partition: Metal2 -0.5%, Metal3 -1.2%, Metal4 +5.3% (missed by 0.3 points), resistance within 1.2%; top, on its own fit: Metal2 +2.7%, Metal3 +4.3%, Metal4 -1.4%, Metal5 -8.5% and TopMetal1 +79.6% on 10 nets (missed) | runs 019 and 017 (`check_targets.py rc`) |
| global-route slack against sign-off slack, 500 worst setup endpoints | within 150 ps | partition: 49 of 500 over, worst 345 ps, mean -2 ps (run 016: 153); top: 378 of 500 over, worst 1,212 ps, mean -158 ps: missed | runs 019 and 017 (`check_targets.py grt`) |
| no endpoint that met its global-route margin misses sign-off | none | partition: none (run 016: 27); top: none | runs 019 and 017 (`check_targets.py margins`) |
| partition size at synthesis, `CYCLES_PER_BIN` = 6 | 34,000 cells locked, 1.5 times that at synthesis | 43,663 logic cells (89,077 with ABC's buffers) | run 016 |
| mutants caught | 85% of 30, 70% of 20 in control logic | partition 30 of 30 and 18 of 20; top 29 of 30 and 18 of 20 | runs 019 and 017 |
| RTL coverage by the benches | 90% of lines and of branches | partition 100% of lines, 99.6% of branches; top 100% and 99.7% | runs 019 and 017 |
| scan chains | every chain shifts a pattern | partition: 2 chains of 1,396 flops; top: 11 chains, 12,338 flops with the partitions; all exact | `scripts/scan_shift.sh`, runs 019 and 017 |
| sign-off | SIGNOFF PASS at both levels | partition: **SIGNOFF PASS**, 28 checks (run 019). Top: SIGNOFF FAIL in run 017 on hold, electrical and levels, and on rows that no longer failed, which have left the list, so every failure is now listed | runs 019 and 017 |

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
| `make top-cts`, `top-grt`, `top-route`, `top-final` | the top by stage: placement on the partition's tree views, the clock tree and later stages on its routed views |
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

* The top misses hold at the fast corner by 0.180 ns on 48 endpoints into P3, and its slew and capacitance limits on 26 and 3 pins (run 017). The electrical misses come from the antenna diodes at the partitions' pins: a hold buffer ahead of a partition input left the pin's diode on the driver's side, so the driver's net still ran to the pin. Moving each diode onto its pin's net after the repairs stopped the global-route stage (EST-0005) in both forms tried, and is not in the flow (run 018). The hold misses sit on the same P3 inputs, behind those hold buffers. The flow's repair met hold there (+0.10 ns), and its own estimate after the full global route that follows the repair already read -0.12 ns, so the repair should come after that route; the cause is not settled.
* The top was built on run 016's partition. Its levels check needs the partition's passing run on the same GDS, so the top must be rebuilt on run 019's partition, and flat timing run again on both.
* The top's router reads the partition's LEF without its Metal5 obstruction, because FastRoute takes a block's Metal5 obstruction as blocking TopMetal1 (run 006). The top puts the same 19,595 Metal5 rectangles of each copy into its own database instead, and sign-off's macros check reports the LEF difference.
* The partition's signals use Metal2 to Metal4, inside the Metal2 to Metal5 that the requirements allow, so that the top can change column on Metal5 over a partition's logic (runs 013 and 017). The specification's floorplan section says so; a wire crossing a partition is no longer purely vertical.
* Flat timing across the hierarchy (runs 016 and 017) fails on run 016's partition setup miss (124 endpoints, 31 in each copy) and on the top's hold into P3 (-0.161 ns).
* Partition utilization is 54.35% against 53% (run 019); the repair at the slow RC corner added buffers.
* Per-layer RC: the partition's Metal4 is 5.3% high (run 019), and the top's Metal5 8.5% low and TopMetal1 80% high on 10 nets (run 017).
* Global-route slack differs from sign-off by more than 150 ps on 49 of the partition's 500 worst endpoints (run 019) and on 378 of the top's, whose global route is pessimistic by 158 ps on average (run 017).
* The kit's extra DRC rules are left out at both levels (`[decks] extra_rules = false`), as a release run of over 10,000 cells does; on the partition they had not finished after almost two hours (run 010).
* `frm_valid`, `frm_drop` and `frm_number` are cleared asynchronously by either reset in the report crossing, while the partitions' input registers keep running; a front-end reset can make a partition sample them as they fall. No check covers it yet.
* Mutants that survive the benches: at the top, the abort item's `last` bit in the link and two clock-gate enables; in the partition, two clock-gate enables. A probe of every top-level output in every cycle of all 12 runs showed that none of them changes what `fde_top`'s ports show. The clock-gate mutants only open a gate more often than the specification's clock gating intends. The abort item's `last` bit is read neither by the forward arbiter nor by the decoder, so only a bench of the partition alone, at its forward port, could catch it, and the sign-off design check allows no probe inside the design under test.
* The interface specification bounds a pilot's acceptance to 520 cycles while no other link forwards, and does not say whether a pilot queued behind its own link's earlier pilot counts. The bench's `malformed` case leaves a gap after a padded pilot so that it doesn't.
* The partition is 2.6 times the first estimate of 17,000 cells (run 004), which made it 1,280 x 1,600 um and the die an L of 3,900 x 3,780 um.
