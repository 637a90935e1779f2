# Hornpipe-FDE

Hornpipe-FDE is the space-time coded frequency-domain equalizer of a four-channel SOQPSK-TG telemetry receiver, built for IHP SG13G2 at 120 MHz. Each channel's transform engine link brings pilot and data spectra. A shared channel estimator in the top level turns each pilot spectrum into both antennas' responses, and four identical hardened channel partitions solve the 2x2 MMSE problem for every bin pair of an Alamouti-type coded block pair and return the equalized bins. The design has two levels: `fde_chan`, the channel partition with three SRAMs, placed four times from one master, and `fde_top`, with the estimator, the pilot-table SRAM, the configuration decoder and the front-end report crossing.

![Routed top level](runs/fde_top_routed.png)

The block is **not signed off**. Both levels reach GDS with `make`. `signoff` has run in full on the partition (run 010), where every remaining failure is a few pins of electrical limits, hold and clock slew, all on the pending list. The top reaches GDS with 477 routing violations left by a floorplan that lacks tracks at link 2 and over P2, and `signoff` has run on it only in part (run 011). Every item that fails stands in `signoff/pending` with its figure, and Open items below lists what is open.

**RTL freeze:** the RTL is frozen at commit `cbdffbc`. After it, an RTL change needs a reason from a report, a review or a failing test. Coverage (`signoff run --only coverage`) runs in CI with the function checks.

## Targets and measured results

Each figure names its run (records in `runs/`) and the commit of the flow that made it. Timing is at the slow corner (1.08 V, 125 C) for setup and at the slow and fast (1.32 V, -40 C) corners for hold, with scan flops, clock gates, 5% OCV, 250 ps setup and 50 ps hold uncertainty, extracted parasitics and propagated clocks, as `signoff` reports them.

