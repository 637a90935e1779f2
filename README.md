# Hornpipe-FDE

Hornpipe-FDE is the space-time coded frequency-domain equalizer of a four-channel SOQPSK-TG telemetry receiver, built for IHP SG13G2 at 120 MHz. Each channel's transform engine link brings pilot and data spectra. A shared channel estimator in the top level turns each pilot spectrum into both antennas' responses, and four identical hardened channel partitions solve the 2x2 MMSE problem for every bin pair of an Alamouti-type coded block pair and return the equalized bins. The design has two levels: `fde_chan`, the channel partition with three SRAMs, placed four times from one master, and `fde_top`, with the estimator, the pilot-table SRAM, the configuration decoder and the front-end report crossing.

![Routed top level, run 047](runs/fde_top_routed.png)

**Release 1.0** is commit `0d858e0` (run 030, `make signoff` from a clean checkout in 4 hours 56 minutes, SIGNOFF PASS at both levels, also with `signoff run --release`; see the release notes in `doc/`). Run 032 built `026f7a5`, whose partition views carry on-chip variation and whose top RC is refitted, with `make signoff` from a clean checkout in 4 hours 26 minutes: both levels give **SIGNOFF PASS**, and every project target script passes except global-route slack against sign-off at both levels, which has had three attempts and stays open. `signoff run --release` on the same build passes at both levels too. **Hornpipe-FDE is therefore not signed off**: its own global-route target still misses.

**Release 1.1** (symmetric saturation of the equalized bins, `sat16s`) is a functional ECO on release 1.0's routed partition (run 034). Its RTL, model, cases and benches are patches in `eco/`, which `make` applies to a copy in `build/eco/src`, so that `make` still rebuilds release 1.0 unchanged. The ECO adds 21 cells and removes 15 on the routed partition, moves none, and routes 59 nets again in a scratch session with every other wire held; the partition's LEF is byte-equal to release 1.0's. Run 035 ran the one target, `make signoff`, on a clean clone of `07f618a` in 1 hour 19 minutes, on a build folder restored from run 034's session (release 1.0's and the ECO's stages reused by content; from an empty folder it has not been run for release 1.1). Both ECO configurations, `signoff/fde_chan_eco.toml` and `signoff/fde_top_eco.toml`, give **SIGNOFF PASS**, also with `--release`; run 036 signed both releases off again on `938d2f1`, whose benches add a run in test mode at each level. The top's `frozen` check reads release 1.0's final DEF as its start, since signoff refuses a start database byte-equal to the final one. `make signoff` still exits non-zero, on release 1.0's global-route slack target.

**Release 2.0** (power recovery, a new base layout of both levels) is in progress and **not signed off**. Release 1.1's saturation change is folded into the sources (`1f4ad22`); releases 1.0 and 1.1 are rebuilt from their own commits (`doc/release.rst`). The power changes, each chosen from release 1.1's power breakdown (run 037): the slot counter's copies wait at the entry slot while no B bin is in flight; clock gates on the link buffer, the spare forward item, the output queue and the top's forward buffer (design review R31 to R35); spare cells at both levels (`doc/spares.rst`); and the top's scan wires led through the channels. Three faults found on run 038's commit are mended as well:

* The spectrum link takes no item that would wait behind forwarding work. `spec_ready` stays low while an item is left in the link, while a short pilot is padded and for a cycle after a pilot's last item (interface, Link items). A B bin behind a one-bin pilot used to leave 538 cycles after its acceptance. The extra bench `tests/latency` holds it to 2C + 22 cycles at C = 6 in sign-off, and `make link-wait` (in CI) at C = 6 and 4.
* Clock trees take only the set-up's clock buffers (`flow/common/clock.mk`). Root and branch delays are strings of `sg13g2_buf_2` where delay cells stood, and a stage check after each tree fails on any other buffer or inverter on a clock net.
* Flat timing extracts each partition copy with the top's wires over it, and the top with the copies' upper wires under its own (`scripts/flat_parasitics.py`). Sign-off times each copy at the top by its Liberty view, which is extracted without the top's wiring, so only flat timing includes it. On run 039's databases the top's wiring over P2 cost 4 ps on P2's worst internal path, and 20 ps on the top's worst shift path.

