Run 014: the top on the routed partition's views, and its first full sign-off
=============================================================================

``make top-final`` on the frozen RTL (``cbdffbc``) with the partition of run 012, 6 threads,
then ``signoff run signoff/fde_top.toml -j 6``, the first run of every check at the top.
Placement used the partition's tree views, as before. The clock tree and every later stage
used the routed partition's views (``5fc36e7``), which the run-011 top had not had. The
floorplan is run 011's, whose routing faults run 013 traces.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis, floorplan, placement
     - 7
     - as run 011; 1,298 overflowing gcells in the placement's global route
   * - clock tree and repair
     - 3.7
     - partitions' clock pins 2.12 to 2.35 ns ahead of the top's registers, 0.21 to 0.28 ns more than their latency needs; 25 hold buffers; flow's worst setup slack +1.00 ns
   * - global route
     - 8.2
     - 879 overflowing gcells after 30 rounds; 1,021 antenna diodes at the partitions' pins; repair off, as in run 011
   * - detailed route, 8 passes
     - 18.9
     - 12,136 violations after the first pass, 532 after the last (504 shorts, 28 spacing), nearly all on TopMetal1 over P2 and P0
   * - fill, extraction, final report, GDS
     - 3
     - flow's worst setup slack -0.48 ns

Sign-off
--------

Every check ran; DRC took 100 minutes of the run's 110. From its log:

.. code-block:: text

   PASS  lock, design, size, equiv, placement, bench, grid, parasitics, coverage, corners,
         power, constrained, exceptions, sdc, gatesim, rtl, ir, mutants
   FAIL  slack        34 of 40 items passed
     fail setup/func/slow_1p08V_125C: -1.0747 ns, spec0_data[8] to u_chan0/spec_data[8]; 39 of 2956 endpoints miss, by 14.39 ns in all
     fail hold/func/typ_1p20V_25C: -0.016346 ns, spec3_last to u_chan3/spec_last; 5 of 2938 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.20968 ns, spec3_data[26] to u_chan3/spec_data[26]; 34 of 2938 endpoints miss
   FAIL  electrical
     fail slew/func/slow_1p08V_125C: 201 pins over; worst antenna_diode_256/A 6.258 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 173 pins over; worst input1002/X 920.2 fF (at most 300)
     fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_fe_clk/X 16 (at most 8)
   FAIL  antenna: 66 nets break an antenna rule
   FAIL  routing      4 of 12 items passed
     fail rules/Short/TopMetal1: 481 ...
     fail shorts: 312 shorts: net1097 to net1260 on Metal2 at 1279.200 2156.280 um ...
   FAIL  lvs          10 of 12 items passed
     fail shorts: 3 shorts: VDD [_11691_/VDD (2349.36, 66.15)] with VSS [_11691_/VSS (2349.36, 66.15)] with net1044 ...
     error inside/fde_chan: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  macros: lef/fde_chan, the obstructions on Metal5
   PASS  ir: 0.10% (1.15 mV) on VDD, 0.08% on VSS, against 1.0%
   FAIL  drc          3 of 7 items passed, 6033 s
     fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1287.29, 2167.01) in fde_top
     fail rule/TM1.b: 19 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.' at (1121.66, 1653.21) in fde_top ...
     fail rule/TM2.bR: 2 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 um ...' at (649.00, 2146.04) in fde_top, (649.00, 3770.99) in fde_top
     fail rule/metal1_pin_Offgrid: 10240 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (1223.17, 3592.20) in fde_top ...
   FAIL  levels: fde_chan: no run of its own has judged this GDS
   ERROR record: runs/signoff.csv has no row for fde_top: run once with --record, and commit it
   figures: ... power_mw=11.673 period_ns=8.333 setup_slack_ns=-1.0747 hold_slack_ns=-0.21359
   SIGNOFF FAIL fde_top (not signed off): 19 passed; failed: structure, crossings, routing, drc, lvs, slack, clocks, levels, record; open: macros, antenna, electrical

Structure, crossings and clocks failed only on pending rows that no longer applied, which
have left the list. Power counts the top's own cells only (11.7 mW), since the partition's
sign-off had not finished when this run started; run 015, on the same partitions, gives
167.8 mW, of which 156.8 mW in the partitions.

The 10,240 off-grid Metal1 pins are all inside the kit's SRAM cells in the partitions,
2,560 in each copy. The kit's own GDS holds 795 such shapes in
``RM_IHPSG13_1P_512x64_c2_bm_bist`` and 513 in the 512x32 (counted with KLayout's Python
module). Sign-off treats the kit's SRAMs as black boxes at the level that places them, and
the partition's DRC passes, but at the top it checks them inside the partition. The
pending row for this rule starts with ``tool:``. The two TopMetal2 faults are in the top's
own grid, the other spacing faults come with the routing faults. The levels check waits for
a partition run that passes, and the record check for a recorded run of the top.

The project's own scripts on this run: scan shift passes (11 chains, 12,338 flops), the
four-state simulation on the final netlists passes, the channels are 29.60, 29.92 and
30.00 um, and flat timing runs in full for the first time (the annotation fix of ``7a14a61``)
and fails: functional setup -1.975 ns at the slow corner on 41 endpoints and hold -0.093 ns
at the fast corner on 19. The RC check finds the top's channels 23% to 34% above the
set-up's capacitance on Metal2 to Metal4, and the global-route slack 775 ps better than
sign-off's on average (423 of 500 endpoints over 150 ps).

Three rows of the pending list no longer fail and leave it: the structure row
(``fe_rpt_data[11:4]`` now has its ``[[allow]]`` entry), the reset crossing at the
partitions' ``rst_n`` (now an entry of its own, scheme ``other``) and the clock slew of
run 011's estimator registers.

Hold at the fast corner improved from -0.253 ns on 120 endpoints to -0.210 ns on 34, all
on P3's spectrum inputs, whose wires from the notch are the shortest. Setup and the
electrical limits are no better than in run 011: the port buffers of the links are single
``sg13g2_buf_1`` cells, and the congestion detours give them up to 920 fF of wire
(``input1002/X``, ``input1003/X``), against a placement estimate that stayed under the
limits. The flat run of the project's script shows the same path, ``spec0_data[8]`` into
P0, with 3.53 ns in its port buffer.

Run 015 puts the global route's repair back.
