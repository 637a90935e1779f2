Run 043: release 2.0's second base layout, with the link's hold-off, buffer-only clock trees and flat timing with both levels' wiring
=====================================================================================================================================

``make signoff`` on a clean clone of ``e5fe6c3`` with an empty build folder, from 00:45 UTC, the partition on 8 threads and the top on 6. At 01:24, with the partition's global route at -0.658 ns on the adjugate products, the target was stopped, the clone pulled to ``e31c5d5`` (four late clock buffers on the adjugate products' gate) and the target started again in the same build folder, which kept synthesis to detailed placement by content and redid the partition from its clock tree and the top from its floorplan. The clone was pulled twice more before the stages that read the changed files ran: ``5491b74`` (the top ECO's slew limit, in the top's route settings) and ``43c62a4`` (the pending list, and the flat timing with each level's wiring). So this is not one ``make signoff`` of one commit from an empty folder, and release 2.0's one-target run is still to be made.

Partition
---------

.. code-block:: text

   SIGNOFF FAIL fde_chan (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -0.036406 ns (at least 0), u_eq.g_slot_copy[9].ring[5]$_DFF_PN0_/Q to u_eq.adjugate_product[0][112]$_DFF_P_/D; 5 of 5815 endpoints miss, by 0.06399 ns in all
   fail setup/shift/slow_1p08V_125C: -0.013944 ns (at least 0), eq_ready to u_out.u_gate_port.u_cell/GATE; 3 of 5815 endpoints miss, by 0.02136 ns in all

The useful skew on the adjugate gate took the stage's worst slack at global route from -0.658 to -0.015 ns (timed at the full wire length). The routed partition read -0.27 ns before its ECO, on ``u_link.link_data[19]`` (a link input behind a hold buffer), and the ECO's repair reached -0.004 ns on its own estimate and -0.04 ns after its route. Sign-off then finds the adjugate select 36 ps short, and in shift mode the ``eq_ready`` input into the output port's clock gate 14 ps short. Every other check passes, among them bench, coverage (100% of lines and branches), mutants (29 of 30 and 19 of 20; survivor 92, the Gram gate's enable term), equivalence, crossings, electrical, DRC, LVS, antennas, grid and IR (0.063%). Workload power is 27.32 mW against the goal of 32.8.

A second ECO round on the routed partition would have changed its views, and the top would then have needed its tree, routes and ECO again, which did not fit the session. The miss is listed in ``tb/pending``.

.. list-table:: Partition, run 038 against run 043
   :header-rows: 1

   * - Figure
     - Run 038
     - Run 043
   * - setup slack, slow / typical / fast (ns)
     - -0.123 / +0.536 / +0.912
     - -0.036 / +0.581 / +0.914 (shift -0.014 at slow)
   * - hold slack, slow / typical / fast (ns)
     - +0.284 / +0.160 / +0.082
     - +0.236 / +0.135 / +0.048
   * - worst setup path
     - ``spec_data[16]`` to ``u_link.link_data[16]``
     - slot copy to ``u_eq.adjugate_product[0][112]``
   * - placed cells, cell area, utilization
     - 55,647, 709,249 um2, 52.68%
     - 54,526, 712,615 um2, 52.84%
   * - clock latency, skew at the slow corner (ns)
     - 2.062, 0.484
     - 2.574, 0.653
   * - clock-net drivers at the tree
     - not counted
     - no delay cell: 857 ``sg13g2_buf_8``, 29 ``sg13g2_buf_2`` and 22 ``sg13g2_buf_16``
   * - workload power (mW)
     - 27.03
     - 27.32
   * - IR drop
     - 0.08%
     - 0.063% (0.76 mV)

Partition power
---------------

``scripts/power_breakdown.py`` on the partition's sign-off, as in runs 037 and 038:

.. csv-table:: fde_chan by group, mW
   :header: Group, Run 038, Run 043

   clock tree, 5.94, 5.93
   clock gates, 0.07, 0.07
   registers, 6.91, 6.87
   combinational, 11.53, 11.87
   macros, 2.58, 2.58
   total, 27.03, 27.32

The clock tree draws the same with small buffers at its root and branch heads in place of delay cells. The combinational logic gained 0.34 mW, most of it in the Gram and adjugate pools (9.40 and 4.95 mW against 9.07 and 4.88), which the global route's full-length estimate repaired harder. The gates stand open as in run 038 (the pools' 46.8%, the link's 7.8%).

Top
---

.. code-block:: text

   SIGNOFF OPEN fde_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record
   fail fde_chan: build/signoff/fde_chan/report.json says FAIL [open: run 043: the partition's own sign-off fails on setup (fde_chan:slack row)]

Every check of the top passes but ``levels``, which follows the partition. The three misses of run 038 are gone: the scan turn buffers have their supplies (grid, and IR 0.688% on VSS), and no pin is over its slew or capacitance limit (the worst slew is an SRAM input, 0.382 ns against 0.595). Setup is +0.653 ns at the slow corner and hold +0.052 ns at the fast one, and workload power is 116.87 mW against the goal of 139.9. The top's tree has 18 ``sg13g2_buf_2`` ahead of its root and no delay cell; 319 ``sg13g2_buf_8``, 56 ``sg13g2_buf_2`` and 34 ``sg13g2_buf_16`` drive its clock nets, and its register latency is 4.066 ns (run 038: 3.599 with a delay cell at the root), skew 0.211 ns. The hand-off views were written and read back (20 passed, 0 failed).

Mutants at the top came to 29 of 30 and 18 of 20. The new survivor 92 holds the pilot term of a packet or reserved item's next state at 1, so the link takes a second item behind the one that ended a pilot early. The link-wait bench has a case for it since ``05c580c`` (a four-bin pilot without last, ended by two reserved items back to back), which fails on that mutant at C = 6 and 4. It runs on every link, since sign-off's draw mutates one copy's link (here ``u_chan1``). A mutant run of the top on ``7cd8399`` (``signoff run --only design,bench,mutants``) then gives 29 of 30 and 19 of 20, with survivors 28 (the abort item's push) and 106 (a clock gate's ``busy`` term), and 17 of 20 (85%) by the design's own bench alone.

Flat timing
-----------

Each copy extracted with the top's wiring over it, one session for each mode and corner:

.. code-block:: text

   func   slow   setup WNS   -0.043  TNS     -0.190  violations      8   hold WNS    0.254
   func   typ    setup WNS    2.578                                      hold WNS    0.141
   func   fast   setup WNS    3.272                                      hold WNS    0.048
   shift  slow   setup WNS    1.223                                      hold WNS    0.253
   shift  typ    setup WNS    4.005                                      hold WNS    0.141
   shift  fast   setup WNS    5.561                                      hold WNS    0.048
   func   slow  u_chan0  setup worst slack -0.037162
   func   slow  u_chan1  setup worst slack -0.037160
   func   slow  u_chan2  setup worst slack -0.042708
   func   slow  u_chan3  setup worst slack -0.038369

All eight misses are the partition's own adjugate path. P2, under the TopMetal1 band to P3, reads 5.5 ps worse than P0 and P1, and P3 1.2 ps worse. Hold is met everywhere, and the top's own paths keep 1.2 ns in shift mode. The check fails on the partition's miss and is listed in ``tb/pending``.

Own scripts
-----------

.. code-block:: text

   PASS scan_shift_chan, utilization, rc_chan, abstract_compare, scan_shift_top, xstate_rtl, xstate_gates,
        estimator_latency, channels, rc_top, ir_split, margins_chan, margins_top
   FAIL flat_timing     -0.043 ns, the partition's adjugate path (above)
   FAIL antenna_strict  2 gates flagged: ANTENNA FAIL: worst 255.0 (Ant.b_Metal3) at (890.53, 536.16)
   FAIL grt_slack_chan  264 endpoints over the limit, worst 692 ps, mean -213 ps
   FAIL grt_slack_top   453 endpoints over the limit, worst 1,102 ps, mean -390 ps

The strict antenna deck flags two gates inside P2, at (890.5, 534.4) and (890.5, 536.2) um of the top's GDS, at a ratio of 255 on Metal3, where run 038 had none. They lie on nets that reach P2 from the top, which the top's edge diodes are meant to cover. They were not traced to their net in this session. Global-route slack is pessimistic at both levels now that the partition's global route is timed at the full length again. The stage margins hold at both (0 misses), and the timing views match the partition's own timing within 0.01 ns at every corner, so run 038's ``rst_n`` recovery difference is gone.

Not done
--------

* The partition's setup miss was not repaired by a second ECO round, since the top's tree, routes and ECO would have had to follow.
* Release 2.0's one-target run and its ``--release`` runs.
* The top's power breakdown by unit.
