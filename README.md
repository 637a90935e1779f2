# Hornpipe-FDE

Hornpipe-FDE is the space-time coded frequency-domain equalizer of a four-channel SOQPSK-TG telemetry receiver, built for IHP SG13G2 at 120 MHz. Each channel's transform engine link brings pilot and data spectra. A shared channel estimator in the top level turns each pilot spectrum into both antennas' responses, and four identical hardened channel partitions solve the 2x2 MMSE problem for every bin pair of an Alamouti-type coded block pair and return the equalized bins. The design has two levels: `fde_chan`, the channel partition with three SRAMs, placed four times from one master, and `fde_top`, with the estimator, the pilot-table SRAM, the configuration decoder and the front-end report crossing.

![Routed top level, run 028](runs/fde_top_routed.png)

**Hornpipe-FDE is not yet signed off by one clean run.** Run 028 built both levels from a clean checkout of `32abfef` with `make signoff` in 3 hours 39 minutes, on the present floorplan: the partition at 1,280 x 1,644 um with its link pins facing the transform engine, and the top as an L of 3,900 x 3,868 um. Both levels gave SIGNOFF FAIL on a few pins: the partition on one input path and one SRAM data pin, the top on delay cells that its ECO put at the drivers of long nets. Run 029 (`ca9950c`) then added an ECO stage to the partition on run 028's route, and rebuilt the top from placement on its views with an ECO that repairs setup and, behind its delay cells, slew: both levels give **SIGNOFF PASS** (partition 29 checks, top 30), and flat timing passes. Run 029 restarted from run 028's stages, so a clean `make signoff` at the present commit has still to confirm it, and the project's own targets for per-layer RC, global-route correlation and the timing views stay open.

**RTL freeze:** the RTL was frozen at commit `cbdffbc`. Two changes have landed since, each with its reason: `84661b4` writes word j's bank select in `fde_chan_eq.sv` as a two-way select, which Icarus elaborates (the four-state RTL run failed on it), and `03e2498` makes the front-end reset reach the `clk` side of the report crossing through a synchronizer, so that the frame-event registers feeding the partitions change only on `clk` edges (design review, R21). Equivalence, the benches, coverage and mutants pass on both.

## Targets and measured results

Timing is at the slow corner (1.08 V, 125 C) for setup and at the slow, typical and fast (1.32 V, -40 C) corners for hold, with scan flops, clock gates, 5% OCV, 250 ps setup and 50 ps hold uncertainty, extracted parasitics and propagated clocks, as `signoff` reports them. Run 028 is `make signoff` at `32abfef`; run 029 is the partition's ECO stage on run 028's routed partition at `ca9950c`.

