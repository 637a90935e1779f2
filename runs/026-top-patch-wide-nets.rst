Run 026: the patch stage with wide wires on the nets that their own wire holds over the slew limit
==================================================================================================

``make top-final`` from run 023's ECO database (``5_4_eco.odb``), with the patch stage
of run 025 and one addition: each net with a pin over its slew limit on the stage's
first extraction gets a non-default rule of double width and spacing on Metal2 to
Metal5 (``PATCH_WIDE``), and its driver is disconnected and connected again, so that
the incremental global route routes it afresh under that rule. 6 threads.

.. code-block:: text

   ECO patch: before the repair, on extracted parasitics
   worst slack max 0.51
   worst slack min -0.12
   patch: net1237 routed again with double width and spacing on Metal2 to Metal5
   patch: net9555 routed again with double width and spacing on Metal2 to Metal5
   patch: net9275 routed again with double width and spacing on Metal2 to Metal5
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0038] Inserted 28 buffers in 41 nets.
   patch: antenna_diode_899/A over its slew limit, driver place9556 from sg13g2_buf_4 to sg13g2_buf_8
   patch: antenna_diode_958/A over its slew limit, driver place9276 from sg13g2_buf_4 to sg13g2_buf_8
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   patch: 51 cells added, resized or moved by the repair, 17496 locked

The repair is run 025's: 28 buffers (``sg13g2_buf_8``) for slew and capacitance, 7
resized cells, 2 larger drivers and 14 hold cells (``sg13g2_dlygate4sd3_1``); the
changed cells moved 0 to 167 um in legalization, and the incremental global route
finished without congestion. The detailed route took 15 passes to 0 violations (17,563
after the first), one of them 20 minutes on a single tile; then 22 antenna nets, 30
diodes and 7 passes to 0 again, and 0 antenna violations. 62 minutes in all, then 1
minute for the stage's report in its own session and 5 for the final stage.

The wide nets still wander: ``net9555`` has 3,102 um of Metal5 and 1,014 um of TopMetal1
(run 025: 3,130 and 887), and ``net9275`` now 3,896 um of Metal5. At double width their
far ends stay under the slew limit.

The stage's report on its own extraction (corner-scaled capacitance, the level's SDC):

.. code-block:: text

   ECO 5_5_patch: after the route, on extracted parasitics
   worst slack max 0.51
   worst slack min 0.03
   tns max 0.00

with no pin over its slew or capacitance limit. Sign-off
(``signoff run signoff/fde_top.toml -j 8 --record``) then passed every check; its
verdict was FAIL only on the pending rows for hold, slew and the macros' LEF, which
had nothing left to cover. Those rows and the flat-timing row came out of
``signoff/pending``, and sign-off ran again in full (``--record``, 24 minutes):

.. code-block:: text

   SIGNOFF PASS fde_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 023
     - Run 026
   * - setup, functional: slow, typical, fast
     - +0.513, +3.435, +4.021 ns
     - +0.513, +3.330, +3.921 ns
   * - setup, shift: slow, typical, fast
     - +2.812, +4.936, +6.061 ns
     - +2.776, +4.906, +6.040 ns
   * - hold, functional: slow, typical, fast
     - +0.094, -0.011, -0.119 ns
     - +0.374, +0.201, +0.033 ns (``u_est.rsp_data[58]`` into P0)
   * - hold, shift: slow, typical, fast
     - +0.094, -0.011, -0.119 ns
     - +0.327, +0.183, +0.033 ns
   * - electrical
     - 4 slew pins over
     - passes; worst slew at the slow corner 0.502 ns against 0.595 ns (the pilot SRAM's ``A_DIN[9]``), worst capacitance 293.4 fF against 300 fF
   * - macros
     - the LEF's Metal5 obstructions
     - passes
   * - DRC, LVS, routing, antennas, clocks
     - pass
     - pass
   * - IR drop, power
     - VDD 0.572%, VSS 0.105%; 172.6 mW
     - VDD 0.575%, VSS 0.104%; 172.6 mW
   * - cell area
     - 236,645 um2
     - 237,728 um2

The project's own scripts on this top and run 019's partition:

.. code-block:: text

   func   slow   setup WNS    0.067  TNS      0.000  violations      0   hold WNS    0.286  TNS      0.000  violations      0
   func   fast   setup WNS    3.374  TNS      0.000  violations      0   hold WNS    0.015  TNS      0.000  violations      0
   shift  slow   setup WNS    0.855  TNS      0.000  violations      0   hold WNS    0.286  TNS      0.000  violations      0
   shift  fast   setup WNS    5.239  TNS      0.000  violations      0   hold WNS    0.015  TNS      0.000  violations      0
   FLAT TIMING PASS

   SCAN SHIFT PASS: 11 chains, 12338 flops, 0 misses
   four-state simulation on both final netlists: pass
   CHANNELS PASS: 0 misses
   IR PASS: partition and top together 0.663%
   FAIL Metal2 C: +8.82%; ok Metal3 C: +4.08%; ok Metal4 C: +1.15%; FAIL Metal5 C: -13.05%; TopMetal1: 9 nets, too few to judge
   GRT FAIL: 427 of 500 endpoints over 150 ps, worst 1,541 ps, mean +21 ps
   MARGINS PASS: 0 misses

The flat hold minimum at the fast corner is ``u_fwd_arb.slot1_q[112]`` to ``scan_out[9]``
(+0.015 ns); the next is inside P0 (+0.052 ns, the partition's own).
