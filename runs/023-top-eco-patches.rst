Run 023: the top with the ECO's database written before its last extraction
===========================================================================

Run 021 again from its routed database (``5_3_fillcell.odb``), with the ECO of
``defd87e``: the same repair, legalization and route as in run 021, and the database
written before the last extraction, so that the wires keep their patches. 6 threads.

The ECO repeated run 021's figures exactly, as a fixed thread count should: before it,
setup +0.48 ns and hold -0.27 ns on extracted parasitics; 24 buffers, 1 resized cell and
42 hold buffers; 1,150 nets with new or moved pins; 0 router violations after 13 passes,
27 antenna nets, then 2, to 0; after it, setup +0.49 ns and hold -0.12 ns, with
``output1238/A`` at 2.94 ns of slew. 48.3 minutes, then 1.8 minutes for the final stage.

Sign-off (``signoff run signoff/fde_top.toml -j 8 --record``, 18.3 minutes) gives
**SIGNOFF OPEN**: 27 checks passed, and all that fails is on the pending list.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 021
     - Run 023
   * - setup, functional: slow, typical, fast
     - +0.513, +3.435, +4.021 ns
     - the same
   * - setup, shift: slow, typical, fast
     - +2.812, +4.936, +6.061 ns
     - the same
   * - hold, both modes: slow, typical, fast
     - +0.094, -0.011, -0.119 ns
     - the same: at the fast corner ``u_est.rsp_addr[7]`` to P3 and the pilot SRAM's ``A_DIN[2]`` (2 endpoints), at the typical corner that SRAM pin
   * - slew at the slow corner
     - 4 pins, 3.285 ns against 2.507
     - the same
   * - routing check
     - 9,901 minimum-area and 10 spacing faults
     - passes
   * - DRC, the kit's main rules
     - 4 M2.b
     - 0, in 18 minutes (the partitions are black boxes, passed at their own level in run 019)
   * - LVS, antennas, clocks
     - pass
     - pass
   * - IR drop, power on the workload
     - VDD 0.57%, 172.6 mW
     - VDD 0.572%, VSS 0.105%; 172.6 mW
   * - levels
     - passes but for a stale pending row
     - passes
   * - macros
     - the LEF's Metal5 obstructions (pending)
     - the same

The project's own scripts on this top and run 019's partition:

.. code-block:: text

   func   slow   setup WNS    0.067  TNS      0.000  violations      0   hold WNS    0.094  TNS      0.000  violations      0
   func   fast   setup WNS    3.485  TNS      0.000  violations      0   hold WNS   -0.094  TNS     -0.169  violations      2
   shift  slow   setup WNS    0.911  TNS      0.000  violations      0   hold WNS    0.094  TNS      0.000  violations      0
   shift  fast   setup WNS    5.257  TNS      0.000  violations      0   hold WNS   -0.094  TNS     -0.169  violations      2
   FLAT TIMING FAIL: timing missed

   SCAN SHIFT PASS: 11 chains, 12338 flops, 0 misses
   four-state simulation on both final netlists: 0 unknown on 20 control outputs over 1,883 clk edges
   CHANNELS PASS: 0 misses
   IR PASS: partition 0.088% and top 0.572%, together 0.660%
   FAIL Metal2 C: error +7.17%; FAIL Metal3 C: +5.49%; ok Metal4 C: -3.97%; FAIL Metal5 C: -11.66%; TopMetal1: 9 nets, too few to judge
   GRT FAIL: 438 of 500 endpoints over 150 ps, worst 1,918 ps, mean +78 ps
   MARGINS PASS: 0 misses

The flat hold misses are the two that sign-off reports at the top: ``u_est.rsp_addr[7]``
to ``u_chan3/u_resp.write_addr[7]`` (-0.094 ns) and ``u_cfg_dec.table_data[2]`` to the
pilot SRAM (-0.075 ns). What is left at the top has two causes, both in the ECO: its
legalization moves neighbours whose nets the incremental global route then routes
differently (run 021), and locking them stopped the antenna repair's route (run 022); and
the typical corner, where the SRAM pin misses by 11 ps, is not among the corners that the
flow repairs (slow and fast).
