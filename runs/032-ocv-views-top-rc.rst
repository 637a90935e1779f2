Run 032: make signoff with on-chip variation in the views and the top's RC refit
================================================================================

``make signoff`` on a fresh clone of ``026f7a5`` with an empty build folder, started at
22:19 UTC, with the partition on 8 threads and the top on 6. Against release 1.0
(``0d858e0``) the flow has two changes, each the third attempt at a target that release
1.0 missed: the partition's views carry the SDC's derates on their setup and hold values
(``5bded51``), and the top's capacitance fit is pooled from runs 028 and 029
(``ff0c913``). ``1ac43f9`` took the global-route length fit of ``ff0c913`` out again, so
the partition's flow is release 1.0's. A CI dry run of ``ff465ba`` shared the machine
from 23:16 to 23:43, while the top waited for the partition's routed views.

The target took 4 hours 26 minutes to its last own script (22:19 to 02:45 UTC) and
gave SIGNOFF PASS at both levels, also with ``--release`` afterwards. Every own script passed except the global-route
slack at both levels (24 passed, 2 failed).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fde_chan``
     - ``fde_top``
   * - synthesis, floorplan
     - 3 min (22:19 to 22:22)
     - 1 min, once the partition's placed views were written (22:52 to 22:53)
   * - global placement, repair, detailed placement
     - 16 min
     - 9 min
   * - clock tree
     - 11 min
     - 4 min, once the partition's routed views were written (00:39 to 00:43)
   * - global route with its repair
     - 23 min
     - 8 min
   * - detailed route
     - 37 min
     - 30 min
   * - ECO on the routed database
     - 41 min
     - 34 min
   * - final report, GDS and views
     - 9 min (views at 00:39)
     - 2 min, then the hand-off views (20 read back) by 02:00
   * - sign-off
     - 26 min beside the top's stages
     - 25 min (``signoff run``), with the project's scripts beside it

The partition's final database is the same file as run 030's, byte for byte, so every
partition figure equals release 1.0's. Its views differ only in the setup and hold
values of the inputs: 574 values moved, by up to 0.269 ns at the slow corner, 0.159 ns
at the typical and 0.098 ns at the fast.

The top's stages differ from run 030's from placement on, since the refit changes the
wire loads that repair sees. Its global route repair added 108 buffers for slew and
capacitance, 16 for setup and 115 hold buffers (run 030: 112, 7 and 95). Its ECO found
setup +0.36 ns and hold -0.05 ns on the extracted routed database (run 030: +0.31 and
+0.03), and added 37 buffers and 61 hold buffers (run 030: 30 and 34), so that hold
came to +0.06 ns before legalization. Its worst hold miss was a partition input timed
through the views (``u_chan3/cfg_noise[0]``, -0.045 ns); the log names no other of the
54 endpoints below the hold margin, so how many of them are partition inputs was not
counted.

The top's global-route stage printed a worst setup slack of -0.75 ns at its end
(``flow/fde_top/grt_post.tcl``, after hold repair and antenna repair), where run 030
printed +0.10 ns. Its setup repair had ended at +0.006 ns over the 0.15 ns margin; the
hold repair that followed began on ``u_chan3/scan_in[0]`` (-0.213 ns), and
``grt_slack_top``, which times the same database on its global route,
finds that pin at -0.828 ns for setup, where sign-off gives it +1.985 ns. The stage's
figure is most likely that pin, the scan input into P3 that crosses P2, after the hold
repair's delay cells on the global route's long estimate of its net; the stage log does
not name its path, so this is not confirmed. A fresh session on the saved database with
the saved guides in place of the global route read +0.13 ns setup and +0.04 ns hold,
which shows how far the guides' estimate is from the global route's. The margins check
passed all the same: no top endpoint that met its global-route margin missed sign-off.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fde_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fde_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   signoff run signoff/fde_chan.toml --release
   SIGNOFF PASS fde_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/fde_top.toml --release
   SIGNOFF PASS fde_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs (4 threads each, side by side, 02:47 to 03:22 UTC) compared the figures
