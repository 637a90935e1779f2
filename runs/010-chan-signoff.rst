Run 010: the frozen partition to GDS, and its first full sign-off
=================================================================

``make chan-views`` from a clean build folder on the frozen RTL (``cbdffbc``) with the flow of ``c7486e5``, 8 threads, then ``signoff run signoff/fde_chan.toml -j 6 --record``. This is the partition that the top's views and GDS come from. Sign-off ran twice on it. The first run was stopped after almost two hours in the kit's extra DRC rules, with every other check done. The second (sign-off settings of the next commits, among them ``extra_rules = false``, which a release run of over 10,000 cells also uses, and the partition bench's twelve runs) finished in 28 minutes and wrote ``runs/signoff.csv``.

Stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 1.7
     - 44,587 logic cells, 90,935 with ABC's buffers, which the floorplan removes
   * - floorplan, global placement
     - 9.0
     - 2,792 scan flops
   * - resizing, detailed placement, scan chains
     - 4.8
     - 52% of the core; 6 endpoints under the placement margin; 2 chains of 1,396 flops
   * - clock tree and repair
     - 9.9
     - registers at 2.08 ns; SRAM clocks 0.85, 1.05 and 1.10 ns ahead; 3 root buffers; 5 balance buffers
   * - global route and repair
     - 11.2
     - no overflow; flow's worst slack -0.056 ns; 63 antenna diodes; 54%
   * - detailed route
     - 39.5
     - 9,524 violations after the first pass, 0 after the sixth; 3 antenna violations repaired and routed again to 0
   * - fill, extraction, final report, GDS
     - 5
     - flow's worst setup slack +0.05 ns, no hold violation; 1,091,877 um2, 54%

The stage's worst endpoint of runs 007 and 008, the gating check behind ``eq_ready``, met once the two port-fed clock gates had their buffers.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
     fail slew/func/slow_1p08V_125C: 6 pins over; worst u_resp.u_bank1.u_macro/A_MEN 0.751 ns (at most 0.5952)
     fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_resp.u_bank0.u_macro/A_DOUT[54] 77.44 fF (at most 64)
   FAIL  slack        37 of 39 items passed
     fail hold/func/fast_1p32V_m40C: -0.006265 ns (at least 0), spec_last to u_link.link_last$_DFF_PN0_/D; 5 of 5794 endpoints miss
   FAIL  clocks       8 of 10 items passed
     fail slew/func/typ_1p20V_25C: 164.73 ps (at most 150), u_store_blk.capture$_DFF_PN0_/CLK; 1 of 2792 pins over
   FAIL  mutants      0 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed      (VDD 0.07%, VSS 0.09%)

The second run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1310 s
   PASS  lvs          11 of 11 items passed, 1476 s
   PASS  gatesim      24 of 24 items passed, 1554 s
   FAIL  mutants      2 of 3 items passed, 1693 s
     fail pending/*: nothing fails under the pending row fde_chan:mutants: remove the row
   figures: ... power_mw=39.402 period_ns=8.333 setup_slack_ns=0.059888 hold_slack_ns=-0.00626
   SIGNOFF FAIL fde_chan (not signed off): 24 passed; failed: mutants; open: slack, clocks, electrical

With the mutants row removed (29 of 30 and 17 of 20 caught), every failure is on the pending list. Setup passed at every corner in both modes (+0.060 ns slow, +0.616 ns typical, +0.925 ns fast), as did equivalence, the RTL match, structure, crossings, gate-level simulation from random starts, routing (0 router violations), antennas, the grid, DRC (0), LVS, coverage (100% of lines, 99.5% of branches) and IR drop (0.091%, 1.1 mV, against 2.0%). Power on the workload is 39.4 mW, of which 9.0 mW is the clock. Mean register latency is 2.10 ns at the slow corner, 1.36 ns typical and 0.94 ns fast. The failures:

* Hold at the fast corner misses by up to 6 ps on five inputs of the spectrum link, whose hold budget at the pin is 0 ns. The flow's hold margin of 0.05 ns was met on its own parasitics.
* Bank 1 sits MX at the south-west corner, with its pins facing north into the datapath. Its ``A_MEN`` and five ``A_DIN`` bits arrive with 0.74 to 0.75 ns of slew against the macro's 0.595 ns. Three ``A_DOUT`` pins of bank 0 and the store drive up to 77 fF against their 64 fF. The flow's repair did not see these: its estimates were below the limits.
* One register behind the store's capture gate has 165 ps of clock slew at the typical corner against 150 ps.
* The first run's mutant draw ran the partition's bench, which played only the workload (24 of 30 and 12 of 20 caught). With the top's twelve runs in ``designs/fde_chan.json`` (``c357fa5``) the second run catches 29 of 30 and 17 of 20.

The electrical, hold and clock-slew misses are a few pins each, and are left for an ECO on the routed partition (not written yet).

The project's own scripts on this partition:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation
     - pass: 2 chains of 1,396 flops, 1,524 bits returned exactly
   * - utilization
     - 54.19% against 53%: miss
   * - per-layer RC against extraction
     - resistance within 1.5%; capacitance Metal2 +29.9% (1,484 nets), Metal3 +8.8% (744), Metal4 +22.6% (931), Metal5 0.0% (127): miss
   * - global-route slack against sign-off, 500 worst setup endpoints
     - 289 over 150 ps, worst 598 ps, mean -219 ps (global route pessimistic): miss
   * - stage margins
     - pass: 5,841 endpoints met 0.15 ns at global route, none misses sign-off

The set-up's per-layer capacitance (``flow/setup/wires.py``) is too high on Metal2 to Metal4, and the global route's pessimism has the same sign. Why ``wires.py`` reads the extraction rules high has not been found yet. Its correction is the next change to the set-up, and it moves every stage's estimate.
