Run 004: partition size against CYCLES_PER_BIN
==============================================

Commit ``60a7875`` (the RTL of commit ``b90808f``, Booth encoding, ABC at the period less the 2.0 ns synthesis margin), ``make chan-trials``: the package is copied with the value changed and each value is synthesized as its own variant.

.. list-table::
   :header-rows: 1

   * - ``CYCLES_PER_BIN``
     - cells after synthesis
     - ABC buffers
     - logic cells
     - flops
     - area with buffers (um2)
   * - 4
     - 107,258
     - 54,613
     - 52,645
     - 3,037
     - 1,918,127
   * - 5
     - 92,444
     - 47,159
     - 45,285
     - 2,925
     - 1,728,243
   * - 6
     - 90,324
     - 46,035
     - 44,289
     - 2,784
     - 1,703,861

The flow removes ABC's buffers at the floorplan, so the logic cells are the comparable figure. Every value is well above the first estimate of 17,000 cells, and 6 comes nearest, so ``CYCLES_PER_BIN`` stays 6. The counts fall slowly with the value because the multiplier pools shrink from 10 + 4 + 3 to 7 + 3 + 3 multipliers while the operand selects, accumulators, step registers and the link, banks and output buffer stay. The locked limit of 34,000 cells allows 51,000 logic cells at synthesis.

The first synthesis of the partition (run 001, before the adder and mapping fixes) gave 113,773 cells, 55,951 of them logic. The first synthesis of the top level gave 13,114 cells (commit ``89df4d7``'s top flow), and 12,994 with the shared synthesis settings.
