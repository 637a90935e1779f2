Runs 046 and 047: release 2.0's fourth base layout, with the link's acknowledge mended and ECO slew rounds
==========================================================================================================

Two RTL and flow faults were open after run 044: a pilot whose first item cuts its own link's configuration packet wrote its last response word 531 cycles after its first bin (bound 530), and the top's routed ECO left three pins at 2.582 ns of slew against 2.507 ns. Both are mended here, and both levels were laid out again.

Changes ahead of the runs
-------------------------

* ``fa78bae``: in ``rtl/fde_chan_link.sv`` an item that cut a packet waited at the head on the registered ``wait_ack``, one cycle after the acknowledge had arrived. It now leaves in the acknowledge's own cycle.
* ``a2dafc9``: the link-wait bench (``tests/latency``) has a ``pilot_estimate`` case, which reads the response banks' write enables at the macro pins and holds the last word to 530 cycles after the pilot's first bin. ``packet_cut`` takes ``+cut_delay=N``, so that the cutting B bin meets every phase of the bin period. On the link before ``fa78bae`` the bench fails 11 of its 40 runs (``scripts/link_wait.sh --link``): the estimate ends at 531 on every link at C = 6 and 4, and the cut bin's X2 leaves 41 cycles after it at C = 6 and 37 at C = 4. On ``fa78bae`` all 40 pass, with the estimate at 530 and the cut bin's X2 35 to 40 cycles after it at C = 6 and 33 to 36 at C = 4 (C + 29 to 2C + 28).
* ``f7efb7f``: ``flow/common/eco_rounds.sh`` adds slew rounds (``flow/common/eco_slew.tcl``) after the timing rounds. Each round's report counts the pins over the slew limit. While the kept round has any, a slew round steps up only those pins' drivers, with the routed wires still in the timing, and routes again. The ECO's procedures find cells whose names the database keeps with escaped brackets (run 045's third top round stopped on one).

Trial on run 044's top: the slew round read run 044's first top round, which had 6 pins over 2.38 ns, among them the three that sign-off had failed. It resized ``place7157`` and ``place7134`` from ``sg13g2_buf_2`` to ``sg13g2_buf_4`` and routed with no pin over 2.38 ns, setup +0.458 ns and hold +0.0585 ns.

Run 046
-------

