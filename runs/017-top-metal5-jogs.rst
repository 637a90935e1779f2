Run 017: the top with Metal5 over the partitions' logic
=======================================================

The top on run 016's partition, whose abstract leaves Metal5 free over the logic. The top
puts the partition's 19,595 Metal5 rectangles into its own database as obstructions over
each copy (``flow/fde_top/macros.tcl``), and its router keeps reading the run-time LEF
without them, as before. Other changes against run 015: the top's own capacitance fit
(``flow/setup/wires.py``, from run 014's extraction), a hold margin of 0.1 ns, antenna
repair after the full global route and after detailed routing, 20 detailed passes in place
of 8, the fe_clk root's 16 loads split behind two buffers, two registers taken off trunk
nets, and the narrow TopMetal2 pieces removed. Flow of ``1e8cf85``, from synthesis, with
the final stage of ``876ae3f`` (see below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 014 or 015
     - Run 017
   * - placement probe, 10 rounds of global route
     - 1,298 overflowing gcells (run 013)
     - 53
   * - global route, 30 rounds
     - 879 (run 014), 896 (run 015)
     - 1; after the repair and the full global route, 0
   * - repair at global route
     - 180 buffers, 18 hold buffers (run 015)
     - 187 buffers in 169 nets, 24 hold buffers; flow's slack after the full global route and 76 antenna diodes -0.16 ns setup, -0.12 ns hold
   * - detailed route
     - 532 and 524 violations after 8 passes
     - 0 after 7 passes; the antenna repair's 39 diodes took a second router run, also to 0 (34.8 minutes in all)
   * - final report
     - flow's worst setup slack +0.20 ns (run 015)
     - +0.86 ns

The first final report stopped on the grid's connectivity check (PSM-0069): the floorplan
had removed the narrow TopMetal2 pieces' stripes and vias, but not the supply pin shapes on
them. The step moved to the final stage (``flow/fde_top/final_pre.tcl``, ``876ae3f``), which
removes the six pin shapes, and the final stage was run again on the same routed database.
A clean build runs the whole step there.

Sign-off (``signoff run signoff/fde_top.toml --record``, 12 jobs):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 014 (run 015 where given)
     - Run 017
   * - setup, slow, functional
     - -1.075 ns, 39 endpoints (run 015: -0.357 ns, 17)
     - passes
   * - hold, fast, both modes
     - -0.210 ns, 34 endpoints (run 015: -0.184 ns, 90)
     - -0.180 ns, 48 endpoints in the functional mode and 53 in shift (``u_est.rsp_data[39]`` to P3)
   * - slew and capacitance
     - 201 and 173 pins (run 015: 24 and 46)
     - 26 and 3 pins at the slow corner
   * - antennas
     - 66 nets (run 015: 64)
     - passes
   * - routing check
     - 312 shorts (run 015: 295)
     - passes
   * - clocks (fanout and slew of the trees)
     - the fe_clk root at a fanout of 16 (run 015)
     - passes
   * - DRC, the kit's main rules
     - 100 minutes: 19 TopMetal1, 1 Metal2 and 2 TopMetal2 spacing faults, 10,240 off-grid Metal1 pins inside the partitions' SRAMs
     - 20 minutes, 0; the partitions are black boxes that passed at their own level (run 016)
   * - LVS
     - 3 shorts (run 015: 1)
     - clean
   * - IR drop, power on the workload
     - 0.10%, 167.8 mW (run 015)
     - 0.60% (7.2 mV in the channel under P3, which lost its narrow TopMetal2 piece), 170.0 mW
   * - levels
     - the partition's sign-off fails
     - the partition's sign-off fails (run 016)

Verdict SIGNOFF FAIL: hold, electrical and levels, plus pending rows for setup, antennas,
routing, LVS, DRC and the record that no longer failed, which have left the list. The
``tool:`` row for the off-grid SRAM pins is among them: signoff 1.6d checks a partition
whose own DRC and LVS passed as a black box. The routing failures of runs 011 to 015 are
gone with the overflow. The electrical misses
left have one cause. ``grt_pre.tcl`` puts an antenna diode beside every partition input
before global routing. When the repair at global route then puts a hold buffer ahead of a
partition input, the diode stays on the driver's side, and the driver's net still runs all
the way to the diode beside the pin. ``u_est.rsp_data[44]`` so drives 1,025 fF (at most
600): its net runs from the estimator to P2's pin, to a hold buffer halfway up the channel
between P2 and P0, and on to the diode beside P3's pin, which sees 4.7 ns of slew. The hold
misses are on the same P3 inputs, behind the same hold buffers; the repair met hold there
(+0.10 ns), but the flow's estimate after the full global route that follows it read
-0.12 ns, so their cause is not settled. Moving each diode onto the net of the pin it guards after
the repairs stopped the global-route stage, and is not in the flow (run 018).

The project's own scripts on this run and run 016's partition:

.. code-block:: text

   func   slow   setup WNS   -0.233  TNS     -9.361  violations    124   hold WNS    0.307
   func   fast   setup WNS    3.423  TNS      0.000  violations      0   hold WNS   -0.161  violations 28
   shift  slow   setup WNS    0.050  TNS      0.000  violations      0   hold WNS    0.267
   shift  fast   setup WNS    5.007  TNS      0.000  violations      0   hold WNS   -0.161  violations 28
   FLAT TIMING FAIL: timing missed

   ok   Metal2 C: estimated 0.19035 fF/um, extracted 0.18541 fF/um, error +2.67%
   ok   Metal3 C: estimated 0.20357 fF/um, extracted 0.19524 fF/um, error +4.27%
   ok   Metal4 C: estimated 0.19309 fF/um, extracted 0.19589 fF/um, error -1.43%
   FAIL Metal5 C: estimated 0.16447 fF/um, extracted 0.17973 fF/um, error -8.49%
   FAIL TopMetal1 C: estimated 0.21697 fF/um, extracted 0.12081 fF/um, error +79.59%, 10 nets

The flat setup miss is the partition's own (31 endpoints in each of the four copies). Scan
shift passes on 11 chains of 12,338 flops, the four-state simulation passes on the RTL and
on both final netlists, and the channels between partitions pass.
