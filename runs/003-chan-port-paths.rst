Run 003: port paths and slot fanout fixed in RTL, partition at 1,280 x 1,600 um
===============================================================================

Commit ``b90808f``, ``make chan-abstract`` (synthesis through detailed placement and the placed views), 4 threads, slow corner with scan flops, clock gates, 5% OCV and 250 ps of setup uncertainty, ideal clocks.

Run 002 missed by 0.96 ns at partition ports whose inputs passed through decoding or item selection before their first register, and by 0.36 ns inside, where one slot counter drove every operand select. Commit ``a79585e`` registers every link input, ``cfg_noise`` and ``cfg_enable`` first, lets ``eq_ready`` and ``fwd_ready`` drive only the output registers' clock gates and valid flops, and gives each multiplier pool a kept copy of the slot counter. Commit ``b90808f`` opens every clock gate during reset, for simulation from random start states. The partition is 1,280 x 1,600 um (run 002 and the review's finding R12).

.. code-block:: text

   Placed cells: 51790, area 655590 um2 on 1574945 um2 of rows, utilization 41.6%
   Design area 1035515 um^2 51% utilization.
   wns max -0.46
   tns max -6.64

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002 (1,280 x 1,080 um)
     - Run 003 (1,280 x 1,600 um)
   * - logic cells after synthesis
     - 41,554
     - 44,289
   * - flops
     - 2,648
     - 2,784
   * - placed cells, area
     - 53,711, 664,555 um2
     - 51,790, 655,590 um2
   * - utilization (macros and cells over the core)
     - 77%
     - 51%
   * - WNS, TNS (ns)
     - -0.96, -188.67
     - -0.46, -6.64
   * - endpoints under the 0.85 ns placement margin
     - 1,175
     - 602

Every port now meets its budget. The worst path left is inside the Gram step, from the bank select of word j through the 64-bit bank mux, the operand select and a 16-bit Booth multiplier:

.. code-block:: text

   Startpoint: u_eq.g_word_j[0].bank$_DFF_P_
   Endpoint: u_eq.gram_product[3][25]$_DFF_P_
        4    0.065    0.988    0.860    1.591 ^ _092505_/Y (sg13g2_o21ai_1)
   ...
                                        -0.459   slack (VIOLATED)

An ``o21ai_1`` with 1 ns of output slew costs 0.86 ns on this path. The placement's resizing repairs only slew and capacitance limits, and timing repair waits for the clock tree, so the placed figure judged the first sizing as much as the logic. Run 004 adds a setup repair of the missing endpoints after the placement's resizing.

SRAM paths (R2, R11):

.. list-table::
   :header-rows: 1

   * - Macro
     - Read setup (ns)
     - Write setup (ns)
     - Write hold (ns)
   * - ``u_bank0``
     - 0.71
     - 3.47
     - -0.26 (``A_DIN``)
   * - ``u_bank1``
     - 0.10
     - 2.48
     - -0.35 (``A_DIN``)
   * - ``u_store``
     - 0.78
     - 6.02
     - -0.39 (``A_ADDR``)

The read paths meet, with bank 1's the tightest at 0.10 ns since its capture registers sit at the far end of its 784 um pin row. The hold misses at the macro inputs are the R11 case with ideal clocks and close only with the clock branch that feeds each macro 0.7 ns ahead, which belongs to the clock-tree stage.