| Target | Bound | Measured | Run, commit |
| --- | --- | --- | --- |
| partition setup, functional and shift modes | slack at least 0 | +0.060 ns slow, +0.616 ns typical, +0.925 ns fast | run 010, `c7486e5` |
| partition hold | slack at least 0 | -0.006 ns at the fast corner, 5 of 5,794 endpoints (spectrum inputs); +0.111 ns slow | run 010, `c7486e5` |
| partition DRC, LVS, routing, antennas | none | DRC 0 (the kit's main rules; its extra rules did not end in two hours), LVS clean, 0 router violations, no antenna violation | run 010, `c7486e5` |
| partition electrical limits | Liberty's and the SDC's | 6 SRAM input pins over their slew limit (0.751 ns against 0.595 ns), 3 SRAM outputs over 64 fF (up to 77.4 fF), 1 clock pin at 165 ps against 150 ps | run 010, `c7486e5` |
| partition static IR drop | 2.0% | 0.091% (1.1 mV) at the workload's power | run 010, `c7486e5` |
| partition power on the workload | recorded | 39.4 mW at 120 MHz, 9.0 mW of it the clock | run 010, `c7486e5` |
| top setup and hold | slack at least 0 | setup -0.816 ns (40 endpoints), hold -0.253 ns at the fast corner (120 endpoints) | run 011, `4de470a` |
| top routing | no violation | 477 router violations (432 TopMetal1 shorts), 841 overflowing gcells at global route, 94 antenna violations | run 011 |
| top DRC, LVS, IR drop (1.0%), power | | not run | |
| four-state simulation after reset (Icarus) | no control output unknown | final netlists of both levels: 0 unknown on 20 control outputs over 1,883 `clk` edges; RTL: Icarus cannot elaborate one line of `fde_chan_eq.sv` | `scripts/check_xstate.sh` on run 011 |
| flat timing across the hierarchy | slack at least 0 | did not run: the SPEF of the partition copies left 203 drivers partly annotated | `scripts/flat_timing.sh` on run 011 |
| throughput, `FIGURE bin_cycles` | at most 6 | 6.00 | `signoff run --only design,bench`, `c357fa5` |
| partition latency, `FIGURE eq_latency_cycles` | at most 64 | 34 | the same run |
| estimator latency, first pilot bin to last response word | at most 530 on every channel | 523 on channels 0 to 3 | `scripts/est_latency.py` in `make ci` |
| partition utilization, macros and cells over the core | 53% | 54.19% on the routed partition: missed | run 010 (`check_targets.py utilization`), `c7486e5` |
| channels between partitions | at most 30 um | 29.60, 29.92 and 30.00 um | run 011 (`check_targets.py channels`) |
| per-layer RC against extraction | within 5% | partition: resistance within 1.5%; capacitance Metal2 +29.9%, Metal3 +8.8%, Metal4 +22.6%, Metal5 0.0%: missed | run 010 (`check_targets.py rc`), `c7486e5` |
| global-route slack against sign-off slack, 500 worst setup endpoints | within 150 ps | partition: 289 of 500 over, worst 598 ps, global route pessimistic by 219 ps on average: missed | run 010 (`check_targets.py grt`), `c7486e5` |
| no endpoint that met its global-route margin misses sign-off | none | partition: none of 5,841; sign-off's worst setup slack +0.060 ns | run 010 (`check_targets.py margins`), `c7486e5` |
| partition size at synthesis, `CYCLES_PER_BIN` = 6 | 34,000 cells locked, 1.5 times that at synthesis | 44,587 logic cells (90,935 with ABC's buffers) | run 010, `c7486e5` |
| mutants caught | 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 17 of 20 (run 010); top 29 of 30 and 18 of 20 (CI on a clean clone, `c357fa5`) | |
| RTL coverage by the benches | 90% of lines and of branches | partition: 100% of lines, 99.5% of branches | run 010 |
| scan chains | every chain shifts a pattern | partition: 2 chains of 1,396 flops; top: 11 chains, 12,338 flops with the partitions; all exact | `scripts/scan_shift.sh`, runs 010 and 011 |
| sign-off | SIGNOFF PASS at both levels | partition: every failure on the pending list; top: partial run, 7 checks failing; see `signoff/pending` | runs 010 and 011 |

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
| `make top-cts`, `top-grt`, `top-route`, `top-final` | the top by stage, on the partition's tree views |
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

* The top's floorplan lacks routing tracks in two places: where link 2 runs down the 30 um channel between P2 and P0, and where P3's wires cross P2 near its west edge, since P3's pins cluster at its west end. With TopMetal1 on its true 3.28 um pitch the top's global route keeps 841 overflowing gcells, and the detailed route, bounded to 8 passes, leaves 477 violations (run 011). The pins of the partition and of link 2, and the partition's pin order, need rework before the top can route clean.
* Until then the top's global route runs without its repair and antenna repair, whose incremental passes stop on the overflow. Long response and forward wires are therefore unbuffered (up to 1 pF), setup misses by 0.82 ns, and 94 nets break the antenna rule (run 011).
* The top's DRC, LVS, power and IR drop, its function checks, the flat timing across the hierarchy and the IR split have not run on the final layout. The flat-timing script fails on the annotation of the partition copies' SPEF.
* The top is laid out with the partition's run-time LEF (obstructions on Metal1 to Metal4) plus a top-level Metal5 obstruction over each copy, because FastRoute takes a block's Metal5 obstruction as blocking TopMetal1. Sign-off's macros check holds the top to the hand-off LEF and reports the difference.
* The partition misses hold by 6 ps at the fast corner on five spectrum inputs, and a few SRAM pins exceed their Liberty slew and capacitance limits (run 010). These are for an ECO on the routed partition, which is not written yet.
* Partition utilization is 54.19% against 53%.
* The set-up's per-layer capacitance is 9% to 30% too high on Metal2 to Metal4 against extraction, so global-route slack is pessimistic by 219 ps on average (run 010). Correcting `flow/setup/wires.py` moves every stage's estimate and needs a run from floorplan.
* The kit's extra DRC rules are left out at both levels (`[decks] extra_rules = false`), as a release run of over 10,000 cells does; on the partition they had not finished after almost two hours.
* The four-state simulation runs on the final netlists; Icarus 13 cannot elaborate one line of `rtl/fde_chan_eq.sv` (a variable index into a packed two-dimensional port followed by an indexed part-select), so the RTL run fails.
* `frm_valid`, `frm_drop` and `frm_number` are cleared asynchronously by either reset in the report crossing, while the partitions' input registers keep running; a front-end reset can make a partition sample them as they fall. No check covers it yet.
* The partition is 2.6 times the first estimate of 17,000 cells (run 004), which made it 1,280 x 1,600 um and the die an L of 3,900 x 3,780 um.
