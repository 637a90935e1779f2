Run 011: the top to GDS, and a partial sign-off
===============================================

``make top-final`` on the frozen RTL (``cbdffbc``) with the partition of run 010 (its tree views for the layout, its routed GDS at the merge), 6 threads, with the flow as of ``4de470a``. The top reached GDS with known routing faults. ``signoff run signoff/fde_top.toml --only`` ran the slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics, placement, macros, grid, antenna, structure and crossings checks. The routing, drc, lvs, power, ir and function checks did not fit in the session.

Stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 12,938 cells, four of them partitions and one the pilot-table SRAM
   * - placement
     - 58% of the die with the partitions
   * - clock tree
     - registers at 4.45 ns; one ``dlygate4sd3`` at the root; partitions' clock pins 2.11 to 2.37 ns ahead (2.08 ns needed), the pilot-table SRAM 0.98 ns ahead; 7 to 9 balance buffers a branch; flow's worst slack +0.79 ns setup, +0.05 ns hold
   * - global route
     - 841 overflowing gcells after 30 rounds, passed on to the detailed router; 1,021 antenna diodes at the partitions' pins
   * - detailed route, 8 passes
     - 13,703 violations after the first pass, 477 after the last: 432 TopMetal1 shorts and 16 TopMetal1 spacing errors, nearly all along the channel between P2 and P0 and at link 2's corner
   * - final report, GDS
     - flow's WNS -0.15 ns, TNS -0.69 ns, 88 hold violations; GDS of 95 MB with the four partitions

Three faults of the flow were found on the way and fixed:

* The technology LEF gives TopMetal1 a pitch of 2.28 um for 1.64 um wires at 1.64 um spacing. On those tracks the first detailed route stalled at about 4,200 violations, all TopMetal1 shorts over P0. The top's tracks are now 3.28 um apart (``flow/fde_top/make_tracks.tcl``).
* The global-route stage's incremental passes, after repair and power recovery, take no ``-allow_congestion``, so residual overflow stopped the stage. ``flow/fde_top/grt_pre.tcl`` passes it on, and the top's repair and antenna repair at global route are off for now.
* The final report deletes every obstruction before writing the DEF and stopped on the obstructions that OpenROAD reserves for the L's notch. ``flow/fde_top/final_pre.tcl`` keeps them.

The floorplan itself is the cause of the routing faults. With TopMetal1 at its real pitch, the top has too few tracks where link 2 runs down the 30 um channel between P2 and P0, and where P3's response, configuration and forward wires cross P2 near its west edge, since P3's pins cluster at its west end. The first global route with TopMetal1 at 3.28 um had 1,398 overflowing gcells after 20 rounds and 1,104 after 40, and took a minute a round.

Partial sign-off
----------------

.. code-block:: text

   FAIL  electrical   1 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 103 pins over; worst u_est.rsp_valid[0]$_DFF_PN0_/Q 1065 fF (at most 300)
     fail slew/func/slow_1p08V_125C: 75 pins over; worst u_est.rsp_bad[1]$_DFF_PN0_/SCD 7.274 ns (at most 2.507)
   FAIL  slack        33 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.81555 ns, u_fwd_arb.fwd_ready[1]$_DFF_PN0_/Q to u_fwd_arb.slot0_q[51]$_DFFE_PP_/D; 40 of 2956 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.25281 ns, spec3_valid to u_chan3/spec_valid; 120 of 2938 endpoints miss
   FAIL  antenna      0 of 1 items passed
     fail nets: 94 nets break an antenna rule
   FAIL  macros       10 of 11 items passed
     fail lef/fde_chan: 1 differences from the LEF that the layout was made with: the obstructions on Metal5
   FAIL  structure    5 of 6 items passed
     fail unread_input: 8 unread inputs: fe_rpt_data[10], fe_rpt_data[11], fe_rpt_data[4] ...
   FAIL  crossings    5 of 6 items passed
     fail reset/rst_n: rst_n reaches u_chan0.rst_n, which is no flip-flop ...

Diagnosis, for the next run:

* Electrical and setup: with the global route's repair off, nothing buffered the long response and forward wires after placement, so the estimator drives up to 1 pF. The repair has to come back at global route, once the overflow that stopped its incremental passes is gone.
* Hold at the fast corner on spectrum inputs into P3 and others: the partitions' clock pins run 0.03 to 0.29 ns further ahead than their latency needs, and the ports' hold budget is 0 ns.
* Antennas: the antenna repair at global route was off.
* Macros: the top is laid out with the partition's run-time LEF (obstructions on Metal1 to Metal4) and a top-level Metal5 obstruction over each copy, because FastRoute takes a block's Metal5 obstruction as blocking TopMetal1 (run 006). Sign-off holds the layout to the hand-off LEF, which obstructs Metal5 too.
* Structure: the front-end report's frame number has 12 bits, of which the partitions use 4, so ``fe_rpt_data[11:4]`` are unread by design and need an ``[[allow]]`` entry with that reason.
* Crossings: the reset crossing at the top reaches the partitions' ``rst_n`` pins, which sign-off does not trace into the partition's own reset synchronizer.

Of the project's own scripts at the top, the scan shift simulation passes (11 chains, 12,338 flops with the partitions, exact) the channels are 29.60, 29.92 and 30.00 um, and the four-state simulation on the final netlists of both levels finds no control output unknown over 1,883 ``clk`` edges. The flat timing script fails its own annotation check: after the top's SPEF and the partition's, read once for each copy, 203 drivers are partly annotated. Not run: routing, drc, lvs, power, ir and the function checks at the top, and the IR split, which needs the top's ir.
