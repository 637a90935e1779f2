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

The wires that cross the partitions (links 0 and 1 over P0 and P1, the forward, response and configuration wires to P3 over P2) are routed on Metal2 and Metal4, which the partitions obstruct, and TopMetal1 carries only 4.5% of its capacity. TopMetal1's original resource of 59,102 tracks is what the strips, channels and the corner alone provide (1.05 mm2 at a 2.28 um pitch and 7.2 um gcells give about 64,000), so the global router counts no TopMetal1 capacity over the partitions at all, although the partition's LEF obstructs only Metal1 to Metal5 and its TopMetal1 straps leave about 94% of the layer free. Spreading the link 0 and 1 pins on the notch edge to two TopMetal1 tracks (this run, against an earlier one with the pins straight above the partition pins) changed nothing, which rules out local pin density. Two experiments on this database narrow it down. Removing the partition master's power pin shapes (its TopMetal1 straps) in a scratch session left TopMetal1's original resource at exactly 59,102, so neither the straps nor pin density take the layer. The other global router (``global_route -use_cugr``) also overflows, by 15,336. The partition's LEF obstructs only Metal1 to Metal5 and the top's grid puts no TopMetal1 over a partition, so the capacity is withheld by how the routers treat a block instance. Finding that rule, and giving the router TopMetal1 over the partitions, is the first task of the routing stage.

Not run: the clock tree, routing and every later stage.

``scripts/check_floorplan.py --level top`` passes on this placement: the partitions MY, MY, R0 and R0 with their pins facing south, the pilot-table SRAM facing south with its halo clear, channels of 29.92, 29.60 and 30.00 um, 45 pins on the corner's bottom edge, 83 link pins on each notch edge beside their partition, 57.5% of the core used with the partitions, 31.2% of the corner region's rows, and 1,164 scan flops of 1,164 flops.

