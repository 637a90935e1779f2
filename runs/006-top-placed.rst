Run 006: top level placed with the partition's placed views
===========================================================

Commit ``60a7875``, ``make top-dplace``, 4 threads, slow corner with scan flops, clock gates, 5% OCV and 250 ps of setup uncertainty, ideal clocks. The four partition copies use the placed LEF and Liberty views of run 005, written one corner a session, with an ideal clock (the placed partition has no clock tree yet).

The first top placement (commit ``b90808f``, with the views of run 003) reached WNS -0.23 ns, TNS -1.15 ns, the worst paths being the estimator's 16-bit products (``u_est.product_rr_q[22]``). With the setup repair after resizing, as in run 005:

.. code-block:: text

   Placed cells: 14820, area 196044 um2
   Design area 8467764 um^2 57% utilization.
   wns max 0.00
   tns max 0.00
   Endpoints under the placement margin of 0.85 ns: 5

Synthesis gave 12,994 cells, 4 of them partitions and one the pilot-table SRAM. The corner region (1,280 x 500 um) has no overflowing global-route gcell, so finding R10 holds at this stage.

Global route
------------

The report's trial global route overflows over the partitions:

.. code-block:: text

   Metal2           92268         66364           71.93%             1 /  4 / 32478
   Metal4          228176         61735           27.06%             2 /  6 / 22362
   TopMetal1          38695          1891            4.89%             0 /  2 / 31
   Overflowing gcells by region: u_chan0 4448 u_chan2 6842 u_chan3 97 {channels and strips} 335 u_chan1 958

The wires that cross the partitions (links 0 and 1 over P0 and P1, the forward, response and configuration wires to P3 over P2) are routed on Metal2 and Metal4, which the partitions obstruct, and TopMetal1 carries only 4.9% of its capacity. TopMetal1's original resource of 59,102 tracks is what the strips, channels and the corner alone provide (1.05 mm2 at a 2.28 um pitch and 7.2 um gcells give about 64,000), so the global router counts no TopMetal1 capacity over the partitions at all, although the partition's LEF obstructs only Metal1 to Metal5 and its TopMetal1 straps leave about 94% of the layer free. Spreading the link 0 and 1 pins on the notch edge to two TopMetal1 tracks (this run) changed nothing, which rules out local pin density. Finding how the router derives a block's TopMetal1 capacity, and giving it the free tracks, is the first task of the routing stage.

Not run: the clock tree, routing and every later stage.