| Target | Bound | Measured | Run |
| --- | --- | --- | --- |
| partition setup, both modes | slack at least 0 | -0.074 ns slow (`spec_data[20]`, 1 endpoint), +0.563 typical, +0.921 fast: **missed**. After the ECO stage: +0.082 ns slow, +0.651 typical, +0.961 fast | 028; 029 |
| partition hold, both modes | slack at least 0 | +0.245 ns slow, +0.138 typical, +0.067 fast. After the ECO stage: +0.249, +0.139 and +0.069 ns | 028; 029 |
| partition slew, capacitance, fanout | Liberty's and the SDC's | bank 0's `A_DIN[14]` 0.622 ns against 0.595 ns: **missed**. After the ECO stage: passes | 028; 029 |
| partition DRC, LVS, routing, antennas | none | DRC 0 (the kit's main rules), LVS clean, 0 router violations, no antenna violation | 028 |
| partition IR drop, power on the workload | 2.0% | 0.078% (0.94 mV); 38.66 mW at 120 MHz | 028 |
| partition outline (goal at RTL freeze) | 2,105,000 um2 | 2,104,320 um2 (1,280 x 1,644 um) | 028 |
| partition utilization, macros and cells over the core | 53% | 52.57% (run 019: 54.35% on the old outline) | 028 (`check_targets.py utilization`) |
| top setup, both modes | slack at least 0 | functional +0.460 ns slow, +3.481 typical, +3.938 fast; shift +2.129, +4.715, +6.069 ns. Run 028: -0.024 ns slow (`scan_in[7]` into P3) | 029 |
| top hold, both modes | slack at least 0 | +0.334 ns slow, +0.140 typical, +0.013 fast | 029 |
| top slew and capacitance | Liberty's and the SDC's | pass. Run 028: 11 slew pins (worst `antenna_diode_891/A`, 4.07 ns against 2.51 ns) and 6 capacitance pins, behind the ECO's delay cells | 029 |
| top DRC, LVS, routing, antennas | none | DRC 0, LVS clean, 0 router violations, no antenna violation (also in run 028) | 029 |
| strict antenna deck on the top's GDS | ratio at most 220 | 0 markers (run 026: ratios 1,533 and 370) | 028 (`scripts/antenna_strict.sh`) |
| top IR drop, power on the workload | 1.0% | 0.638% (7.65 mV); 164.4 mW with four partitions | 029 |
| IR drop of both levels together | 3.0% | 0.716% | 028 (`check_targets.py ir`) |
| top outline (goal at RTL freeze) | 15,090,000 um2 | 15,085,200 um2 (3,900 x 3,868 um bounding box) | 028 |
| channels between partitions | at most 30 um | passes | 028 (`check_targets.py channels`) |
| flat timing across the hierarchy, both modes, slow and fast | slack at least 0 | setup +0.283 ns slow in `func`, +0.629 ns in `shift`; hold +0.249 ns slow and +0.013 ns fast in both modes: passes. Run 028: setup -0.606 ns (`scan_in[7]` into P3 through an ECO delay cell) | 029 (`scripts/flat_timing.sh`) |
| timing views against the partition's own timing | within 10 ps | run 028's views: up to -0.311 ns at the slow corner and -0.110 ns at the fast (`rsp_data[46]` hold), from the SDC's driver and load; run 029's views: clock-to-output and latency within 0.3 ps; setup and hold optimistic by a mean of 0.115 to 0.119 ns at the slow corner and 0.049 to 0.050 ns at the fast (worst hold -0.166 and -0.067 ns), the on-chip variation that the views leave out: **missed** | 028; 029 (`scripts/abstract_compare.py`) |
| per-layer RC against extraction | within 5% | partition: C within 1.6%, R within 3.8% (028); top: Metal5 C -17.3%, TopMetal1 C +8.7% and Metal4 C +5.1% (**missed**), Metal2 and Metal3 within 4.2%, R within 3.0% (029; run 028: -11.1%, +8.2%, +2.8%) | 028; 029 (`check_targets.py rc`) |
| global-route slack against sign-off, 500 worst setup endpoints | within 150 ps | partition 264 of 500 over, worst 640 ps, mean -228 ps; top 414 of 500, worst 1,903 ps, mean -371 ps: **missed** (run 028: 272 and 429 over) | 029 (`check_targets.py grt`) |
| no endpoint that met its global-route margin misses sign-off | none | partition none of 5,789; top none of 3,162 (run 028: 1, `u_chan3/scan_in[1]`) | 029 (`check_targets.py margins`) |
| four-state simulation after reset (Icarus) | no control output unknown | RTL and both final netlists pass | 028 (`scripts/check_xstate.sh`) |
| scan chains | every chain shifts a pattern | both levels pass | 028 (`scripts/scan_shift.sh`) |
| throughput, `FIGURE bin_cycles` | at most 6 | 6 | 028 |
| partition latency, `FIGURE eq_latency_cycles` | at most 64 | 34 | 028 |
| estimator latency, first pilot bin to last response word | at most 530 | 523 on every channel; a pilot queued behind its own link's pilot 530 (`FIGURE queued_pilot_cycles` 511) | 028 (`scripts/est_latency.py`) |
| mutants caught | 85% of 30, 70% of 20 in control logic | partition 30 of 30 and 18 of 20; top 28 of 30 and 18 of 20 | 028 |
| RTL coverage by the benches | 90% of lines and of branches | partition 100% and 99.6%; top 100% and 99.7% | 028 |
| cells | about 81,000 in the block (17,000 a partition, 13,000 the top) | placed: 55,327 a partition and 16,755 in the top, 238,063 in the block; at synthesis 43,658 logic cells a partition (89,074 with ABC's buffers) and 12,332 in the top | 028 |
| sign-off | SIGNOFF PASS at both levels | partition **SIGNOFF PASS**, 29 checks; top **SIGNOFF PASS**, 30 checks (029). Run 028, the clean run: SIGNOFF FAIL at both levels | 029; 028 |

The block has three times the estimated cells because the partition's datapath synthesized to 2.6 times its estimate (run 004), and placement adds a quarter again in repair buffers, the clock tree, scan and tie cells.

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
| `make` | both levels from synthesis to GDS, and the hand-off views in `build/handoff`: GDS, netlists with and without supply pins, SPEF at each corner and stand-alone SDC of each mode for each level, the partition's LEF and Liberty at each corner; each view is read back by OpenROAD or KLayout, and a missing, empty or unreadable view fails the target |
| `make signoff` | the above, then `signoff run --record` on both levels and the project's own scripts (`scripts/signoff_all.sh`); every result is listed in `build/signoff/summary.txt`, and each level's figures go to `runs/signoff.csv`. The partition's route runs beside the top's placement, and its sign-off beside the top's later stages. Run 028 took 3 hours 39 minutes |
| `make ci` | the checks of every landing: `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only design,bench,coverage,mutants` on the partition, the estimator-latency script and its failing input, the model's self-check, the report-crossing run with slipping synchronizers, the partition through global placement with the flow's checks, `signoff run --early` on both levels, and the floorplan check with its failing input |
| `make chan-cts`, `chan-grt`, `chan-route`, `chan-eco`, `chan-final`, `chan-views` | the partition by stage, and its routed views; `chan-eco` is the top's ECO stage on the partition |
| `make abstract-compare` | the partition's timing views against its own timing at each corner, pin by pin (`scripts/abstract_compare.py`) |
| `make top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top by stage: placement on the partition's tree views, the clock tree and later stages on its routed views. The repair at global route reads the level's SDC again and the partition's views of each corner. `top-eco` (`flow/common/eco.tcl`) repairs the last slew, capacitance, setup and hold misses on the routed database, on the extraction scaled for each corner as sign-off scales it, with every unchanged cell locked, and routes again from the global route; `top-final` moves the top's copies of the partition's Metal5 obstruction into its master |
| `make chan-picture`, `top-picture` | the routed pictures in `runs/` |
| `bash scripts/run_bench.sh` | the top's testbench runs in Verilator; `--design designs/fde_chan.json` runs the partition's |

`build/` holds every result and is never committed. A stage is redone when the content of its inputs changes. The partition runs on 8 threads and the top on 6, pinned so that a run repeats.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes (`integration.rst`), the flow set-up with its correlation record (`setup.rst`) and the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated cases and their generator, and the harnesses of the own scripts |
| `model/` | bit-exact Python model |
| `constraints/` | SDC by level and mode |
| `flow/` | set-up generator, shared and per-level flow settings and Tcl hooks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | CI, bench runner and the project's own checks |
| `runs/` | run records, the runs table and layout pictures |

## Open items

Each item names the run that shows it. The project's own rows stand in `signoff/pending`.

* Run 029 gives SIGNOFF PASS at both levels, but it restarted from run 028's stages. A clean `make signoff` at the present commit has to confirm it before the release.
* The timing views carry no on-chip variation on their setup and hold arcs, which the partition's own sign-off applies, so the top's sign-off on the views is optimistic by about 5% of the data and clock delays inside the partition: at the fast corner a mean of 0.049 ns and at most 0.067 ns on hold (run 029, `scripts/abstract_compare.py`). Flat timing (`scripts/flat_timing.sh`) times the real paths and stands in for the views where they disagree.
* Per-layer RC at the top: Metal5 -17.3%, TopMetal1 +8.7% and Metal4 +5.1% (run 029; run 028: -11.1%, +8.2% and +2.8%). The fit came from run 026, whose Metal5 ran over the partitions in long jogs; on the present floorplan the top has half the Metal5 and its TopMetal1 wires are the crossings to P3. Two attempts so far (the fit of run 014, and the refit by length from runs 019 and 026); the next refits from run 028's extraction.
* Global-route slack against sign-off: partition 272 of 500 over 150 ps, mean -220 ps; top 429 of 500, worst 3,818 ps (run 028). Two attempts so far (refit by length with the level's SDC at global route, and the partition views of each corner). At the partition the estimate is now pessimistic on the equalizer's products; at the top the worst endpoints are those the ECO changed after global route.
* The kit's extra DRC rules are left out at both levels (`[decks] extra_rules = false`), as a release run of over 10,000 cells does; on the partition they had not finished after almost two hours (run 010).
* Mutants that survive the benches: in the partition, two clock-gate enables (no port shows a gate that opens more often than needed); at the top, the same kind twice, the test-mode reset bypass of a partition's reset synchronizer (scan mode only), and the abort item's `last` bit, which the partition's own bench catches at its forward port.
* The global route of the top is no guide to its sign-off while the ECO adds delay cells after it. Hold at the top's partition inputs, especially the scan inputs into P3 (input delay 0 against the partition's clock latency), needs about 1 ns of delay at the fast corner, and there is no site over P2 to spread it along the net.
* Sign-off does not judge reset-domain crossings. `fe_rst_n` into the `clk` domain now reaches only reset synchronizers (design review, R21), and the partitions' `rst_n` pins are covered by each partition's own synchronizer, not by a check.
