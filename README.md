# Hornpipe-FDE

Hornpipe-FDE is the space-time coded frequency-domain equalizer of a four-channel SOQPSK-TG telemetry receiver, built for IHP SG13G2 at 120 MHz. Each channel's transform engine link brings pilot and data spectra. A shared channel estimator in the top level turns each pilot spectrum into both antennas' responses, and four identical hardened channel partitions solve the 2x2 MMSE problem for every bin pair of an Alamouti-type coded block pair and return the equalized bins. The design has two levels: `fde_chan`, the channel partition with three SRAMs, placed four times from one master, and `fde_top`, with the estimator, the pilot-table SRAM, the configuration decoder and the front-end report crossing.

![Routed top level](runs/fde_top_routed.png)

The block is **not signed off** as a whole, but the partition is: `fde_chan` gives **SIGNOFF PASS** in run 019, on the flow and set-up of `862014f`. The top, rebuilt on that partition with an ECO stage on its routed database, gives **SIGNOFF OPEN** in run 023 (flow `defd87e`): 27 checks pass, among them DRC, LVS, routing, antennas, setup, clocks, IR drop and levels, and what fails is on the pending list: hold at the fast corner by 0.119 ns on 2 endpoints and at the typical corner by 0.011 ns on one, 4 pins over the slew limit, and the partition LEF's Metal5 difference in the macros check. Both levels reach GDS with `make`, and `signoff` has run in full on both. Every item that fails stands in `signoff/pending` with its figure, and Open items below lists what is open.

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
| top setup | slack at least 0 | functional: +0.513 ns slow, +3.435 ns typical, +4.021 ns fast; shift: +2.812, +4.936 and +6.061 ns. Run 017: +0.624 ns | run 023, `defd87e` |
| top hold, both modes | slack at least 0 | both modes: +0.094 ns slow, -0.011 ns typical (the pilot SRAM's `A_DIN[2]`), -0.119 ns fast (2 endpoints: `u_est.rsp_addr[7]` into P3, and that SRAM pin). Run 017: -0.180 ns fast on 48 endpoints | run 023, `defd87e` |
| top routing, LVS, antennas | none | 0 router violations after the route stage and after the ECO, sign-off's routing check clean, LVS clean, no antenna violation; global route 0 overflowing gcells. Run 021: 9,901 minimum-area faults, the patches that the ECO's late database write lost | run 023, `defd87e` |
| top DRC | none | 0 (the kit's main rules, 18 minutes; the partitions are checked at their own level, where DRC passes). Run 021: 4 M2.b | run 023, `defd87e` |
| top electrical limits | Liberty's and the SDC's | 4 pins over slew at the slow corner (`output1238/A` and its antenna diode at 3.285 ns against 2.507 ns, a partition output's net to its port buffer); capacitance, fanout and the clock trees pass. Run 017: 26 slew and 3 capacitance pins | run 023, `defd87e` |
| top static IR drop, power on the workload | 1.0% | VDD 0.572% (6.87 mV), VSS 0.105%; 172.6 mW | run 023, `defd87e` |
| static IR drop split between the levels | 2.0% partition, 1.0% top | partition 0.088%, top 0.572%, together 0.660%: passes | runs 019 and 023 (`check_targets.py ir`) |
| four-state simulation after reset (Icarus) | no control output unknown | RTL and both final netlists: 0 unknown on 20 control outputs over 1,883 to 1,884 `clk` edges | `scripts/check_xstate.sh`, RTL in run 017, netlists of runs 019 and 023 |
| flat timing across the hierarchy, both modes, slow and fast | slack at least 0 | setup passes: functional +0.067 ns slow (the partition's own), shift +0.911 ns; hold +0.094 ns slow and -0.094 ns fast in both modes, on 2 endpoints (`u_est.rsp_addr[7]` into P3, -0.094 ns; the pilot SRAM's `A_DIN[2]`, -0.075 ns). Runs 016 and 017: setup -0.233 ns | `scripts/flat_timing.sh` on runs 019 and 023 |
| throughput, `FIGURE bin_cycles` | at most 6 | 6.00 | run 019 |
| partition latency, `FIGURE eq_latency_cycles` | at most 64 | 34 | run 019 |
| estimator latency, first pilot bin to last response word | at most 530 on every channel | 523 on channels 0 to 3 | `scripts/est_latency.py` in `make ci` |
| partition utilization, macros and cells over the core | 53% | 54.35% on the routed partition: missed (run 016: 53.71%) | run 019 (`check_targets.py utilization`) |
| channels between partitions | at most 30 um | 29.60, 29.92 and 30.00 um: passes | run 023 (`check_targets.py channels`) |
| per-layer RC against extraction | within 5% | partition: Metal2 -0.5%, Metal3 -1.2%, Metal4 +5.3% (missed by 0.3 points), resistance within 1.2%; top, on its own fit: Metal2 +7.2%, Metal3 +5.5%, Metal5 -11.7% (missed), Metal4 -4.0%, TopMetal1 9 nets, too few to judge; run 017: Metal2 to Metal4 within 4.3% | runs 019 and 023 (`check_targets.py rc`) |
| global-route slack against sign-off slack, 500 worst setup endpoints | within 150 ps | partition: 49 of 500 over, worst 345 ps, mean -2 ps (run 016: 153); top: 438 of 500 over, worst 1,918 ps, mean +78 ps: missed | runs 019 and 023 (`check_targets.py grt`) |
| no endpoint that met its global-route margin misses sign-off | none | partition: none (run 016: 27); top: none | runs 019 and 023 (`check_targets.py margins`) |
| partition size at synthesis, `CYCLES_PER_BIN` = 6 | 34,000 cells locked, 1.5 times that at synthesis | 43,663 logic cells (89,077 with ABC's buffers) | run 016 |
| mutants caught | 85% of 30, 70% of 20 in control logic | partition 30 of 30 and 18 of 20; top 29 of 30 and 18 of 20 | runs 019 and 023 |
| RTL coverage by the benches | 90% of lines and of branches | partition 100% of lines, 99.6% of branches; top 100% and 99.7% | runs 019 and 023 |
| scan chains | every chain shifts a pattern | partition: 2 chains of 1,396 flops; top: 11 chains, 12,338 flops with the partitions; all exact | `scripts/scan_shift.sh`, runs 019 and 023 |
| sign-off | SIGNOFF PASS at both levels | partition: **SIGNOFF PASS**, 28 checks (run 019). Top: **SIGNOFF OPEN**, 27 checks passed; open: slack (hold), electrical (slew) and macros (the LEF's Metal5) | runs 019 and 023 |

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
| `make top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top by stage: placement on the partition's tree views, the clock tree and later stages on its routed views. `top-eco` is the ECO on the routed database (`flow/common/eco.tcl`): it extracts the routed wires, repairs slew, capacitance and hold on them, and routes again from the global route |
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

* The top misses hold by 0.119 ns at the fast corner on 2 endpoints (`u_est.rsp_addr[7]` into P3, and the pilot SRAM's `A_DIN[2]`) and by 0.011 ns at the typical corner on that SRAM pin (run 023). Before the ECO stage on the routed database (`flow/common/eco.tcl`), the rebuilt top missed hold on 175 endpoints by up to 0.27 ns on the flow's extraction; the ECO left these two. Its legalization moves neighbours of the new cells, and the incremental global route then routes their nets differently: the P3 input net lost a 0.3 pF detour and went from +0.147 ns at the repair to -0.117 ns (run 021). Locking the unchanged cells kept those nets, but the antenna repair's own global route then left congested guides and the detailed router stopped (DRT-0352, run 022), so the lock is not in the flow. The typical corner is not among the corners that the flow repairs (slow and fast).
* Four pins at the top break the slew limit at the slow corner (`output1238/A` and its antenna diode at 3.285 ns against 2.507 ns), on a partition output's net to its port buffer that the ECO's route made longer (run 023). Run 017's 26 slew and 3 capacitance pins, behind hold buffers ahead of the partitions' edge diodes, do not recur in run 023: before the ECO the rebuilt top had one capacitance pin over on the flow's extraction, and the ECO's repair cleared it.
* The ECO routes every signal net again from its guide, since the detailed router could neither route only the changed nets (DRT-1010 on its own wires at off-grid pins) nor leave the old wires in place (shorts); it costs about 45 minutes at the top (runs 020 and 023).
* The top's router reads the partition's LEF without its Metal5 obstruction, because FastRoute takes a block's Metal5 obstruction as blocking TopMetal1 (run 006). The top puts the same 19,595 Metal5 rectangles of each copy into its own database instead, and sign-off's macros check reports the LEF difference.
* The partition's signals use Metal2 to Metal4, inside the Metal2 to Metal5 that the requirements allow, so that the top can change column on Metal5 over a partition's logic (runs 013 and 017). The specification's floorplan section says so; a wire crossing a partition is no longer purely vertical.
* Flat timing across the hierarchy (runs 019 and 023) meets setup and fails only on the top's two fast-corner hold misses (-0.094 and -0.075 ns).
* Partition utilization is 54.35% against 53% (run 019); the repair at the slow RC corner added buffers.
* Per-layer RC: the partition's Metal4 is 5.3% high (run 019); the top's Metal2 is 7.2% and Metal3 5.5% high and Metal5 11.7% low, and TopMetal1 has too few nets to judge (run 023). The top's fit came from run 014's extraction, before the ECO and the Metal5 routes over the partitions.
* Global-route slack differs from sign-off by more than 150 ps on 49 of the partition's 500 worst endpoints (run 019) and on 438 of the top's (run 023; mean +78 ps, worst 1,918 ps).
* The kit's extra DRC rules are left out at both levels (`[decks] extra_rules = false`), as a release run of over 10,000 cells does; on the partition they had not finished after almost two hours (run 010).
* `frm_valid`, `frm_drop` and `frm_number` are cleared asynchronously by either reset in the report crossing, while the partitions' input registers keep running; a front-end reset can make a partition sample them as they fall. No check covers it yet.
* Mutants that survive the benches: at the top, the abort item's `last` bit in the link and two clock-gate enables; in the partition, two clock-gate enables. A probe of every top-level output in every cycle of all 12 runs showed that none of them changes what `fde_top`'s ports show. The clock-gate mutants only open a gate more often than the specification's clock gating intends. The abort item's `last` bit is read neither by the forward arbiter nor by the decoder, so only a bench of the partition alone, at its forward port, could catch it, and the sign-off design check allows no probe inside the design under test.
* The interface specification bounds a pilot's acceptance to 520 cycles while no other link forwards, and does not say whether a pilot queued behind its own link's earlier pilot counts. The bench's `malformed` case leaves a gap after a padded pilot so that it doesn't.
* The partition is 2.6 times the first estimate of 17,000 cells (run 004), which made it 1,280 x 1,600 um and the die an L of 3,900 x 3,780 um.
