Run 037: workload power of release 1.1 by group and unit
========================================================

Release 2.0 must bring workload power 15% below release 1.1's, to 32.8 mW a partition and 139.9 mW at the top. This record breaks release 1.1's figures down with the same activity that sign-off's power check uses, so that every change can be chosen from it. The inputs are the sign-off runs of run 036: the partition's ECO configuration (``fde_chan_eco``, 38.68 mW) and the top (``fde_top``, 164.62 mW, whose database release 1.1 shares with release 1.0). Nothing was built.

``scripts/power_breakdown.py`` reads sign-off's own per-instance power (``power/instances.tsv``), its lists of registers and clock cells (``power/clocks.log``) and the workload's activity (``activity/activity.tcl``), with the database that sign-off read for the netlist. Registers and clock gates are placed in a unit by name. A clock buffer goes to the unit of the sinks that it drives, or to the clock root when they belong to several. Every other cell goes to the unit that most of its loads belong to, working back from the registers. The multipliers that the Gram and adjugate steps share are therefore split between them by their loads, so the split between those two steps is approximate. The tables below are the script's output.

The top counts each partition at the partition's own figure (sign-off's note: "each fde_chan counts with the 38.67 mW of its own run"), so its 164.62 mW is four times 38.68 mW plus 9.90 mW of its own cells and the pilot table.

Partition
---------

.. csv-table:: fde_chan by group, mW
   :header: Group, Power, Share

   clock tree, 6.44, 16.6%
   clock gates, 0.05, 0.1%
   registers, 8.77, 22.7%
   combinational, 20.84, 53.9%
   macros, 2.58, 6.7%
   leakage, 0.01, 0.03%
   total, 38.68, 100%

.. csv-table:: fde_chan by unit, mW (the total includes leakage)
   :header: Unit, Cells, Clock tree, Clock gates, Registers, Combinational, Macros, Total

   equalizer Gram, 23345, 0.82, 0.01, 2.63, 11.29, 0.00, 14.75
   equalizer adjugate, 13135, 0.42, 0.01, 1.44, 6.07, 0.00, 7.94
   response banks, 2015, 0.70, 0.01, 0.63, 0.15, 1.92, 3.41
   clock root, 203, 2.46, 0.00, 0.00, 0.00, 0.00, 2.46
   equalizer scale, 4370, 0.21, 0.00, 0.46, 1.47, 0.00, 2.13
   link, 1859, 0.52, 0.00, 1.47, 0.14, 0.00, 2.13
   equalizer reciprocal, 7099, 0.32, 0.00, 0.51, 1.24, 0.00, 2.07
   output, 1309, 0.25, 0.00, 0.69, 0.14, 0.00, 1.09
   store, 286, 0.24, 0.00, 0.08, 0.01, 0.66, 1.00
   equalizer slot counters, 486, 0.06, 0.00, 0.67, 0.24, 0.00, 0.98
   other, 508, 0.30, 0.00, 0.00, 0.04, 0.00, 0.34
   equalizer read, 344, 0.04, 0.00, 0.08, 0.02, 0.00, 0.14
   equalizer tags, 162, 0.06, 0.00, 0.06, 0.00, 0.00, 0.13
   equalizer entry, 220, 0.02, 0.00, 0.03, 0.03, 0.00, 0.09
   reset synchronizer, 9, 0.01, 0.00, 0.01, 0.00, 0.00, 0.02

.. csv-table:: fde_chan's clock gates, share of clk cycles open
   :header: Gate, Unit, Open

   u_eq.u_gate_adjugate, equalizer adjugate, 46.8%
   u_eq.u_gate_adjugate_out, equalizer adjugate, 7.8%
   u_eq.u_gate_entry, equalizer entry, 15.5%
   u_eq.u_gate_gram, equalizer Gram, 46.5%
   u_eq.u_gate_gram_out, equalizer Gram, 7.8%
   u_eq.u_gate_operand, equalizer read, 7.8%
   u_eq.u_gate_reciprocal, equalizer reciprocal, 46.8%
   u_eq.u_gate_scale, equalizer scale, 46.8%
   u_eq.u_gate_tag, equalizer tags, 16.7%
   u_link.u_gate_forward, link, 5.9%
   u_out.u_gate_port, output, 15.5%
   u_resp.g_capture[0].u_gate_capture_i, response banks, 3.9%
   u_resp.g_capture[0].u_gate_capture_j, response banks, 3.9%
   u_resp.g_capture[1].u_gate_capture_i, response banks, 3.9%
   u_resp.g_capture[1].u_gate_capture_j, response banks, 3.9%
   u_store_blk.u_gate_capture, store, 7.8%

