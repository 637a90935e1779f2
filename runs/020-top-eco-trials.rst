Run 020: ECO trials on run 017's routed top (failed)
====================================================

Run 017's top met hold at its repair on global-route parasitics (+0.10 ns at the fast
corner) and missed it by 0.180 ns in sign-off, on the estimator's response writes into P3.
Its slew and capacitance misses sit on the same nets. The flow gained an ECO stage on the
routed database (``flow/common/eco.tcl``): extract the routed wires, repair slew,
capacitance and hold on those parasitics, place the new cells, route again, repair
antennas, fill, and write ``5_route.odb``. Three trials ran on a copy of run 017's routed
database (``5_3_fillcell.odb``) with run 016's partition views, at 4 threads, beside the
rebuild of the top (run 021). None of them is in the flow as it stands.

The extraction at the start of each trial agreed with sign-off:

.. code-block:: text

   ECO before the repair, on extracted parasitics
   worst slack max 0.86
   worst slack min -0.18
   antenna_diode_949/A   2.51   4.25   -1.74 (VIOLATED)      (max slew, ns)
   u_est.rsp_data[44]$_DFF_PN0_/Q   0.60   0.92   -0.32 (VIOLATED)   (max capacitance, pF)

Trial 1: route only the nets whose pins changed (267 nets), keeping every other wire. The
detailed router stopped in its first pass on wires that it had written itself at off-grid
partition and port pins, on nets that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(860.64, 0.42) end=(861.12, 5.46), layer Metal2 on net scan_out[8]
   Error: eco.tcl, 134 DRT-1010

Trial 2: also remove the wires of every net with an extended point (1,272 nets, the
partitions' and ports' pin nets). The router then routed every net with a guide again over
the wires that were still there: 158,777 violations after the first pass (75,943 Metal3
shorts), against 12,067 in run 017's route stage. Stopped.

Trial 3: remove every signal wire and route again from the guides, as the route stage
does. The router converged (0 violations after 15 passes, then 53 antenna nets, repaired,
0 again; 103 minutes at 4 threads), but the repair itself was wrong:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 39 buffers in 67 nets.
   [INFO RSZ-0032] Inserted 94 hold buffers.
   ECO after the repair, on extracted parasitics
   worst slack max -1.84
   worst slack min 0.02
   wire9926/X   0.30   0.66   -0.36 (VIOLATED)   (sg13g2_buf_1, 1.4 mm from its load)

Hold was met, but the nets that the repair made had no parasitics: the resizer took wire
loads, split long nets with ``sg13g2_buf_1`` cells, and the placement, with every other
cell locked, moved some of them up to 480 um. Setup fell to -1.84 ns and 36 pins broke
their slew limit.

The flow's ECO as it stands (``flow/common/eco.tcl``) takes all three lessons: every
signal wire is routed again from the guides; the changed nets get the global route's
estimate (``estimate_parasitics -global_routing``, with the extraction read over it for
the unchanged nets); and the new cells are legalized without locking the others. Run 021
is its first run.
