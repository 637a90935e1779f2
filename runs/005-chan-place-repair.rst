Run 005: partition with setup repair after the placement's resizing
===================================================================

Commit ``60a7875``, ``make chan-abstract``, 4 threads, slow corner with scan flops, clock gates, 5% OCV and 250 ps of setup uncertainty, ideal clocks, partition 1,280 x 1,600 um. This is the partition that the top level of run 006 places.

Run 003 missed by 0.46 ns on a Gram operand path, 0.86 ns of it in one ``o21ai_1`` that drove 65 fF with 1 ns of slew. The placement's resizing repairs slew and capacitance limits only, so ``flow/common/place_repair.tcl`` now follows it with a setup repair of the missing endpoints:

.. code-block:: text

   [INFO RSZ-0094] Found 26 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.427 |       -1.5 |
      final |       0 |       2 |       19 |      0 |     9 |    +0.0% |    0.004 |        0.0 |
   Took 9 seconds: source flow/common/place_repair.tcl

After detailed placement:

.. code-block:: text

   Placed cells: 51809, area 655819 um2 on 1574945 um2 of rows, utilization 41.6%
   Design area 1035743 um^2 51% utilization.
   wns max -0.06
   tns max -0.27
   Endpoints under the placement margin of 0.85 ns: 582

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 005
   * - WNS, TNS (ns)
     - -0.46, -6.64
     - -0.06, -0.27
   * - placed cells, area (um2)
     - 51,790, 655,590
     - 51,809, 655,819
   * - utilization (macros and cells over the core)
     - 51%
     - 51%

The five worst endpoints are Gram and Newton products (``u_eq.gram_product[3][25]`` at -0.06 ns). The SRAM read paths meet (bank 1 with 0.10 ns, bank 0 with 0.71, the store with 0.78), and the write paths have 2.5 to 6.0 ns of setup slack. Hold at the macro inputs misses by 0.26 to 0.39 ns with ideal clocks, the R11 case, which the clock-tree stage closes by feeding each macro ahead of its registers.

``signoff run signoff/fde_chan.toml --early`` on the global placement passes lock, sdc, constrained and exceptions (SIGNOFF PARTIAL, as an early run always is), and ``scripts/check_floorplan.py`` passes on the detailed placement with 51.4% utilization, all halos clear, every pin on the south edge east of bank 1, the north macros facing south and bank 1 facing north, and 2,784 scan flops of 2,784 flops. The scan chains are not stitched yet.

Not run: the clock tree, routing and every later stage.
