# Hornpipe-FDE

Hornpipe-FDE is the space-time coded frequency-domain equalizer of a four-channel SOQPSK-TG telemetry receiver, built for IHP SG13G2 at 120 MHz. Each channel's transform engine link brings pilot and data spectra. A shared channel estimator in the top level turns each pilot spectrum into both antennas' responses, and four identical hardened channel partitions solve the 2x2 MMSE problem for every bin pair of an Alamouti-type coded block pair and return the equalized bins. The design has two levels: `fde_chan`, the channel partition with three SRAMs, placed four times from one master, and `fde_top`, with the estimator, the pilot-table SRAM, the configuration decoder and the front-end report crossing.

![Routed top level](runs/fde_top_routed.png)

The block is **not signed off**. Both levels reach GDS with `make`, and `signoff` has run in full on both (at the top, on the flow before its repair at global route). The partition (run 012) misses setup by 0.074 ns on one input path and clock slew on two pins. The top (run 014) reaches GDS with 532 routing violations, left by a floorplan in which wires that cross a partition have no horizontal layer to change column on (run 013), and it fails setup, hold, the electrical limits, antennas, routing, DRC and LVS. Every item that fails stands in `signoff/pending` with its figure, and Open items below lists what is open.

**RTL freeze:** the RTL is frozen at commit `cbdffbc`. After it, an RTL change needs a reason from a report, a review or a failing test. Coverage (`signoff run --only coverage`) runs in CI with the function checks.

## Targets and measured results

Each figure names its run (records in `runs/`) and the commit of the flow that made it. Timing is at the slow corner (1.08 V, 125 C) for setup and at the slow and fast (1.32 V, -40 C) corners for hold, with scan flops, clock gates, 5% OCV, 250 ps setup and 50 ps hold uncertainty, extracted parasitics and propagated clocks, as `signoff` reports them.

