Run 002: placed partition and its outline
=========================================

Commit ``3261f08``, ``make chan-dplace``, 4 threads, slow corner with scan flops, clock gates, 5% OCV and 250 ps of setup uncertainty, ideal clocks, partition 1,280 x 1,080 um.

.. code-block:: text

   Placed cells: 53711, area 664555 um2 on 917718 um2 of rows, utilization 72.4%
   Design area 1044480 um^2 77% utilization.
   wns max -0.96
   tns max -188.67

Outline
-------

The plan's 53% counts macros and placed cells over the partition's area (the review's finding R9 uses the same measure). With 379,900 um2 of macros and 664,600 um2 of cells, the planned 1,280 x 1,080 um partition sits at 76%. Holding 53% needs 1,971,000 um2, so the partition grows to 1,280 x 1,560 um. Its width stays, since the north row of bank 0, the store and their gap already fills 1,231 um.

Timing
------

The worst endpoints are partition ports, whose budget is 1.5 ns from pin to register:

.. code-block:: text

   from spec_valid     slack  -0.795 to u_link.frame_pilot_count[4]$_DFFE_PN0P_/D
   from spec_kind*     slack  -0.694 to u_link.frame_pilot_count[4]$_DFFE_PN0P_/D
   from eq_ready       slack  -0.956 to u_out.eq_bin[6]$_DFFE_PN0P_/D
   from fwd_ready      slack  -0.024 to u_link.fwd_data[1]$_DFFE_PN0P_/D

``eq_ready`` passed through the output buffer's item selection, and ``spec_valid`` and ``spec_kind`` through the link's decoding, before reaching a register. Inside, 64 endpoints missed, the worst by 0.36 ns: the one-hot slot counter drives the operand selects of every multiplier through a buffer tree of about 2 ns ahead of the multiplier.

The SRAM paths (R2, R11) at this stage:

.. list-table::
   :header-rows: 1

   * - Macro
     - Read setup (ns)
     - Write setup (ns)
     - Write hold (ns)
   * - ``u_bank0``
     - 0.58
     - 6.00
     - -0.29 (``A_DIN``)
   * - ``u_bank1``
     - 0.40
     - 5.23
     - -0.32 (``A_DIN``)
   * - ``u_store``
     - 0.97
     - 6.50
     - see run 003

The read paths keep their margin because each ``A_DOUT`` bit goes straight into a capture register. The write hold misses are the R11 case with ideal clocks. They close only when the clock scripts feed each macro's clock ahead of its registers, which comes with the clock tree in the next stage of work.
