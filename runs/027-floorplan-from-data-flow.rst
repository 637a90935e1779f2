Run 027: the floorplan from the data flow, to the partition's views and the top's global route
=============================================================================================

The first build on the present floorplan (commits ``deda281`` to ``32abfef``): the
partition at 1,280 x 1,644 um with the link pins on its east edge and the corner
interfaces on its south edge, the top as an L of 3,900 x 3,868 um, a clock tree of
``sg13g2_buf_8``, the link registers set down beside their pins, and the per-layer
capacitance refitted by length. The partition ran on 8 threads in
``build/fde_chan_r27`` and the top on 6 in ``build/fde_top_r27``.

The machine was shut down while the top was in detailed routing and the partition's
sign-off was running. Neither finished, and the build folder did not survive, so the
figures below are the ones read during the run. Run 028 repeats the whole build from
a clean checkout.

Partition
---------

The partition reached its final database and its views at each corner. Stage times
were 1.3 minutes for synthesis, 1.2 for the floorplan, 7.4 for global placement, 2 for
repair, 1.8 for detailed placement, 6.8 for the tree, 21.2 for global route and 23.0
for detailed route, which ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 027
   * - placement, worst slack (``scan_out``)
     - -1.008 ns
     - -0.440 ns
   * - placement, endpoints under the 0.85 ns margin
     - 546
     - 538
   * - after the tree: setup, hold
     -
     - +0.18 ns, 0.00 ns
   * - global route after repair: setup, hold
     -
     - -0.019 ns, +0.080 ns
   * - utilization after global route
     - 54.35% (routed)
     - 52.56% (1,087,004 um2)

The views' mean register latency was 2.083 ns at the slow corner, 1.320 at typical and
0.893 at fast.

Top
---

The placement's trial global route overflowed in 6 gcells (run 026: 54), with
1,540,569 um of wire (2,025,820), and demand of 19,274 on TopMetal1 (43,752) and
27,586 on Metal5 (39,167). The floorplan check passed with channels of 29.92, 29.60
and 29.70 um. The tree took 2.5 minutes and global route 3.9 (run 021: 42.6), with
0 overflow, setup +0.093 ns after the repair and 22 diodes at the partitions' edges.
The worst hold, -0.15 ns, was on the flow's test-mode removal path only, which
sign-off does not time in either mode.

Not run
-------

The top's detailed route, ECO and final stage, both sign-offs and the project's own
scripts. No figure of this run reaches the README's table.
