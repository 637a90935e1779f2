Runs
====

Every run that decided something, with its record. Slack is at the slow corner with scan flops, clock gates, 5% OCV and 250 ps of setup uncertainty. Up to placement the clocks are ideal and the parasitics estimated. From the clock tree on the clocks are propagated, and the figures are the flow's own (estimated parasitics at the tree, global-route parasitics at global route) until sign-off extracts. Hold is the worst at either corner, judged from the clock tree on. Overflow is the global route's overflowing gcells. DRC is the detailed router's count.

.. list-table::
   :header-rows: 1
   :widths: 6 9 8 16 9 9 8 10 6 19

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - 001
     - ``b580850``
     - fde_chan
     - global placement
     - -0.82
     - -183.1
     - not run
     - not run
     - not run
     - 96% of rows after repair, 1,280 x 1,080 um
   * - 002
     - ``3261f08``
     - fde_chan
     - detailed placement
     - -0.96
     - -188.67
     - not run
     - not run
     - not run
     - 664,555 um2 of cells, 77%, 1,280 x 1,080 um
   * - 003
     - ``b90808f``
     - fde_chan
     - detailed placement, views
     - -0.46
     - -6.64
     - not run
     - not run
     - not run
     - 655,590 um2 of cells, 51%, 1,280 x 1,600 um
   * - 004
     - ``60a7875``
     - fde_chan
     - synthesis at C = 4, 5, 6
     -
     -
     -
     -
     -
     - 52,645, 45,285 and 44,289 logic cells
   * - 005
     - ``60a7875``
     - fde_chan
     - detailed placement, views
     - -0.06
     - -0.27
     - not run
     - not run
     - not run
     - 655,819 um2 of cells, 51%, 1,280 x 1,600 um
   * - 006
     - ``77cedeb``
     - fde_top
     - detailed placement
     - 0.00 (met)
     - 0.00
     - not run
     - 13,040 gcells, over the partitions
     - not run
     - 197,432 um2 of cells, 58% with the partitions, L of 3,900 x 3,780 um

   * - 007
     - ``2d89c91`` and flow trials
     - fde_chan
     - clock tree (development)
     - -0.22
     - -17.8
     - 0.00
     - not run
     - not run
     - 53% with the tree's and repair's cells
   * - 008
     - ``2d89c91`` and flow trials
     - fde_chan
     - detailed route (development)
     - -0.29 at global route
     - -18.3
     - 0.05 at global route
     - 0
     - 0 after 5 passes
     - 54% (1,085,730 um2 with macros)
   * - 009
     - ``2d89c91`` and flow trials
     - fde_top
     - global route (development)
     - 0.76 at the tree
     - 0.00
     - 0.07
     - 2,972, then 245, 49 and 0
     - not run
     - 9.3 mm2 die, 16,400 cells
   * - 010
     - ``c7486e5`` (RTL ``cbdffbc``)
     - fde_chan
     - GDS and full sign-off
     - met (setup passes at every corner)
     - 0.00
     - -0.006 at the fast corner, 5 endpoints
     - 0
     - 0 after 6 passes (router)
     - 1,091,877 um2 with macros, 54.19%
   * - 011
     - ``4de470a`` (RTL ``cbdffbc``)
     - fde_top
     - GDS, partial sign-off
     - -0.816 (sign-off, slow)
     - 40 endpoints miss
     - -0.253 at the fast corner, 120 endpoints
     - 841
     - 477 (router, after 8 passes)
     - 8,495,229 um2 with the partitions, 58%
   * - 012
     - ``080a321`` (RTL ``cbdffbc``)
     - fde_chan
     - GDS and full sign-off; ECO tried and dropped
     - -0.074 (sign-off, slow)
     - -0.074, 1 endpoint
     - +0.062 at the fast corner
     - 0
     - 0 after 7 passes (router)
     - 53.97% of the core
   * - 013
     - ``080a321``
     - fde_top
     - placement probes of the floorplan
     -
     -
     -
     - 813 after 30 rounds, 1,264 after 61; variants 1,081 to 1,361 after 10
     - not run
     -
   * - 014
     - ``5fc36e7`` (RTL ``cbdffbc``)
     - fde_top
     - GDS and full sign-off
     - -1.075 (sign-off, slow)
     - -14.39, 39 endpoints
     - -0.210 at the fast corner, 34 endpoints
     - 879
     - 532 (router, after 8 passes)
     - 58% with the partitions
   * - 015
     - ``fb46b08`` (RTL ``cbdffbc``)
     - fde_top
     - GDS, sign-off of slack, electrical, clocks and antennas
     - -0.357 (sign-off, slow)
     - -1.147, 17 endpoints
     - -0.184 at the fast corner, 90 endpoints
     - 896
     - 524 (router, after 8 passes)
     - 58% with the partitions
   * - 016
     - ``1e8cf85`` (RTL ``84661b4``)
     - fde_chan
     - GDS and full sign-off
     - -0.233 (sign-off, slow)
     - -2.34, 31 endpoints
     - +0.049 at the fast corner
     - 0
     - 0
     - 53.71% of the core, 1,280 x 1,600 um
   * - 017
     - ``1e8cf85``, final stage ``876ae3f``
     - fde_top
     - GDS and full sign-off
     - +0.624 (sign-off, slow)
     - 0
     - -0.180 at the fast corner, 48 endpoints
     - 1 after 30 rounds, 0 after the repair's full route
     - 0
     - 226,830 um2 of cells in the top, L of 3,900 x 3,780 um
   * - 018
     - ``89fbc07`` and ``7c889db``
     - fde_top
     - global route, stopped twice (EST-0005)
     - not run
     - not run
     - not run
     - 1, and 1 after the repair's full route
     - not run
     - run 017's clock tree, variant ``diode``
   * - 019
     - ``862014f`` (RTL ``84661b4``)
     - fde_chan
     - GDS and full sign-off: SIGNOFF PASS
     - +0.067 (sign-off, slow)
     - 0
     - +0.052 at the fast corner
     - 0
     - 0
     - 54.35% of the core, 1,280 x 1,600 um
   * - 020
     - trials before ``247f298``
     - fde_top
     - ECO trials on run 017's routed database: stopped (DRT-1010), stopped (shorts), and routed with setup broken
     - -1.84 (ECO's extraction, trial 3)
     - -3.54
     - +0.02 at the fast corner (trial 3)
     - not run
     - 0 (trial 3)
     - run 017's, with 133 cells more
   * - 021
     - ``247f298``
     - fde_top
     - GDS and full sign-off
     - +0.513 (sign-off, slow)
     - 0
     - -0.119 at the fast corner, 2 endpoints
     - 54 at placement, 0 at global route
     - 0
     - 236,645 um2 of cells in the top, L of 3,900 x 3,780 um
   * - 022
     - ``0cd4496``
     - fde_top
     - ECO stopped in its antenna repair (DRT-0352)
     - +0.48 (ECO's extraction, before it)
     - 0
     - +0.10 at the repair
     - not run
     - 0 before the antenna repair
     - run 021's, with 199 cells more
   * - 023
     - ``defd87e``
     - fde_top
     - GDS and full sign-off: SIGNOFF OPEN
     - +0.513 (sign-off, slow)
     - 0
     - -0.119 at the fast corner, 2 endpoints
     - 54 at placement, 0 at global route
     - 0
     - 236,645 um2 of cells in the top, L of 3,900 x 3,780 um
   * - 024
     - ``77b7916``, with the ECO on corner-scaled parasitics and the level's SDC (not committed)
     - fde_top
     - ECO stopped in its hold repair (GRT-0232), on corner-scaled parasitics and the level's SDC
     - +0.48 (ECO's extraction, before it)
     - 0
     - -0.311 before the repair, 222 endpoints
     - congestion in the resizer's incremental global route
     - not run
     - run 021's
   * - 025
     - the patch stage of ``c1ec112`` without its wide nets, and with its report in the stage's own session
     - fde_top
     - patch stage on run 023's ECO database, final stage, sign-off (not recorded)
     - +0.474 (sign-off, slow)
     - 0
     - +0.019 at the fast corner
     - 0 in the patch's incremental global route
     - 0
     - 237,770 um2 of cells in the top
   * - 026
     - ``c1ec112``
     - fde_top
     - GDS and full sign-off: see the README
     - +0.513 (sign-off, slow)
     - 0
     - +0.033 at the fast corner
     - 0 in the patch's incremental global route
     - 0
     - 237,728 um2 of cells in the top
   * - 027
     - ``32abfef``
     - fde_chan
     - final database and views; sign-off cut off
     - -0.019 (global route, after repair)
     - 
     - +0.080 at global route
     - 
     - 0
     - 52.56% utilization after global route
   * - 027
     - ``32abfef``
     - fde_top
     - global route; cut off in detailed route
     - +0.093 (global route, after repair)
     - 
     - -0.15 on the flow-only test-mode removal path
     - 0 (6 in the placement's trial)
     - 
     - 
   * - 028
     - ``32abfef``
     - fde_chan
     - full sign-off, ``make signoff`` from a clean checkout: SIGNOFF FAIL
     - -0.074 (sign-off, slow)
     - -0.074
     - +0.067 at the fast corner
     - 0
     - 0
     - 52.57% utilization, 707,084 um2 of cells
   * - 028
     - ``32abfef``
     - fde_top
     - full sign-off, ``make signoff`` from a clean checkout: SIGNOFF FAIL
     - -0.024 (sign-off, slow)
     - -0.024
     - +0.024 at the fast corner
     - 0
     - 0
     - 219,199 um2 of cells in the top
   * - 029
     - ``ca9950c``
     - fde_chan
     - ECO stage on run 028's route, full sign-off: SIGNOFF PASS
     - +0.082 (sign-off, slow)
     - 0
     - +0.069 at the fast corner
     - 0
     - 0
     - 52.58% utilization, 707,308 um2 of cells
   * - 029
     - ``ca9950c``
     - fde_top
     - rebuilt from placement on run 029's partition, full sign-off: SIGNOFF PASS
     - +0.460 (sign-off, slow)
     - 0
     - +0.013 at the fast corner
     - 0
     - 0
     - 218,461 um2 of cells in the top
   * - 030
     - ``0d858e0``
     - fde_chan
     - full sign-off, ``make signoff`` from a clean checkout, and ``--release``: SIGNOFF PASS (release 1.0)
     - +0.082 (sign-off, slow)
     - 0
     - +0.069 at the fast corner
     - 0
     - 0
     - 52.58% utilization, 707,308 um2 of cells
   * - 030
     - ``0d858e0``
     - fde_top
     - full sign-off, ``make signoff`` from a clean checkout, and ``--release``: SIGNOFF PASS (release 1.0)
     - +0.460 (sign-off, slow)
     - 0
     - +0.013 at the fast corner
     - 0
     - 0
     - 218,461 um2 of cells in the top
   * - 031
     - ``ff0c913``
     - fde_chan
     - partition alone on 4 threads, global route timed at 0.82 of the wire RC, sign-off ``--only timing,electrical``: FAIL
     - -0.040 (sign-off, slow)
     - -0.040
     - +0.067 at the fast corner
     - 0
     - 0
     - 52.06% utilization
   * - 032
     - ``026f7a5``
     - fde_chan
     - full sign-off, ``make signoff`` from a clean checkout, views with on-chip variation, and ``--release``: SIGNOFF PASS
     - +0.082 (sign-off, slow)
     - 0
     - +0.069 at the fast corner
     - 0
     - 0
     - 52.58% utilization, 707,308 um2 of cells (the same database as run 030)
   * - 032
     - ``026f7a5``
     - fde_top
     - full sign-off, ``make signoff`` from a clean checkout, RC refit from runs 028 and 029, and ``--release``: SIGNOFF PASS
     - +0.279 (sign-off, slow)
     - 0
     - +0.039 at the fast corner
     - 0
     - 0
     - 220,600 um2 of cells in the top
   * - 034
     - ``d798cba``
     - fde_chan
     - release 1.1's ECO on release 1.0's routed partition (edits, pin access, scratch route of 59 nets, finish), sign-off and ``--release``: SIGNOFF PASS
     - +0.081 (sign-off, slow)
     - 0
     - +0.069 at the fast corner
     - 0
     - 0
     - 52.59% utilization, 21 cells added, 15 removed
   * - 034
     - ``0b2df8b``
     - fde_top
     - release 1.1: release 1.0's top over the ECO'd partition, GDS merged again, sign-off: SIGNOFF OPEN (``frozen`` and its goals, ``tool:`` rows)
     - +0.279 (sign-off, slow)
     - 0
     - +0.039 at the fast corner
     - 0
     - 0
     - release 1.0's database, byte for byte
   * - 035
     - ``07f618a``
     - fde_chan
     - release 1.1 by ``make signoff`` on a restored build folder (1 h 19 min), sign-off and ``--release``: SIGNOFF PASS
     - +0.081 (sign-off, slow)
     - 0
     - +0.069 at the fast corner
     - 0
     - 0
     - run 034's database, byte for byte
   * - 035
     - ``07f618a``
     - fde_top
     - release 1.1, ``frozen`` against release 1.0's final DEF, sign-off and ``--release``: SIGNOFF PASS
     - +0.279 (sign-off, slow)
     - 0
     - +0.039 at the fast corner
     - 0
     - 0
     - release 1.0's database, byte for byte
   * - 036
     - ``938d2f1``
     - both
     - benches with test-mode runs; both releases by ``make signoff`` on the restored build folder, and release 1.1's ``--release``: SIGNOFF PASS at all four configurations
     - +0.081 partition, +0.279 top (sign-off, slow)
     - 0
     - +0.069 partition, +0.039 top, fast
     - 0
     - 0
     - the same databases as run 035
   * - 037
     - ``f46164d``
     - both
     - no build: release 1.1's workload power broken down by group and unit from run 036's sign-off
     - not run
     - not run
     - not run
     - not run
     - not run
     - partition 38.68 mW, top 164.62 mW
   * - 038
     - ``5276fb8``
     - both
     - release 2.0's first base layout by ``make signoff`` on a clean clone with an empty build folder, restarted once after the partition ECO's GRT-0703; sign-off FAIL at both levels (partition setup, top supply of eight scan buffers, slew)
     - -0.123 partition, +0.609 top (sign-off, slow)
     - -0.14 partition
     - +0.082 partition, +0.087 top, fast
     - 0
     - 0
     - partition 709,249 um2 of cells, 52.68%; 27.03 mW a partition, 116.37 mW the top
   * - 039
     - ``5d4b80b``
     - both
     - the link's hold-off, buffer-only clock trees; partition ECO, top to its final stage, then stopped; flat timing with each level's wiring tried on it
     - -0.63 partition (``spec_ready``, ECO), +0.64 top (ECO)
     - -0.76 partition
     - +0.07 top (ECO)
     - 0
     - not run
     - one root buffer at the partition, 18 at the top, no delay cell on a clock net
   * - 040
     - ``9f3fc3f``
     - fde_chan
     - pilot term from registers; stopped after placement
     - -0.57 (``spec_ready``, placement)
     - not run
     - not run
     - not run
     - not run
     - 
   * - 041
     - ``3c2d7b7``
     - fde_chan
     - pins as a select among prepared next states; stopped after placement
     - -0.58 (``spec_ready``, placement)
     - not run
     - not run
     - not run
     - not run
     - 
   * - 042
     - ``e8e068a``
     - fde_chan
     - buffer boundary on the prepared next states; stopped in the ECO
     - -0.70 before the ECO, -0.27 after its repair (adjugate products)
     - -7.4 before the ECO
     - +0.05
     - 0
     - not run
     - 
   * - 043
     - ``e31c5d5``
     - both
     - release 2.0's second base layout, restarted from the partition's tree with useful skew on the adjugate gate; sign-off FAIL at the partition (setup), OPEN at the top with only ``levels`` open
     - -0.036 partition, +0.653 top (sign-off, slow)
     - -0.064 partition
     - +0.048 partition, +0.052 top, fast
     - 0
     - 0
     - partition 712,615 um2 of cells, 52.84%; 27.32 mW a partition, 116.87 mW the top

   * - 044
     - ``1d48eea``
     - both
     - release 2.0's third base layout (output port gate's enable cell, ECO rounds); partition SIGNOFF PASS on ``c497d9a``, top stopped in sign-off after its ``electrical`` check failed (3 slew pins)
     - +0.030 partition (sign-off, slow), +0.243 top (ECO's extraction)
     - 0
     - +0.052 partition (fast), +0.066 top (ECO)
     - 0
     - 0
     - partition 727,357 um2 of cells, 53.55%; 27.88 mW a partition
   * - 046
     - ``fa78bae``, ``3691fcb``
     - both
     - release 2.0's fourth base layout (the link's acknowledge mended, ECO slew rounds); partition FAIL on ``clocks`` (one clock pin at 151.34 ps against 150), top FAIL on ``electrical`` (``hold7943/X`` at 308.7 fF against 300) and ``levels``; strict antenna deck 2 gates at 490.9
     - +0.044 partition, +0.753 top (sign-off, slow)
     - 0
     - +0.044 partition (fast), +0.058 top (fast)
     - 0
     - 0
     - partition 703,210 um2 of cells, 52.39%; 26.90 mW a partition, 115.48 mW the top
   * - 047
     - ``bbba18e``, ``c20d3ff``
     - both
     - the same layout with clock-pin and capacitance slew rounds and an edge diode beside each gate that a partition output drives; **SIGNOFF PASS at both levels**; global-route slack and the view comparison miss
     - +0.030 partition, +0.742 top (sign-off, slow)
     - 0
     - +0.046 partition (fast), +0.064 top (fast, shift)
     - 0
     - 0
     - partition 703,240 um2 of cells, 52.39%; 26.90 mW a partition, 115.5 mW the top


Records: ``001-chan-first-synthesis.rst``, ``002-chan-placed-outline.rst``, ``003-chan-port-paths.rst``, ``004-cycles-per-bin.rst``, ``005-chan-place-repair.rst``, ``006-top-placed.rst``, ``007-chan-clock-tree.rst``, ``008-chan-route-trial.rst``, ``009-top-global-route.rst``, ``010-chan-signoff.rst``, ``011-top-gds.rst``, ``012-chan-fitted-rc.rst``, ``013-top-congestion-probes.rst``, ``014-top-full-signoff.rst``, ``015-top-grt-repair.rst``, ``016-chan-metal4.rst``, ``017-top-metal5-jogs.rst``, ``018-top-edge-diodes.rst``, ``019-chan-rc-corners.rst``, ``020-top-eco-trials.rst``, ``021-top-on-run019.rst``, ``022-top-eco-locked.rst``, ``023-top-eco-patches.rst``, ``024-top-eco-rc-corners.rst``, ``025-top-patch-trial.rst``, ``026-top-patch-wide-nets.rst``, ``027-floorplan-from-data-flow.rst``, ``028-clean-make-signoff.rst``, ``029-chan-eco.rst``, ``030-release-run.rst``, ``031-third-attempts.rst``, ``032-ocv-views-top-rc.rst``, ``033-release-1.1-eco-first.rst``, ``034-release-1.1-eco.rst``, ``035-release-1.1-one-target.rst``, ``036-test-mode-runs.rst``, ``037-power-breakdown.rst``, ``038-release-2.0-first-layout.rst``, ``039-link-hold-off-trials.rst`` (runs 039 to 042), ``043-release-2.0-second-layout.rst``, ``044-release-2.0-third-layout.rst`` (runs 044 and 045), ``046-release-2.0-fourth-layout.rst`` (runs 046 and 047). Pictures: ``fde_chan_placed.png`` (run 005), ``fde_top_placed.png`` (run 006) ``fde_chan_routed.png`` (run 019) and ``fde_top_routed.png`` (run 047), written by ``make chan-picture`` and ``make top-picture``, and ``fde_chan_eco_window.png`` (run 034, the ECO's new cells and nets), written by ``make eco-picture``.
