# Hornpipe-FDE

Hornpipe-FDE is the space-time coded frequency-domain equalizer of a four-channel SOQPSK-TG telemetry receiver, built for IHP SG13G2 at 120 MHz. Each channel's transform engine link brings pilot and data spectra. A shared channel estimator in the top level turns each pilot spectrum into both antennas' responses, and four identical hardened channel partitions solve the 2x2 MMSE problem for every bin pair of an Alamouti-type coded block pair and return the equalized bins. The design has two levels: `fde_chan`, the channel partition with three SRAMs, placed four times from one master, and `fde_top`, with the estimator, the pilot-table SRAM, the configuration decoder and the front-end report crossing.

![Placed top level](runs/fde_top_placed.png)

The block is **not signed off**. Both levels are synthesized and placed on the designed floorplan; clock trees, routing, GDS and the full `signoff` run are the next stage of work, and the RTL is not frozen yet.

## Targets and measured results

Figures come from the run records in `runs/`, each with its commit. "Placed" figures are at the slow corner (1.08 V, 125 C) with scan flops, clock gates, 5% OCV and 250 ps of setup uncertainty, with ideal clocks and estimated parasitics.

| Target | Bound | Measured | Run, commit |
| --- | --- | --- | --- |
| clock, partition placed at the slow corner | WNS no worse than -0.42 ns (5% of 8.333 ns) | WNS -0.06 ns, TNS -0.27 ns | run 005, `60a7875` |
| clock, top placed at the slow corner | WNS no worse than -0.42 ns | WNS 0.00 ns (met), TNS 0.00 ns | run 006, `77cedeb` |
| throughput, `FIGURE bin_cycles` | at most 6 | 6.00 | `signoff run --only lock,design,bench,mutants`, `c30e1b2` |
| partition latency, `FIGURE eq_latency_cycles` | at most 64 | 34 | the same run, `c30e1b2` |
| estimator latency, first pilot bin to last response word | at most 530 on every channel | 523 on channels 0 to 3 | `scripts/est_latency.py` in `make ci`, `ba8e8e4` |
| partition utilization, macros and cells over the core | 53% | 51.4% at 1,280 x 1,600 um | run 005, `60a7875` |
| channels between partitions | at most 30 um | 29.60, 29.92 and 30.00 um | run 006 (`scripts/check_floorplan.py`), `77cedeb` |
| partition size at synthesis, `CYCLES_PER_BIN` = 6 | 34,000 cells locked, 1.5 times that at synthesis; 17,000 estimated | 44,289 logic cells (90,324 with ABC's buffers) | run 004, `60a7875` |
| top size at synthesis | 26,000 cells locked; 13,000 estimated | 12,989 cells besides the partitions and the SRAM | run 006, `77cedeb` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 18 of 20 | `signoff run --only lock,design,bench,mutants`, `c30e1b2` |
| RTL coverage by the benches | 90% of lines and of branches | 100% of lines, 99.7% of branches (the `test_mode` arm of the reset synchronizer is not reached) | `signoff run --only coverage`, `c30e1b2` |
| static IR drop | 2.0% in a partition, 1.0% at the top | not measured yet | |
| per-layer RC against extraction | within 5% | not measured yet | |
| global-route slack against sign-off, 500 worst endpoints | within 150 ps | not measured yet | |
| sign-off | SIGNOFF PASS at both levels | not run in full; `--early` passes lock, sdc, constrained and exceptions at both levels (SIGNOFF PARTIAL) | `make ci`, `ba8e8e4` |

## Tools

The project needs these tools as installed on the build machine:

| Tool | Used for |
| --- | --- |
| `signoff` | the project's sign-off: `signoff run signoff/fde_chan.toml` and `signoff/fde_top.toml`; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement and the flow's checks |
| IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAM macros, technology and extraction rules |
| Verilator 5 | testbench, estimator-latency script |
| Python 3.11 | bit-exact model, case generator, checks |

`.ci/run` installs the Debian packages that the scripts use and calls `make ci`.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the checks of every landing: `signoff run --only lock,design,bench,coverage,mutants` on the top, the estimator-latency script and its failing input, the partition through global placement with the flow's checks, `signoff run --early` on both levels, and the floorplan check with its failing input |
| `make setup` | the kit set-up in `build/setup`: don't-use list, layer limits, per-layer RC and stage margins, generated from the installed kit |
| `make chan-dplace`, `make chan-abstract` | the partition through detailed placement, and its placed LEF and Liberty views |
| `make top-dplace` | the top through detailed placement, with the partition's placed views |
| `make chan-trials` | synthesis of the partition at `CYCLES_PER_BIN` = 4, 5 and 6 |
| `bash scripts/run_bench.sh` | the testbench runs in Verilator |
| `python3 scripts/est_latency.py` | the estimator latency on every channel |

`build/` holds every result and is never committed. A stage is redone when the content of its inputs changes.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface and the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated cases and their generator, the estimator-latency harness |
| `model/` | bit-exact Python model |
| `constraints/` | SDC by level and mode |
| `flow/` | set-up generator, shared and per-level flow settings and Tcl hooks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | CI, bench runner and the project's own checks |
| `runs/` | run records, the runs table and layout pictures |

## Open items

* Clock trees, scan stitching, routing, GDS, the partition's routed views and the full `signoff` run at both levels have not been done. Hold, IR drop, DRC, LVS, antennas and power are therefore not measured.
* The partition is 2.6 times the first estimate of 17,000 cells (run 004), which made it 1,280 x 1,600 um in place of 1,280 x 1,080 um and the die an L of 3,900 x 3,780 um (specification, Area; review findings R12 to R14).
* The top's trial global route overflows over the partitions on Metal2 and Metal4 (13,040 gcells), because FastRoute takes a BLOCK macro's Metal5 obstruction as blocking TopMetal1 as well, so it sees no TopMetal1 over the partitions (run 006). Moving that obstruction to the top level restores the capacity in a scratch run, but the plan asks for a partition LEF that obstructs Metal1 to Metal5, so the fix is decided with routing.
* Hold at the SRAM inputs misses by 0.26 to 0.39 ns with ideal clocks (R11). The clock branch that feeds each macro 0.7 ns ahead of its registers belongs to the clock-tree stage.
* Three mutants survive. One removes the `last` bit of the abort item that closes a cut configuration packet, which the top's arbiter and decoder ignore, so only a bench at the partition's forward port could see it. The other two leave clock gates open (the reset term of the gate wrapper inverted, and the equalizer's busy enable stuck at 1), which costs power and changes no output; the tool's proof did not settle them.
* Runs from random start states pass locally in Verilator (seeds 3, 7 and 11 on five runs), but gate-level simulation has not been run, since no final netlist exists yet.
* The RTL is not frozen. Coverage runs in CI from this landing on.
* `make ci` took 18 minutes on a clean clone (`ba8e8e4`).
