Run 006: top level placed with the partition's placed views
===========================================================

Commit ``77cedeb``, ``make top-dplace``, 4 threads, slow corner with scan flops, clock gates, 5% OCV and 250 ps of setup uncertainty, ideal clocks. The four partition copies use the placed LEF and Liberty views of run 005, written one corner a session, with an ideal clock (the placed partition has no clock tree yet).

The first top placement (commit ``b90808f``, with the views of run 003) reached WNS -0.23 ns, TNS -1.15 ns, the worst paths being the estimator's 16-bit products (``u_est.product_rr_q[22]``). With the setup repair after resizing, as in run 005, and the link 0 and 1 pins spread on the notch edge:

.. code-block:: text

   Placed cells: 14897, area 197432 um2
   Design area 8469152 um^2 58% utilization.
   wns max 0.00
   tns max 0.00
   Endpoints under the placement margin of 0.85 ns: 15

Synthesis gave 12,994 cells, 4 of them partitions and one the pilot-table SRAM. The corner region (1,280 x 500 um) has no overflowing global-route gcell, so finding R10 holds at this stage.

Global route
------------

The report's trial global route overflows over the partitions:

.. code-block:: text

   Metal2           92268         65770           71.28%             1 /  4 / 30859
   Metal4          228176         64726           28.37%             1 /  6 / 24464
   TopMetal1          38695          1736            4.49%             0 /  2 / 52
   Overflowing gcells by region: u_chan0 4803 {channels and strips} 531 u_chan2 6668 u_chan3 79 u_chan1 959

The wires that cross the partitions (links 0 and 1 over P0 and P1, the forward, response and configuration wires to P3 over P2) are routed on Metal2 and Metal4, which the partitions obstruct, and TopMetal1 carries only 4.5% of its capacity. TopMetal1's original resource of 59,102 tracks is what the strips, channels and the corner alone provide (1.05 mm2 at a 2.28 um pitch and 7.2 um gcells give about 64,000), so the global router counts no TopMetal1 capacity over the partitions at all, although the partition's LEF obstructs only Metal1 to Metal5 and its TopMetal1 straps leave about 94% of the layer free. Spreading the link 0 and 1 pins on the notch edge to two TopMetal1 tracks (this run, against an earlier one with the pins straight above the partition pins) changed nothing, which rules out local pin density. Experiments in scratch sessions on this database found the cause. Deleting a library master's shapes with ``odb::dbBox_destroy`` does nothing, so an earlier experiment that seemed to remove the partition's TopMetal1 straps removed nothing. With edited copies of the partition's LEF swapped onto the four instances instead, TopMetal1's original resource is:

.. list-table::
   :header-rows: 1

   * - Partition LEF
     - TopMetal1 original resource
   * - obstructions on Metal1 to Metal5, as written
     - 59,102
   * - no obstructions
     - 518,367
   * - obstruction on Metal5 alone
     - 59,102
   * - obstructions on Metal1 to Metal4
     - 518,367
   * - Metal1 to Metal5, macro class COVER in place of BLOCK
     - 518,367
   * - without the VDD and VSS straps
     - 59,239

So FastRoute takes a BLOCK macro's Metal5 obstruction as blocking TopMetal1 too, and the track grid, the straps, the placement status and the top's own grid are not the cause. Moving the Metal5 obstruction from the LEF to a top-level obstruction over each partition gives TopMetal1 518,367 tracks and cuts the first-pass overflow from 62,468 to 7,027 (``global_route -congestion_iterations 0 -allow_congestion``); CUGR is not helped. The plan asks for a partition LEF that obstructs Metal1 to Metal5, and sign-off holds the top to the LEF it was built with, so the fix (a LEF change, a run-time view, or a ``tool:`` row) is decided with the routing stage. The overflow above is unchanged until then.

``scripts/check_floorplan.py --level top`` passes on this placement: the partitions MY, MY, R0 and R0 with their pins facing south, the pilot-table SRAM facing south with its halo clear, channels of 29.92, 29.60 and 30.00 um, 45 pins on the corner's bottom edge, 83 link pins on each notch edge beside their partition, 57.5% of the core used with the partitions, 31.2% of the corner region's rows, and 1,164 scan flops of 1,164 flops.