Two thirds of the partition's power is in the equalizer's Gram and adjugate steps, and most of that is combinational. Their gates are open in 46.5% of the workload's cycles, while a bin is in flight, and the registers behind them hold otherwise. The multipliers' operands do not hold, however. The slot counter and its 13 copies rotate in every cycle, so the operand selects of every pool keep switching between stale operands while no bin is in flight. The Gram products' D pins toggle 0.38 times per cycle and bit, against 0.22 at their Q pins, which only change in the 46.5% of cycles in which the gate is open. About a third of the pools' switching therefore falls in cycles whose products nobody uses.

Registers on the free clock that load in few cycles: the link's two-entry buffer (132 bits, 0.61 mW), the output queue (132 bits, 0.56 mW), the link's spare forward item (35 bits, 0.15 mW), and the slot counter with its copies (84 bits, 0.67 mW). The SRAMs already take an enable only on an access. Their 2.58 mW is in the reads and writes themselves.

Top level
---------

.. csv-table:: fde_top by group, mW
   :header: Group, Power, Share

   clock tree, 4.42, 44.7%
   clock gates, 0.00, 0.0%
   registers, 3.58, 36.1%
   combinational, 1.21, 12.2%
   macros, 0.69, 6.9%
   leakage, 0.00, 0.03%
   total, 9.90, 100%

.. csv-table:: fde_top by unit, mW (the total includes leakage)
   :header: Unit, Cells, Clock tree, Clock gates, Registers, Combinational, Macros, Total

   clock root, 161, 2.63, 0.00, 0.00, 0.00, 0.00, 2.63
   estimator, 11175, 0.43, 0.00, 0.92, 0.76, 0.00, 2.12
   forward arbiter, 1364, 0.38, 0.00, 1.37, 0.04, 0.00, 1.79
   decoder, 1363, 0.15, 0.00, 0.98, 0.03, 0.00, 1.16
   pilot table, 205, 0.24, 0.00, 0.00, 0.00, 0.69, 0.93
   partitions, 565, 0.41, 0.00, 0.00, 0.29, 0.00, 0.70
   report crossing, 610, 0.06, 0.00, 0.31, 0.00, 0.00, 0.37
   other, 1371, 0.11, 0.00, 0.00, 0.08, 0.00, 0.19

.. csv-table:: fde_top's clock gates, share of clk cycles open
   :header: Gate, Unit, Open

   u_est.u_datapath_gate, estimator, 14.2%
   u_est.u_response_gate, estimator, 14.0%

The top's own power is small next to its partitions'. Its clock tree is 45% of it, most in the root's long branches to the four partitions. The forward arbiter's two buffer places per channel (560 bits with an enable on the free clock) take 1.37 mW.

Changes chosen, with their expected gains
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Change
     - Reason in the breakdown
     - Expected gain
   * - The slot counter's copies wait at the entry slot while no B bin is in flight or offered, so the pools' operand selects hold (the counter itself keeps turning for A bins, design review R32)
     - stale switching in the Gram, adjugate, reciprocal and scale pools (20.3 mW combinational)
     - 6 to 8 mW a partition
   * - Clock gates on the data of the link buffer's entries, the spare forward item and the output queue's items, and on the slot counter's copies
     - 2.0 mW of registers on the free clock that load in few cycles, with their leaf buffers
     - 1.2 to 1.6 mW a partition
   * - Clock gates on the forward arbiter's buffer places at the top
     - 1.37 mW of registers on the free clock
     - about 1.0 mW at the top

With these the partition is expected at 29 to 31 mW and the top at 126 to 134 mW, against budgets of 32.8 and 139.9 mW. The new base layout will be measured by the same sign-off check, and the breakdown made again with the same script.
