Run 024: the top's ECO on corner-scaled parasitics and the level's SDC (failed)
==============================================================================

Run 023 left hold misses that sign-off reads worse than the flow. Sign-off extracts once
and scales the capacitance for each corner (``*C_UNIT 1.12 PF`` at the slow corner,
``0.88 PF`` at the fast one), and reads the level's SDC on the routed tree, so that its
port budgets count from the registers' mean clock arrival there. The ECO read the
extraction at nominal values at both corners, on the SDC that the tree stage wrote. On
run 023's ECO database, at the fast corner:

.. code-block:: text

   endpoint                                 flow's SDC   level's SDC   sign-off
   u_pilot_table.u_sram.u_macro/A_DIN[2]       -0.034       -0.034       -0.075
   u_pilot_table.u_sram.u_macro/A_DIN[12]      +0.094       +0.094       +0.040
   u_chan1/scan_in[0]                          +0.088       +0.040       +0.000
   u_chan3/rsp_data[59]                        +0.022       +0.022       +0.006

(the flow's columns at nominal capacitance). On the SRAM's path the launching clock's
``clk_root_delay_2`` drives 0.1358 pF in the flow and 0.124 pF in sign-off, which makes
the data 35 ps later in the flow than in sign-off.

This run gave the ECO both: each corner's capacitance scaled by the set-up's RC corners
(``CORNER_CAPACITANCE`` in ``flow/setup/wires.py``, the same 1.12 and 0.88), and the
level's SDC read again after the extraction. It started from run 021's routed database
(``5_3_fillcell.odb``), 6 threads.

.. code-block:: text

   [INFO RSZ-0038] Inserted 56 buffers in 46 nets.
   [INFO RSZ-0046] Found 222 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.311 |  -4.195 | u_chan3/scan_in[0]
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 54 GRT-0232

The slew and capacitance repair put in 56 buffers (24 in run 023), and the hold repair
started from -0.311 ns on 222 endpoints (-0.27 ns on 175). The resizer's own incremental
global route, which it runs to estimate the nets that it changes, stopped on congestion
after about 5 minutes, inside ``repair_timing -hold``.

What changed: the ECO keeps run 023's extraction and SDC, so that its database is run
023's, and the corner-scaled parasitics and the level's SDC go to a new patch stage after
it (``flow/common/eco_patch.tcl``, run 025), which repairs only what the ECO leaves.