``make -j 3 chan-route top-dplace`` on a clean clone of ``fa78bae`` with an empty build folder from 11:08 UTC, then ``make signoff`` on ``3691fcb`` in the same folder from 11:51 (the commits between change tests, documents, the pending list and the ECO's scripts, none of them an input of the stages already built).

.. list-table:: Stage ends, UTC
   :header-rows: 1

   * - Level
     - Synthesis
     - Placement
     - Tree
     - Global route
     - Route
     - ECO
     - Final
   * - fde_chan
     - 11:09
     - 11:18
     - 11:25
     - 11:36
     - 11:51
     - 12:29 (two rounds)
     - 12:32, views 12:35
   * - fde_top
     - 11:28
     - 11:32
     - 12:38
     - 12:42
     - 12:53
     - 13:05 (one round)
     - 13:06

The partition synthesized to 1,641,195 um2 (run 044: 1,688,640). Its global route ended at -0.130 ns. The ECO read -0.21 ns before its repair; the first round's route ended at -0.0064 ns and the second at +0.0451 ns setup and +0.0448 ns hold. The partition's sign-off then failed one check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 245 s
         fail slew/func/typ_1p20V_25C: 151.34 ps (at most 150), u_link.entry[19]$_DFF_P_/CLK; 1 of 2845 pins over

The pin is a leaf of the link entry's gated tree, driven by ``clkbuf_4_12_0_u_link.g_entry[1].entry_clk`` (``sg13g2_buf_8``). Everything else passed: setup +0.0439 ns, hold +0.0435 ns, 26.90 mW, 703,210 um2 of cells, utilization 52.39%.

The top's ECO read +0.73 ns and +0.02 ns before its repair, and one round routed to +0.753 ns setup and +0.0584 ns hold. Its sign-off passed 27 checks, DRC, LVS, IR and antennas among them, and failed two:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 189 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold7943/X 308.7 fF (at most 300)
   FAIL  levels       0 of 1 items passed, 0 s
         fail fde_chan: build/signoff/fde_chan/report.json says FAIL

``hold7943`` is a hold repair's ``sg13g2_dlygate4sd3_1``, which legalization moved 391.5 um; the ECO's own report also showed it over. The project's scripts gave 20 passes and 6 failures: both sign-offs, the view comparison (``rst_n`` 0.141 ns low at the slow corner), global-route slack at both levels (partition 256 of 500 endpoints over 150 ps, worst 640 ps, mean -137 ps; top 406, worst 981 ps, mean -381 ps), and the strict antenna deck:

.. code-block:: text

   1177.64    477.29     490.9  FAIL    Ant.b_Metal2           6  fde_top
   1177.64    479.26     490.9  FAIL    Ant.b_Metal2           6  fde_top
   12 gates flagged: 10 at or below 220, 2 above or without a ratio

Both gates lie in ``hold7806``, an ECO hold cell whose input is ``fwd_data[83]``, a partition output. The net already had diodes a few um away, so the ECO's edge-diode step gave the new gate none, and the strict deck does not count a diode that only upper metal joins. Flat timing, with each copy extracted under the top's wires, passed at every corner in both modes (``func`` setup +0.256 ns at the slow corner, hold +0.063 ns at the fast).

Fixes after run 046
-------------------

* ``b587137``: slew rounds also count register clock pins over 145 ps at the typical corner (``ECO_CLOCK_SLEW_NS``, ``ECO_CLOCK_SLEW_SCENE``), and step up their tree buffers within the set-up's clock list.
* ``bbba18e``: slew rounds also count and repair pins over the Liberty's capacitance limit.
* ``c20d3ff``: the top ECO's edge-diode step gives each gate that a partition output drives a diode within 20 um, even where the net has one elsewhere. The global-route stage's call is unchanged.

Trial on run 046's top: the slew round put ``hold7943_drive`` (``sg13g2_buf_8``) behind ``hold7943`` and routed with no pin over any limit, setup +0.740 ns and hold +0.0537 ns.

Run 047
-------

The partition's stages up to the route were copied from run 046's folder into an empty one, and ``make signoff`` ran on a clean clone of ``bbba18e`` from 13:28. Content stamps reused the partition's stages up to the route and redid its ECO, since the ECO's scripts had changed. The top started again from synthesis. The clone was pulled to ``c20d3ff`` at 13:45, before the top's tree stage, and that commit changed only the top ECO's edge-diode step.

The partition's two timing rounds reproduced run 046's to the printed digit (-0.0064 ns, then +0.0451 and +0.0448 ns), now with the clock pin counted. The slew round resized ``clkbuf_4_12_0_u_link.g_entry[1].entry_clk`` from ``sg13g2_buf_8`` to ``sg13g2_buf_16`` and routed to +0.0298 ns setup and +0.0470 ns hold, with no pin over a limit. The partition's views were written at 14:14.

**The partition gives SIGNOFF PASS** (28 checks, 715 s):

* setup +0.0304 ns at the slow corner (``spec_data[18]`` into the link register), +0.597 typical, +0.910 fast, the same in ``shift``;
* hold +0.2027 ns slow, +0.1021 typical, +0.0464 fast (``rsp_data[49]``);
* clock-pin slew at most 126.55 ps at the typical corner; port skew 0.240 ns at the slow corner;
* 26.90 mW on the workload, IR drop 0.108% (VSS);
* mutants 30 of 30 and 20 of 20, line and branch coverage 100%;
* 703,240 um2 of cells, utilization 52.39% (own script, passes).

The view comparison fails as before: the views' ``rst_n`` setup value lies 0.142 ns below the partition's own check at the slow corner (0.083 typical, 0.035 fast), at the link entry's clock gate.

The top's tree ended at 14:16, its global route at 14:19 and its route at 14:30. Its ECO read +0.82 ns and +0.05 ns, added 62 edge diodes, and one round routed to +0.742 ns setup and +0.074 ns hold with no pin over a limit.

The top's ECO ended at 14:43 and its final stage at 14:45. **The top gives SIGNOFF PASS** (29 checks, 922 s):

* setup +0.742 ns at the slow corner (``u_fwd_arb.read_slot_q[1]`` into ``u_est.sample_q[3]``), hold +0.300 ns slow, +0.164 typical, +0.074 fast in ``func`` and +0.064 fast in ``shift`` (``fe_rpt_data[0]``);
* no pin over a slew, capacitance or fanout limit (worst slew the pilot SRAM's ``A_DIN[16]`` at 0.502 ns against 0.595);
* 115.5 mW on the workload, IR drop 0.664% (VSS);
* DRC, LVS (224,752 instances, 16,561 nets) and the kit's antenna rules clean; ``levels`` passes on the partition's PASS;
* mutants 29 of 30 and 20 of 20 (survivor 28, which changes only the abort item's ``last`` bit; the top never reads it), coverage 100%.

``make signoff`` ended at 15:14 with exit status 2. The project's scripts gave 23 passes and 3 failures:

.. code-block:: text

   PASS flat_timing (558 s)
   PASS antenna_strict (1331 s)
   FAIL abstract_compare (103 s, build/signoff/own/abstract_compare.log)
   FAIL grt_slack_chan (13 s, build/signoff/own/grt_slack_chan.log)
   FAIL grt_slack_top (6 s, build/signoff/own/grt_slack_top.log)
   23 passed, 3 failed

* Flat timing passes at every corner in both modes: ``func`` setup +0.260 ns at the slow corner and hold +0.065 ns at the fast, ``shift`` hold +0.064 ns at the fast.
* The strict antenna deck flags 2 gates at ratio 209.0 (Ant.b_Metal3) at (14.24, 292.9 to 294.7) um, at or below the 220 that may stand; run 046's two gates at 490.9 are gone.
* Global-route slack: partition 251 of 500 endpoints over 150 ps (worst 590 ps, mean -143 ps), top 432 (worst 972 ps on ``u_est.product_ri_q[26]``, mean -350 ps). Global route reads slower than sign-off at both levels; the stage margins hold.
* The view comparison misses on ``rst_n`` as above. Utilization (52.39%), scan shift at both levels, four-state simulation, estimator latency (523 on every channel), channels, RC fits and IR split pass.

The spare-cell listing (``doc/spares.rst``) and the routed top picture come from run 047's databases; the spares' counts and places are those of run 044.

``--release`` runs on run 047's databases
-----------------------------------------

``signoff run --release`` ran from the checkout, so that it compared the lock, with run 047's folders named by ``-D``:

* ``fde_chan``: **SIGNOFF PASS**, 30 checks, ``lock`` among them (0 of 228 locked files missing or changed). At a release only the design's own bench counts, so mutants were 29 of 30 and 19 of 20 (survivors 10, ``spec_last`` into the link's ready, and 92, the equalizer's idle gate enable, which the extra benches catch in ordinary runs).
* ``fde_top``: not signed off at a release. The run passed ``lock`` and every check that ended before ``lvs``, ``mutants`` included (28 of 30 and 16 of 20 by the design's own bench: survivors 10 and 28, and 90, 91, 93 and 107 in control logic. The extra benches, which count only in ordinary runs, caught all of them but 28 in run 047's ordinary run. Survivor 91 is the new ``!ack`` term of the link's head). ``lvs`` stopped with an error on the partition:

  .. code-block:: text

     ERROR lvs          11 of 12 items passed, 566 s
             error inside/fde_chan: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

  The partition's ``--release`` report (PASS) stood under ``build/signoff/fde_chan`` of the checkout, first through a link and then as a copy; in the ordinary run 047, where the partition's report lies in the same place, the top's ``lvs`` passed. The cause was not found.