with the ``runs/signoff.csv`` that the ``make signoff`` run had recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fde_chan``
     - ``fde_top``
   * - setup ``func``: slow, typical, fast
     - +0.082, +0.651, +0.961 ns
     - +0.279, +2.803, +3.680 ns
   * - setup ``shift``: slow, typical, fast
     - +0.082, +0.651, +0.961 ns
     - +1.894, +4.473, +5.862 ns
   * - hold, both modes: slow, typical, fast
     - +0.249, +0.139, +0.069 ns
     - +0.346, +0.186, +0.039 ns
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
   * - slew, capacitance, fanout pins over
     - 0
     - 0
   * - DRC (main rules), LVS, router violations, antennas
     - 0, clean, 0, pass
     - 0, clean, 0, pass
   * - IR drop, power
     - 0.078% (0.94 mV), 38.67 mW
     - 0.644% (7.73 mV), 164.6 mW with four partitions
   * - placed cells, cell area
     - 55,341, 707,308 um2
     - 16,809, 220,600 um2

The top's worst setup path is inside the top (``u_fwd_arb.read_slot_q[1]`` to
``fwd_ready[1]``, +0.279 ns against run 030's +0.460 ns on another path), and its worst
hold path is a partition input timed through the views (``spec1_valid`` to
``u_chan1/spec_valid``, +0.039 ns in ``shift`` at the fast corner; +0.041 ns in
``func``, on the pilot SRAM's address).

Project scripts
---------------

.. code-block:: text

   PASS signoff_fde_chan (1556 s)
   PASS scan_shift_chan (66 s)
   PASS utilization (5 s)
   PASS rc_chan (27 s)
   PASS abstract_compare (189 s)
   PASS scan_shift_top (139 s)
   PASS xstate_rtl (6 s)
   PASS xstate_gates (287 s)
   PASS flat_timing (624 s)
   PASS estimator_latency (14 s)
   PASS channels (4 s)
   PASS rc_top (14 s)
   PASS signoff_fde_top (1491 s)
   PASS antenna_strict (2333 s)
   PASS ir_split (1 s)
   FAIL grt_slack_chan (20 s, build/signoff/own/grt_slack_chan.log)
   PASS margins_chan (21 s)
   FAIL grt_slack_top (7 s, build/signoff/own/grt_slack_top.log)
   PASS margins_top (6 s)
   PASS selftest_xstate (45 s)
   PASS selftest_utilization (13 s)
   PASS selftest_channels (9 s)
   PASS selftest_ir (0 s)
   PASS selftest_rc (59 s)
   PASS selftest_grt (19 s)
   PASS selftest_margins (19 s)
   24 passed, 2 failed

Flat timing passed in both modes: setup +0.279 ns (slow, ``func``, the same path and
figure as the top's sign-off) and +0.696 ns in ``shift``; hold +0.249 ns slow and
+0.041 ns fast, on the pilot SRAM's address as in the top's sign-off. The views agree
with the partition's own timing on every arc within 0.3 ps at every corner
(``abstract_compare``); that script and the views' correction use the same timing
engine on the same extraction, so the independent check is the top's sign-off against
flat timing above, which agree on both worst paths.

Per-layer RC at the top, on the fit pooled from runs 028 and 029 (``rc_top``, every
signal wire by length): capacitance Metal2 -1.07%, Metal3 -0.29%, Metal4 -0.29%,
Metal5 +1.67%, TopMetal1 -2.08%; resistance within 2.93% on every layer. The partition's
(``rc_chan``) are release 1.0's: capacitance within 1.8% (Metal4 -1.81%), resistance within 3.8%.

Global-route slack against sign-off (500 worst setup endpoints, bound 150 ps) missed
again: partition 264 over, worst 640 ps, mean -228 ps (release 1.0's figures, since the
partition is the same); top 411 over, worst 2,813 ps on ``u_chan3/scan_in[0]`` (above),
mean -236 ps (run 030: 414, 1,903 ps, -371 ps). Next after it come the estimator's
``estimate_q`` registers, about 1.2 ns pessimistic at global route. The stage margins
held at both levels: partition 0 of 5,789 and top 0 of 3,161 endpoints that met the
global-route margin miss sign-off. The strict antenna deck found 8 markers on 2 gates
at the top, at a ratio of 200.3 (first rule Ant.b_Metal4), which may stand (at most
220); run 030 had none. IR drop of both levels together is 0.722%.
