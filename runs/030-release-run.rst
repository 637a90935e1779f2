Run 030: make signoff from a clean checkout, release 1.0
========================================================

``make signoff`` on a fresh clone of ``0d858e0`` with an empty build folder, started at
16:31 UTC. The partition ran on 8 threads and the top on 6, and nothing in the clone was
changed during the run. Run 031 (partition alone, 4 threads) and a CI dry run shared the
machine for part of the time, so the stage times below are somewhat longer than run 028's.

The target took 4 hours 56 minutes (16:31 to 21:28 UTC), inside the 5-hour target by
4 minutes, and gave SIGNOFF PASS at both levels. Against run 028's 3 hours 39 minutes it
adds the partition's ECO stage (46 minutes here, on a loaded machine), which the top's
clock tree waits for. ``signoff run --release`` passed on both levels of the same build,
the partition's while the top was still being built and the top's beside the top's own
sign-off. This is release 1.0.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fde_chan``
     - ``fde_top``
   * - synthesis, floorplan
     - 3 min (16:31 to 16:34)
     - 0.5 min, once the partition's placed views were written (16:58)
   * - global placement, repair, detailed placement
     - 13 min
     - 10 min
   * - clock tree
     - 9 min
     - 7 min, once the partition's routed views were written (18:54)
   * - global route with its repair
     - 29 min
     - 8 min
   * - detailed route
     - 36 min
     - 43 min
   * - ECO on the routed database
     - 46 min
     - 40 min
   * - final report, GDS and views
     - 7 min (views at 18:54)
     - 3 min, then the hand-off views (20 read back) by 20:44
   * - sign-off
     - 35 min beside the top's stages
     - 28 min (``signoff run``), with the project's scripts beside it until 21:28

Every stage reached the same result as the runs that it repeats. The partition's global
route has 2,739,700 um of wire as in run 028, and its three Liberty views are the same
files as run 029's. The top's ECO found the same figures as run 029's (setup +0.31 ns
and hold +0.03 ns before its repair, 30 buffers and 34 hold buffers).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fde_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fde_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   signoff run signoff/fde_chan.toml --release
   SIGNOFF PASS fde_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/fde_top.toml --release
   SIGNOFF PASS fde_top: 31 passed; not applicable: frozen, rebuilt, faults

A release run compares the figures with ``runs/signoff.csv`` and may not write it, so
the record came from the ``make signoff`` run. The partition's figures equal run 029's
to the last digit, and so do the top's, so ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fde_chan``
     - ``fde_top``
   * - setup ``func``: slow, typical, fast
     - +0.082, +0.651, +0.961 ns
     - +0.460, +3.481, +3.938 ns
   * - setup ``shift``: slow, typical, fast
     - +0.082, +0.651, +0.961 ns
     - +2.129, +4.715, +6.069 ns
   * - hold, both modes: slow, typical, fast
     - +0.249, +0.139, +0.069 ns
     - +0.334, +0.140, +0.013 ns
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
     - 0.638% (7.65 mV), 164.4 mW with four partitions
   * - placed cells, cell area
     - 55,341, 707,308 um2
     - 16,667, 218,461 um2

Project scripts
---------------

.. code-block:: text

   PASS signoff_fde_chan (2104 s)
   PASS scan_shift_chan (79 s)
   PASS utilization (5 s)
   PASS rc_chan (33 s)
   FAIL abstract_compare (226 s, build/signoff/own/abstract_compare.log)
   PASS scan_shift_top (215 s)
   PASS xstate_rtl (9 s)
   PASS xstate_gates (389 s)
   PASS flat_timing (648 s)
   PASS estimator_latency (13 s)
   PASS channels (4 s)
   FAIL rc_top (13 s, build/signoff/own/rc_top.log)
   PASS signoff_fde_top (1722 s)
   PASS antenna_strict (2421 s)
   PASS ir_split (0 s)
   FAIL grt_slack_chan (23 s, build/signoff/own/grt_slack_chan.log)
   PASS margins_chan (19 s)
   FAIL grt_slack_top (8 s, build/signoff/own/grt_slack_top.log)
   PASS margins_top (9 s)
   PASS selftest_xstate (52 s)
   PASS selftest_utilization (13 s)
   PASS selftest_channels (7 s)
   PASS selftest_ir (0 s)
   PASS selftest_rc (51 s)
   PASS selftest_grt (22 s)
   PASS selftest_margins (18 s)
   22 passed, 4 failed

Flat timing passed in both modes (setup +0.283 ns slow in ``func``, hold +0.013 ns fast),
the strict antenna deck found 0 markers on the top's GDS, and no endpoint that met its
global-route margin missed sign-off (partition 0 of 5,789, top 0 of 3,162). The misses
are the three targets that stay open in ``signoff/pending``, with the same figures as
run 029: per-layer RC at the top (Metal5 C -17.3%, TopMetal1 +8.7%, Metal4 +5.1%),
global-route slack (partition 264 of 500 over 150 ps, top 414), and the views against
the partition's own timing (setup and hold a mean of 0.119 and 0.115 ns optimistic at
the slow corner, worst 0.269 ns on ``rst_n``).
