Run 009: the top's global route on the development partition
=============================================================

Development runs of ``make top-grt`` in a scratch checkout, on the RTL of ``2d89c91`` and the partition views of run 007's clock tree, 3 to 4 threads. They decided the top's pin placement for link 2 and its global-route settings.

With the partition's run-time LEF (obstructions on Metal1 to Metal4) and a top-level Metal5 obstruction over each copy in its place, FastRoute sees TopMetal1 over the partitions (518,367 tracks, against 59,102 in run 006). The first route still failed:

.. code-block:: text

   Metal2           92268         34046           36.90%             1 /  2 / 367
   Metal3          163268         60402           37.00%             3 /  0 / 179
   Metal5          282387         55083           19.51%             3 /  0 / 2345
   TopMetal1         339076         62048           18.30%             0 /  2 / 33
   Total          1105175        251759           22.78%             7 /  8 / 2972
   [ERROR GRT-0116] Global routing finished with congestion.

Sorted by place, 1,692 of the overflowing gcells lay over the west part of P0 and 466 over the east edge of P2, all horizontal, where the partitions leave no horizontal layer. They are the wires of link 2. Its 83 pins stood on the vertical notch edge, and every wire had to turn down in the 20 um strip between P2 and that edge, which holds about 40 tracks a layer.

Two changes, judged by global route alone in scratch sessions and then together in a full run:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
   * - none (stock adjustments: 0.65 on Metal2, 0.5 on Metal3, 0.15 above)
     - 2,972
   * - adjustments 0 on every layer
     - 245, all at the link 2 corner
   * - adjustments 0.15 on Metal2 and 0 above, half of link 2 on the horizontal notch edge
     - 49 (46 on Metal5, 3 on TopMetal1), along the channel between P2 and P0

The top holds about 15,000 cells in a die of 9.3 mm2, so spare capacity for cell pins matters only on Metal2, and the partition keeps its own adjustments. Half of link 2 now lands on the horizontal notch edge from the inner corner (``flow/fde_top/pins.tcl``), and link 0's pins start 45 um further east to make room.

The remaining 49 gcells belong to nine nets near the channel. The top's global route now negotiates for up to 100 iterations and then passes what is left to the detailed router, whose DRC count judges it (``flow/fde_top/route.mk``).

The clock-tree stage of the same runs put the partitions' clock pins 1.94 to 2.98 ns ahead of the top's registers, for a partition latency of 2.07 ns, and the pilot-table SRAM 3.1 ns ahead, for 0.8 ns wanted. The branches nearer the clock pin therefore ran up to 2.3 ns further ahead than needed, which would have cost hold buffers on every partition output and on the SRAM's read data. Each branch now gets buffers at its start until it is within 0.3 ns of its target (commit ``112884c``).
