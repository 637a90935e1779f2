Run 025: the patch stage's first run on run 023's ECO database
==============================================================

The new patch stage (``flow/common/eco_patch.tcl``) ran in a scratch work folder on run
023's ECO database (``5_4_eco.odb``), with the settings that ``flow/fde_top/top.mk``
gives it: slow, typical and fast corners, capacitance scaled by 1.12 and 0.88 at the
slow and fast corners, the level's SDC read again after the extraction, a hold margin
of 0.06 ns and a largest legalization move of 250 um. 6 threads.

Two earlier starts stopped before the route. The first, with a largest move of 60 um
and cells moved beyond it put next to their drivers, stopped on a hold buffer that
legalization then took 68 um from its driver. That rule went, and the limit became a
stop for moves like run 022's 484 um.

What the stage did:

.. code-block:: text

   ECO patch: before the repair, on extracted parasitics
   worst slack max 0.51
   worst slack min -0.12
   output1238/A                            2.51    3.29   -0.78 (VIOLATED)
   antenna_diode_577/A                     2.51    3.29   -0.78 (VIOLATED)
   antenna_diode_958/A                     2.51    2.58   -0.07 (VIOLATED)
   antenna_diode_899/A                     2.51    2.57   -0.07 (VIOLATED)
   [INFO RSZ-0038] Inserted 28 buffers in 41 nets.
   patch: antenna_diode_899/A over its slew limit, driver place9556 from sg13g2_buf_4 to sg13g2_buf_8
   patch: antenna_diode_958/A over its slew limit, driver place9276 from sg13g2_buf_4 to sg13g2_buf_8
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   patch: 51 cells added, resized or moved by the repair, 17496 locked

Legalization moved the changed cells 0 to 167 um (buffers that the repair had put over
a partition went to a channel), and the incremental global route, without
``-allow_congestion``, finished without congestion. The detailed route reached 0
violations, found 25 antenna nets, put in 38 diodes, and reached 0 violations again;
0 antenna violations after that. About 53 minutes. The stage's own extraction then read setup
+0.47 ns, hold +0.02 ns and one pin over its slew limit, and the process stopped with
signal 11 inside that report, after it had written ``5_route.odb``. The same report in
a fresh session on that database ran clean, so the report now runs in a session of its
own (``flow/common/eco_report.tcl``).

The database went through the final stage, with the partition's Metal5 obstruction
moved into its master (``flow/fde_top/final_pre.tcl``), and through sign-off
(``signoff run signoff/fde_top.toml -j 8``, not recorded):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 023
     - Run 025
   * - setup, functional: slow, typical, fast
     - +0.513, +3.435, +4.021 ns
     - +0.474, +3.440, +4.011 ns
   * - hold, functional: slow, typical, fast
     - +0.094, -0.011, -0.119 ns
     - +0.368, +0.195, +0.019 ns; the shift mode the same at the fast corner
   * - slew at the slow corner
     - 4 pins over
     - 1 pin: ``antenna_diode_899/A`` at 2.57 ns against 2.507
   * - macros
     - the LEF's Metal5 obstructions
     - passes
   * - DRC, LVS, routing, antennas
     - pass
     - pass
   * - IR drop, power
     - VDD 0.572%, 172.6 mW
     - VDD 0.575%, VSS 0.108%; 172.6 mW

Sign-off's verdict was FAIL only because the pending rows of hold and the macros' LEF
had nothing left to cover, and its record check found the excepted endpoints at 864
against the 862 recorded.

The slew pin sits on ``net9555``, from ``place9556`` (now ``sg13g2_buf_8``) below P2 to
P3's ``fwd_ready``. Its route has 3,130 um of Metal5, 887 um of TopMetal1 and 155 vias
for 1.7 mm of distance: no TopMetal1 track over P2 was free along the way, and the net
wanders from column to column on Metal5, which is 0.2 um wide. Its wire holds 0.75 pF,
against 0.30 pF on ``net9275``, whose route takes TopMetal1 across P2. The driver's own
output slew is 0.18 ns, so a larger driver does not help. Run 026 gives such nets
double width and spacing on Metal2 to Metal5.
