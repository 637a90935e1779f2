Run 001: first synthesis and placement of the partition
=======================================================

Commit ``b580850`` (the partition RTL of commit ``da77248``, then still in the working tree), ``make chan-place``, 4 threads, slow corner, ideal clocks.

The first synthesis of ``fde_chan`` at ``CYCLES_PER_BIN`` = 6 used the platform's adder map, no Booth encoding and ABC's area script with the full 8,333 ps as its delay target. Yosys's own ABC pass ahead of the mapping ran for over 12 minutes without finishing, so ``SYNTH_ARGS`` got ``-noabc`` and only the mapping's ABC runs.

.. code-block:: text

   113773 1.99E+06 cells
    18392 4.34E+05   sg13g2_buf_8
    18259 1.33E+05   sg13g2_buf_1
     2753 1.35E+05   sg13g2_dfrbpq_1

Of the 113,773 cells, 57,822 were ABC's buffers, which the flow removes, leaving about 56,000 logic cells against the planned 17,000. Global placement raised its target density to 0.89 by itself and ended at 96% of the row area after repair. The worst path was a 34-bit ripple carry chain in the Gram accumulation:

.. code-block:: text

   Startpoint: u_eq.gram_product[2][0]$_DFF_P_
   Endpoint: u_eq.g12_im[16]$_DFF_P_
        1    0.009    0.082    0.086    1.852 ^ _206889_/Y (sg13g2_nor2_2)
        2    0.049    0.058    0.155    2.007 ^ place31174/X (sg13g2_buf_8)
     ...  (48 such stages)
                                        -0.825   slack (VIOLATED)

Diagnosis
---------

Two causes, both in synthesis:

* ABC recovers area up to its delay target and sees neither wires nor derates. With the full period as the target it returned ripple adders that just fit 8.3 ns in its own model.
* Each Gram and adjugate sum had a separate adder for every term, with a select on the results: 52 adders where 14 serve, since at most one term of a sum arrives in a cycle.

Fix
---

Commit ``fbcf945``: ABC maps to the period less a 2.0 ns synthesis margin (``SETUP_MARGIN_SYNTH`` in the generated stage margins), Booth encoding is on for the multiplier pools (``-booth``), and each sum has one adder whose operand is the arriving product. Commit ``3261f08`` moved the Gram operand choices to elaboration time. The result is run 002.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - cells after synthesis, with ABC buffers
     - 113,773
     - 84,897
   * - logic cells (ABC buffers removed)
     - 55,951
     - 41,554
   * - worst internal slack after placement (ns)
     - -0.825
     - -0.36