| Target | Bound | Measured | Run, commit |
| --- | --- | --- | --- |
| partition setup, functional and shift modes | slack at least 0 | -0.074 ns slow (1 of 5,795 endpoints, `spec_kind[1]` to `u_link.spec_ready`, TNS -0.074 ns), +0.539 ns typical, +0.885 ns fast | run 012, `080a321` |
| partition hold, both modes | slack at least 0 | +0.287 ns slow, +0.161 ns typical, +0.062 ns fast | run 012, `080a321` |
| partition DRC, LVS, routing, antennas | none | DRC 0 (the kit's main rules), LVS clean, 0 router violations, no antenna violation | run 012, `080a321` |
| partition electrical limits | Liberty's and the SDC's | slew, capacitance and fanout pass; clock slew 168.75 ps on 2 of 2,792 pins against 150 ps | run 012, `080a321` |
| partition static IR drop | 2.0% | 0.096% (1.15 mV) at the workload's power | run 012, `080a321` |
| partition power on the workload | recorded | 39.0 mW at 120 MHz | run 012, `080a321` |
| top setup | slack at least 0 | functional: -0.357 ns slow (17 of 2,956 endpoints, TNS -1.147 ns), +2.339 ns typical, +3.544 ns fast; shift: +2.653, +4.759 and +5.946 ns. Run 014, without the repair at global route: -1.075 ns slow on 39 endpoints | run 015, `fb46b08` |
| top hold, both modes | slack at least 0 | +0.223 ns slow, +0.008 ns typical, -0.184 ns fast (90 endpoints, P3's configuration inputs). Run 014: -0.210 ns fast on 34 endpoints, -0.016 ns typical on 5 | run 015, `fb46b08` |
| top routing, LVS, antennas | none | run 015: 524 router violations, 295 shorts between nets in sign-off's routing check, 1 short in LVS (joining VDD and VSS through a signal net), 64 nets over the antenna ratio, 896 overflowing gcells at global route. Run 014: 532, 312, 3, 66 and 879 | runs 014 and 015 |
| top DRC | none | the kit's main rules, 100 minutes on the flat layout: TopMetal1 spacing 19, Metal2 spacing 1, TopMetal2 wide-line spacing 2 in the top's grid, and 10,240 Metal1 pins off the 5 nm grid inside the kit's SRAM cells in the partitions (a `tool:` row, see Open items) | run 014, `5fc36e7` |
| top electrical limits | Liberty's and the SDC's | 24 pins over slew, 46 over capacitance (a link port buffer drives 713 fF against 300 fF), the `fe_clk` tree's root at a fanout of 16 against 8, at the slow corner. Run 014: 201 and 173 pins | run 015, `fb46b08` |
| top static IR drop, power on the workload | 1.0% | 0.10% (1.21 mV); 167.8 mW, of which 156.8 mW in the four partitions (run 015). Run 014: 0.10% (1.15 mV) | runs 014 and 015 |
| static IR drop split between the levels | 2.0% partition, 1.0% top | partition 0.096%, top 0.096%, together 0.19%: passes | runs 012 and 014 (`check_targets.py ir`) |
| four-state simulation after reset (Icarus) | no control output unknown | final netlists of both levels: 0 unknown on 20 control outputs over 1,883 `clk` edges; RTL: Icarus cannot elaborate one line of `fde_chan_eq.sv` | `scripts/check_xstate.sh` on runs 012 and 014 |
| flat timing across the hierarchy, both modes, slow and fast | slack at least 0 | functional setup -1.975 ns at the slow corner (41 endpoints, `spec0_data[8]` into P0), hold -0.093 ns at the fast corner (19 endpoints, P3's spectrum inputs); shift setup +1.050 ns, hold -0.097 ns | `scripts/flat_timing.sh` on runs 012 and 014 |
| throughput, `FIGURE bin_cycles` | at most 6 | 6.00 | run 012 |
| partition latency, `FIGURE eq_latency_cycles` | at most 64 | 34 | run 012 |
| estimator latency, first pilot bin to last response word | at most 530 on every channel | 523 on channels 0 to 3 | `scripts/est_latency.py` in `make ci` |
| partition utilization, macros and cells over the core | 53% | 53.97% on the routed partition: missed | run 012 (`check_targets.py utilization`) |
| channels between partitions | at most 30 um | 29.60, 29.92 and 30.00 um | run 014 (`check_targets.py channels`) |
| per-layer RC against extraction | within 5% | partition: Metal2 +2.4%, Metal3 -0.8%, Metal4 -0.8%, Metal5 +6.1% (missed), resistance within 1.5%; top: capacitance -34%, -23%, -31% and -7% on Metal2 to Metal5 (missed), its channels being fuller than the partition | run 012 and run 014 (`check_targets.py rc`) |
| global-route slack against sign-off slack, 500 worst setup endpoints | within 150 ps | partition: 59 of 500 over, worst 290 ps, mean -30 ps: missed (run 010: 289 over, mean -219 ps) | run 012 (`check_targets.py grt`) |
| no endpoint that met its global-route margin misses sign-off | none | partition: none | run 012 (`check_targets.py margins`) |
| partition size at synthesis, `CYCLES_PER_BIN` = 6 | 34,000 cells locked, 1.5 times that at synthesis | 44,587 logic cells (90,932 with ABC's buffers) | run 012 |
| mutants caught | 85% of 30, 70% of 20 in control logic | partition 30 of 30 and 18 of 20; top 29 of 30 and 18 of 20 | run 012 and `3a83d62` |
| RTL coverage by the benches | 90% of lines and of branches | 100% of lines, 99.7% of branches | `3a83d62` |
| scan chains | every chain shifts a pattern | partition: 2 chains of 1,396 flops; top: 11 chains, 12,338 flops with the partitions; all exact | `scripts/scan_shift.sh`, runs 012 and 014 |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF FAIL in run 012, on its setup miss and on two pending rows that no longer failed; the pending list now holds the miss and has lost those rows. Top: SIGNOFF FAIL in run 014, whose failures are now all on the pending list (structure, crossings and clocks failed only on rows that no longer applied, and have lost them); run 015 gives SIGNOFF PARTIAL without DRC and the RTL-level checks, with every failure on the pending list | runs 012, 014 and 015 |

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

* The top's floorplan gives a wire that crosses a partition no horizontal layer to change column on. Over a partition the top has only TopMetal1, two tracks to a 7.2 um gcell, and Metal5 belongs to the partition. FastRoute then jogs link 0, link 2 and the wires to P3 on Metal5 inside P0 and P2, and does not converge (813 overflowing gcells after 30 rounds, 1,264 after 61). Four pin and strip variants changed the overflow by -17% to +5% (run 013). The detailed route, bounded to 8 passes, leaves 524 violations, nearly all TopMetal1 shorts, and LVS finds a short that joins VDD and VSS through a signal net (run 015; 3 shorts in run 014). The remedy that run 013 points to is in the partition: signals on Metal2 to Metal4, with its Metal5 kept for the SRAM straps, so that the top can jog on Metal5 over the logic. It needs a new partition run.
* The top misses setup by 0.357 ns on 17 endpoints, hold at the fast corner by 0.184 ns on 90 endpoints, and its slew and capacitance limits on 24 and 46 pins (run 015). The worst of these sit on wires that the detailed router lengthened around the overflow. The antenna repairs stay off while overflow remains (64 nets over the ratio).
* The top's last full sign-off is run 014's, on the flow before the repair at global route. Run 015, the flow of this state, has had every check but DRC and the RTL-level ones, which run 014 and CI ran on the same RTL.
* The top's DRC (run 014, 100 minutes) finds 19 TopMetal1 and 1 Metal2 spacing faults from the routing faults, 2 TopMetal2 wide-line spacing faults in the top's grid at x = 649 um, and 10,240 Metal1 pin shapes off the 5 nm grid. The last are all inside the kit's SRAM cells nested in the partitions (2,560 per copy; the kit's own GDS has 795 such shapes in the 512x64 macro and 513 in the 512x32). Sign-off black-boxes the kit's SRAMs at the level that places them, and the partition's own DRC passes, but at the top it checks them inside the partition. That item stands in the pending list as a `tool:` row; a count of the off-grid shapes in the kit's GDS, made with KLayout's Python module, stands in for it.
* The partition misses setup by 0.074 ns on one path, from `spec_kind[1]` to `u_link.spec_ready`, whose register sits on a leaf 0.25 ns ahead of the mean (run 012). A scripted ECO on the routed partition was tried. A buffer on that register's clock pin fixed the path, but the detailed router stopped on the changed nets (DRT-1010, a diagonal step from a macro or port pin to a new cell) in every form of partial reroute that was tried, and a full reroute lost 0.4 ns in the equalizer. The ECO stage is not in the flow.
* Two of the partition's clock pins have 168.75 ps of clock slew at the typical corner against 150 ps (run 012).
* The set-up's capacitance is fitted to the partition's extraction, where it now lies within 2.4% on Metal2 to Metal4, but Metal5 is 6.1% high, and the top's fuller channels extract 23% to 34% more than the set-up gives on Metal2 to Metal4. Each level needs a fit of its own (runs 012 and 014).
* Flat timing across the hierarchy now runs in both modes and at both corners, and fails: -1.975 ns of setup on link 0's inputs and -0.093 ns of hold on P3's spectrum inputs (runs 012 and 014, before the top's repair at global route).
* Partition utilization is 53.97% against 53%.
* Global-route slack still differs from sign-off by more than 150 ps on 59 of the partition's 500 worst endpoints (run 012; 289 in run 010).
* The top is laid out with the partition's run-time LEF (obstructions on Metal1 to Metal4) plus a top-level Metal5 obstruction over each copy, because FastRoute takes a block's Metal5 obstruction as blocking TopMetal1. Sign-off's macros check holds the top to the hand-off LEF and reports the difference.
* The kit's extra DRC rules are left out at both levels (`[decks] extra_rules = false`), as a release run of over 10,000 cells does; on the partition they had not finished after almost two hours (run 010).
* The four-state simulation runs on the final netlists; Icarus 13 cannot elaborate one line of `rtl/fde_chan_eq.sv` (a variable index into a packed two-dimensional port followed by an indexed part-select), so the RTL run fails.
* `frm_valid`, `frm_drop` and `frm_number` are cleared asynchronously by either reset in the report crossing, while the partitions' input registers keep running; a front-end reset can make a partition sample them as they fall. No check covers it yet.
* Mutants that survive the benches: at the top, the abort item's `last` bit in the link and two clock-gate enables; in the partition, two clock-gate enables. None of them changes what the ports show, as far as the specification defines the ports, and the proofs of sign-off did not settle them in their time limit.
* The interface specification bounds a pilot's acceptance to 520 cycles while no other link forwards, and does not say whether a pilot queued behind its own link's earlier pilot counts. The bench's `malformed` case leaves a gap after a padded pilot so that it doesn't.
* The partition is 2.6 times the first estimate of 17,000 cells (run 004), which made it 1,280 x 1,600 um and the die an L of 3,900 x 3,780 um.