Two more faults are mended in the same layout. A B bin behind a one-bin pilot no longer waits for the padding (above), and an item that cuts a configuration packet now leaves the link in the cycle that the abort's acknowledge arrives (`fa78bae`). A pilot that cuts its own link's packet then writes its last response word 530 cycles after its first bin, against 531 before. The top ECO's slew rounds (`flow/common/eco_slew.tcl`) resize only the drivers of pins over a slew or capacitance limit, register clock pins included, after the timing rounds.

Run 047 (`make signoff` on `bbba18e`, pulled to `c20d3ff` before the top's tree stage, with the partition's stages up to the route reused by content from run 046; see the record `runs/046-release-2.0-fourth-layout.rst`) is the latest layout. **Both levels give SIGNOFF PASS** (partition 28 checks, top 29). The partition has setup +0.030 ns, hold +0.046 ns and 26.90 mW. The top has setup +0.742 ns, hold +0.064 ns and 115.5 mW. Mutants are 30 of 30 and 20 of 20 at the partition, and 29 of 30 and 20 of 20 at the top. Release 2.0 is still **not signed off as a project**: its own global-route slack target and the view comparison miss (open items below), and `make signoff` exits non-zero on them. The table gives release 1.1's figures and those of runs 043 and 047:

| Target | Bound | Release 1.1 (run 036) | Release 2.0, second layout (run 043) | Release 2.0, fourth layout (run 047, `bbba18e` to `c20d3ff`) |
| --- | --- | --- | --- | --- |
| workload power | partition 32.8 mW, top 139.9 mW | 38.68 mW, 164.62 mW | 27.32 mW, 116.87 mW | 26.90 mW, 115.5 mW |
| sign-off | SIGNOFF PASS at both levels | PASS at both | FAIL at the partition (setup); the top OPEN, 28 checks passed and only `levels` open | **PASS at both levels** (partition 28 checks, top 29) |
| partition setup, slow corner, func / shift | at least 0 | +0.081 / +0.081 ns | **-0.036** (a slot copy into `u_eq.adjugate_product[0][112]`) / **-0.014** ns (`eq_ready` into the output port's gate) | +0.030 / +0.030 ns (`spec_data[18]` into the link register) |
| partition hold, slow / fast | at least 0 | +0.249 / +0.069 ns | +0.236 / +0.048 ns | +0.203 / +0.046 ns |
| top setup / hold (slow, fast) | at least 0 | +0.279 / +0.041 ns | +0.653 / +0.052 ns | +0.742 / +0.064 ns |
| flat timing, each copy with the top's wiring | at least 0 at every corner, both modes | the same as release 1.0 (one partition SPEF) | **-0.043** ns in `func` at the slow corner (P2 -0.043, P3 -0.038, P0 and P1 -0.037, the partition's adjugate path), everything else met (hold +0.048 ns fast) | met at every corner in both modes: `func` setup +0.260 ns slow, hold +0.065 ns fast; `shift` hold +0.064 ns fast |
| delay cells on clock nets | none (set-up's clock list) | one at the top's root since run 011 | none at either level | none at either level |
| spare cells | about 1% of cells | none | partition 506 and 138 tie cells, top 139 and 39 | partition 517 and 141 tie cells, top 139 and 39 |
| global-route slack, 500 worst | within 150 ps | 264 and 411 over (run 032) | partition 264 over (worst 692 ps, mean -213 ps), top 453 over (worst 1,102 ps, mean -390 ps), both pessimistic: **missed**; stage margins hold | partition 251 over (worst 590 ps, mean -143 ps), top 432 over (worst 972 ps, mean -350 ps), both pessimistic: **missed**; stage margins hold |
| mutants | 85% of 30, 70% of 20 | partition 30/30, 18/20; top 29/30, 19/20 | partition 29/30, 19/20; top 29/30, 18/20 in run 043, and 29/30, 19/20 in a mutant run on `7cd8399` whose link-wait bench catches survivor 92 | partition 30/30, 20/20; top 29/30, 20/20 (survivor 28, the abort item's `last` bit, which the top never reads) |
| estimator latency of a pilot that cuts its own link's packet | at most 530 cycles | not measured | 531 at C = 6 and 4 (a scratch bench on run 044's RTL) | 530 at C = 6 and 4 on every link (`scripts/link_wait.sh`, case `pilot_estimate`, on `a2dafc9`) |
| coverage, scan shift, DRC, LVS, strict antennas | as below | pass | pass, except the strict antenna deck: 2 gates inside P2 at ratio 255 against 220 | pass (coverage 100% at both levels; strict deck: 2 gates at ratio 209, which may stand) |

The clock-gate checks (`tests/gates`), the report-crossing reset bench (`tests/reports`) and the link-wait bench (`tests/latency`) run as extra benches: they count for coverage and mutants in ordinary runs, not at a release. Sign-off's mutant runs flatten the design, so only the gate checks judged from ports and macro pins count there; the checks bound into the equalizer, link, queue and forward buffer run in ordinary runs only.

The RTL was frozen at `cbdffbc`. Two changes have landed since, each with its reason: `84661b4` (a bank select that Icarus elaborates) and `03e2498` (the front-end reset reaches the partitions' inputs only through a `clk` synchronizer, design review R21).

## Targets and measured results

Release 1.0's figures are run 032's (`026f7a5`, `make signoff` from a clean checkout) unless marked; the partition's database there is the same file as release 1.0's (run 030). Release 1.1's are run 036's (`938d2f1`, `make signoff` on a restored build folder; the databases are run 034's, byte for byte, and runs 035 and 036 measured the same figures), on the ECO'd partition and release 1.0's top. Timing is `signoff`'s: setup at the slow corner (1.08 V, 125 C), hold at slow, typical and fast (1.32 V, -40 C), with scan flops, clock gates, 5% OCV, 250 ps setup and 50 ps hold uncertainty, extracted parasitics and propagated clocks.

| Target | Bound | Release 1.0 (run 032) | Release 1.1 (run 036) |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS at both levels | partition PASS, 29 checks; top PASS, 30 checks; `--release` PASS at both (partition 30 checks, top 31) | partition PASS, 29 checks, and `--release` PASS, 31; top PASS, 30 checks, and `--release` PASS, 32 (`--record` in a clone with no lock beside it, so `lock` not applicable there; `--release` compared it) |
| partition setup, both modes | slack at least 0 | +0.082 ns slow, +0.651 typical, +0.961 fast | +0.081 ns slow, +0.651 typical, +0.961 fast |
| partition hold, both modes | slack at least 0 | +0.249 ns slow, +0.139 typical, +0.069 fast | +0.249 ns slow, +0.139 typical, +0.069 fast |
| top setup, both modes | slack at least 0 | functional +0.279 ns slow, +2.803 typical, +3.680 fast; shift +1.894, +4.473, +5.862 | the same, to the figures shown |
| top hold, both modes | slack at least 0 | +0.346 ns slow, +0.186 typical, +0.039 fast | +0.346 ns slow, +0.186 typical, +0.039 fast |
| ECO: cells added, moved; nets rerouted | partition at most 200 added and none moved; top none of the three | | partition 21 added (19 of the cones, 2 fanout buffers), 15 removed, 0 resized, 0 moved, 72 nets rerouted; top 0 added, 0 moved, 0 rerouted (`frozen` against release 1.0's final DEF) |
| partition LEF (pins, obstructions) and Metal5 listing | release 1.0's | | byte-equal |
| slew, capacitance, fanout | Liberty's and the SDC's | no pin over at either level | no pin over at either level |
| DRC, LVS, routing, antennas (kit deck) | none | DRC 0 (main rules), LVS clean, 0 router violations, no antenna violation, both levels | the same at both levels |
| strict antenna deck on the top's GDS | ratio at most 220 | 8 markers on 2 gates, ratio 200.3, which may stand (`scripts/antenna_strict.sh`; run 030: 0) | 8 markers on 2 gates, ratio 200.3, which may stand |
| IR drop, power on the workload | partition 2.0%, top 1.0%, both 3.0% | 0.078% (0.94 mV), 0.644% (7.73 mV), together 0.722%; 38.7 mW a partition, 164.6 mW in all | 0.078% (0.93 mV), 0.645% (7.74 mV), together 0.722%; 38.7 mW a partition, 164.6 mW in all |
| partition outline, goal at RTL freeze | 2,105,000 um2 | 2,104,320 um2 (1,280 x 1,644 um) | unchanged |
| top outline, goal at RTL freeze | 15,090,000 um2 | 15,085,200 um2 (3,900 x 3,868 um bounding box of the L) | unchanged |
| partition utilization | 53% | 52.58% | 52.59% |
| channels between partitions | at most 30 um | pass | pass |
| flat timing across the hierarchy | slack at least 0 | setup +0.279 ns slow in `func`, +0.696 ns in `shift`; hold +0.249 ns slow and +0.041 ns fast in both modes | the same |
| no endpoint that met its global-route margin misses sign-off | none | partition none of 5,789; top none of 3,161 | partition none of 5,789; top none of 3,161 (release 1.0's global route against release 1.1's sign-off) |
| per-layer RC against extraction | within 5% | partition: C within 1.8%, R within 3.8%; top: C within 2.1% (Metal5 +1.67%, TopMetal1 -2.08%), R within 2.9%, on the fit pooled from runs 028 and 029 (run 030 on the older fit: Metal5 C -17.3%, missed) | partition: C within 1.9%, R within 3.8%; top: the same as release 1.0 (its database) |
| global-route slack against sign-off, 500 worst setup endpoints | within 150 ps | partition 264 of 500 over, worst 640 ps, mean -228 ps; top 411 of 500, worst 2,813 ps, mean -236 ps: **missed** | not run: an ECO has no new global route to judge; both levels' last global route is release 1.0's, so release 1.0's miss stands |
| timing views against the partition's own timing | within 10 ps | every arc within 0.3 ps at each corner, with the derates in the setup and hold values (run 030 without them: a mean of 0.12 ns optimistic at the slow corner, missed) | every arc and the register latency within 0.01 ns at each corner |
| four-state simulation after reset (Icarus) | no control output unknown | RTL and both netlists pass | RTL and both netlists pass |
| scan chains | every chain shifts a pattern | both levels pass | both levels pass |
| throughput, partition latency | at most 6 cycles a bin, 64 cycles | 6, 34 | 6, 34 |
| estimator latency, first pilot bin to last response word | at most 530 cycles | 523 on every channel; 530 for a pilot queued behind its own link's pilot | 523 on every channel |
| mutants caught | 85% of 30, 70% of 20 in control logic | partition 30 of 30 and 18 of 20; top 29 of 30 and 19 of 20 (run 036, on the benches with test-mode runs; run 032: top 28 and 18) | partition 30 of 30 and 18 of 20; top 29 of 30 and 19 of 20 (the draw follows the patched RTL) |
| RTL line and branch coverage | 90% | partition 100% and 100%; top 100% and 100% (run 036; run 032: 99.6% and 99.7% of branches, the test-mode bypass missed) | partition 100% and 100%; top 100% and 100% |
| cells | about 81,000 (17,000 a partition, 13,000 the top) | placed: 55,341 a partition and 16,809 in the top, 238,173 in the block | placed: 55,347 a partition and 16,809 in the top, 238,197 in the block |

The block has three times the estimated cells because the partition's datapath synthesized to 2.6 times its estimate (run 004), and placement adds a quarter again in repair buffers, the clock tree, scan and tie cells.

## Open items

* Release 1.1 has been built by one `make signoff` only on a build folder restored from run 034's session (run 035, 1 hour 19 minutes, and run 036, 1 hour 24 minutes with nothing redone; in run 035 the make redid three stages whose keys had held the checkout's absolute path, and their databases came out byte-equal). From an empty folder the target would take about five hours ten minutes by the stages' times of runs 032 and 034, and has not been run for release 1.1.
* `make signoff` exits non-zero while release 1.0's global-route slack target misses (below); release 1.1's own scripts list that target as not run.
* Release 1.1's top: signoff refuses its `frozen` check on a start database byte-equal to the final one ('frozen.start is the final layout itself', runs 034 and 035, signoff 1.6d), which is what the ECO leaves at the top. The start is therefore release 1.0's final DEF, which the flow writes from the database in the same session with routing obstructions left out; obstructions are none of the kept items.
* The partition ECO's route needs rounds: the router picks pin access without regard to held wires, so held nets that a violation names are routed again as neighbours (5 in run 034), and a new cell whose pin lies under a held wire is moved first (4). A clock net is never routed again; were one to block a pin that no nearby place frees, the ECO would stop.
* The mutant draw of release 1.1 has no mutant on the changed saturators, nor had two more draws of the partition (seeds 2 and 3, run 035); five hand mutants were caught by `chan_saturation` (run 033), which is not a sign-off figure.
* Those two draws passed the bars. Of the five survivors that run 035 listed, the test-mode reset bypass now fails a test-mode run of each bench, and on a machine with nothing else running a clock-gate enable was proved equivalent and the store's read during a write set aside (run 036): signoff gives each proof about a minute, so its verdicts depend on the load. Two stay: a clock-gate enable (`busy`), with no test, and bit 9 of the second Newton step's product, which changes no output (the register is read only as (p + 2^15) >> 16 and (p + 2^17) >> 18, where bits 0 to 14 never count; run 036 record) but which signoff cannot prove and counts.

Release 2.0's open items:

* Global-route slack misses at both levels in run 047 (partition 251 of 500 endpoints over 150 ps, top 432), as in every run since release 1.0 (below). `make signoff` therefore exits non-zero.
* The views' `rst_n` setup value lies 0.142 ns below the partition's own check at the slow corner (`abstract_compare`, run 047), at the link entry's clock gate, on a path with more than 3 ns of slack. It has not been traced.
* Run 047 is not a single `make signoff` from an empty folder: the partition's stages up to its route came from run 046's folder by content, and the clone was pulled from `bbba18e` to `c20d3ff` (the top ECO's edge-diode step) before the top's tree stage. On run 047's databases the partition's `--release` run gives SIGNOFF PASS (30 checks, lock compared); the top's stops with an error in `lvs` ("nothing shows that this macro is clean" for `fde_chan`, whose release report stood under `build/signoff`), cause not found (see the record).
* Sign-off times each partition copy at the top by the partition's Liberty views, which are extracted from the partition alone. The top's wiring over the copies counts only in the project's flat timing (`scripts/flat_timing.sh`), which extracts each copy with it and passes in run 047.
* The partition meets setup by 0.030 ns and hold by 0.046 ns at sign-off, and its first ECO round missed setup by 0.006 ns; the margins are thin.

The project's own rows stand in `tb/pending`, each with its attempts.

* Global-route slack: partition 264 of 500 endpoints over 150 ps (mean -228 ps, worst 640 ps), top 411 (mean -236 ps, worst 2,813 ps on `u_chan3/scan_in[0]`) in run 032. Global route takes each net through GCell centres, so short nets look longer than routed, most on the multipliers' paths. Four attempts, the third and fourth (runs 031 and 038) a partition global route timed at 0.82 of the wire RC, which cost the partition its setup each time and is taken out again (`e5fe6c3`). Run 043's figures are in its record.
* The partition's views now carry on-chip variation, but they take every input at a sharp edge, so for hold they are pessimistic where the top's edge is slow. The top's ECO in run 032 added 61 hold buffers against run 030's 34, its worst miss a partition input (`u_chan3/cfg_noise[0]`). The comparison script shares its timing method with the views' correction; the independent check is the top's sign-off against flat timing, which agree on both worst paths.
* The top's global-route stage printed -0.75 ns setup at its end in run 032 (+0.10 in run 030); most likely the scan input into P3 after hold repair, not confirmed (see the run 032 record).
* The kit's extra DRC rules are left out at both levels (`[decks] extra_rules = false`), as a release run of over 10,000 cells does; on the partition they had not finished after almost two hours (run 010).
* Surviving mutants of the sign-off draws (run 036): two clock-gate enables in the partition (no port shows a gate that opens more often than needed); at the top, the reset term of a clock gate's enable and the abort item's `last` bit, which the partition's own bench catches at its forward port. The test-mode reset bypass, a survivor at the top until run 032, fails a test-mode run since run 036.
* Sign-off does not judge reset-domain crossings. The partitions' `rst_n` pins are covered by each partition's own synchronizer, not by a check.

## Building

| Command | What it does |
| --- | --- |
| `make` | both levels from synthesis to GDS, and the hand-off views in `build/handoff` (GDS, netlists with and without supply pins, SPEF at each corner and stand-alone SDC of each mode for each level, the partition's LEF and Liberty at each corner), each read back by OpenROAD or KLayout |
| `make signoff` | the above, then `signoff run --record` on both levels and the project's own scripts (`scripts/signoff_all.sh`), listed in `build/signoff/summary.txt`; fails if the list has a failure; run 032 took 4 hours 26 minutes, run 030 (release 1.0) 4 hours 56 |
| `make link-wait` | the link-wait bench at C = 6 and 4 (`scripts/link_wait.sh`) |
| `make ci` | the checks of every landing: `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only design,bench,coverage,mutants` on the partition, the estimator-latency script and its failing input, the model's self-check, the report-crossing run with slipping synchronizers, the link-wait bench at C = 6 and 4, the partition through global placement with the flow's checks, `signoff run --early` on both levels, and the floorplan check with its failing input |
| `make chan-cts`, `chan-grt`, `chan-route`, `chan-eco`, `chan-final`, `chan-views` | the partition by stage, and its routed views |
| `make top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top by stage; `top-eco` (`flow/common/eco.tcl`) repairs the last slew, capacitance, setup and hold misses on the routed database |
| `make eco`, `eco-handoff`, `eco-picture` | an ECO from the patches in `eco/` on the routed partition (`flow/eco/`: edits, pin access, scratch route, finish) and the top's GDS merged again; its hand-off views in `build/eco/handoff`; the picture of its window (`ECO_PICTURE_AREA`); each stops when `eco/` holds no patch |
| `make abstract-compare` | the partition's views against its own timing at each corner |
| `make chan-picture`, `top-picture` | the routed pictures in `runs/` |
| `bash scripts/run_bench.sh` | the top's testbench in Verilator; `--design designs/fde_chan.json` runs the partition's |

`build/` holds every result and is never committed. A stage is redone when the content of its inputs changes. The partition runs on 8 threads and the top on 6, pinned so that a run repeats.

## Tools

| Tool | Used for |
| --- | --- |
| `signoff` | the project's sign-off: `signoff run signoff/fde_chan.toml` and `signoff/fde_top.toml`; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, clock trees, routing, extraction and the flow's checks |
| KLayout | GDS merge and the strict antenna deck |
| IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAM macros, technology and extraction rules |
| Verilator 5 | testbench, estimator-latency script, scan shift simulation |
| Icarus Verilog | the four-state simulation after reset |
| Python 3.11 | bit-exact model, case generator, target scripts |

`.ci/run` installs the Debian packages that the scripts use and calls `make ci`.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, the flow set-up with its correlation record, the design review table and the release notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, the pending list, generated cases and their generator, and the harnesses of the own scripts |
| `model/` | bit-exact Python model |
| `constraints/` | SDC by level and mode |
| `flow/` | set-up generator, shared and per-level flow settings and Tcl hooks |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | CI, bench runner and the project's own checks |
| `runs/` | run records, the runs table, `signoff.csv` and layout pictures |
