Run 007: the partition's clock tree, SRAM branches and root delay
=================================================================

Development runs of ``make chan-cts`` on the placed partition of run 005 (RTL of ``2d89c91``), 4 threads, in a scratch checkout, while the review cases changed the RTL. They decided the shape of the clock-tree stage (``flow/common/cts_pre.tcl`` and ``cts_post.tcl``), which the frozen design's run 010 then used.

The tree builder, with at most eight sinks per leaf and a buffer every 100 um at the root, gave the registers a mean latency of 2.15 ns at the slow corner. It treats the 16 clock gates as macros, balances them with 11 delay buffers and builds each gated net below them.

The three SRAM clock pins leave the tree before it is built and get their own branches afterwards, with a buffer every 250 um along an L from the clock pin. The attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - SRAM latency (ns)
     - Mean register latency (ns)
     - Least SRAM advance (ns)
   * - branches tapped at the ``clk`` port, two ``dlygate4sd3`` at the root
     - 1.37 to 1.96
     - 4.07
     - 2.72 (far too much: SRAM write setup fails, ``u_bank1`` ``A_MEN`` at -1.10 ns against the 0.75 ns margin)
   * - the same, one ``dlygate4sd1``
     - 0.78 to 1.33
     - 3.11
     - 1.74
   * - a ``buf_16`` at the port driving tree and branches, three ``buf_16`` at the root
     - 0.66 to 1.24
     - 2.07
     - 0.83

The port's driver in the SDC is a ``buf_2``, and with the tree's root and three branch buffers on the port net the whole tree ran about 0.4 ns slower. One strong buffer at the port fixed that, and the delay cells turned out to give about 1 ns each at the slow corner, so the stage now uses them only while more than 1 ns is missing and fills the rest with ``buf_16``.

Timing repair against the 0.75 ns margin of this stage then ran 8.5 minutes and left:

.. code-block:: text

   worst slack max -0.22
   worst slack min 0.00
   Startpoint: eq_ready (input port clocked by clk)
   Endpoint: u_out.u_gate_port.u_cell (rising clock gating-check end-point clocked by clk)
       2.125    2.125   clock network delay (propagated)
       1.323    9.656   clock network delay (propagated)
      -0.168   slack (VIOLATED)

``eq_ready`` and ``fwd_ready`` open their output registers' clock gates through three gates, which the design intends, since that keeps the late ready off the 49 and 35 registers behind them. But the tree builder puts the gates near the root, 0.8 ns ahead of the mean register, and the gating check loses that from the 1.5 ns input budget. Buffers ahead of those two gates' clock pins (``LATE_CLOCK_GATES``, now ``LATE_CLOCK_CELLS``, three and two ``buf_2``) move them later in the tree from run 010 on.

The flow's own check then failed the stage on 1,062 supply pins of repair buffers that had no supply net, so the stage now ends with ``global_connect``.

Not judged here: hold at the fast corner (the repair read both corners but the report above is the slow one's), and the clock-pin slew limit, which sign-off checks.
