Run 031: on-chip variation in the views, the top's RC refit, and a length fit at global route
=============================================================================================

Three of the project's own targets had missed after two attempts each: the partition's
timing views against its own timing, per-layer RC at the top, and global-route slack
against sign-off. This run makes a third attempt at each, at the cause that run 029's
databases show. Each change was first measured on run 029's partition and top in
sessions of their own, and then the partition alone was built again from synthesis at
``ff0c913`` on 4 threads, beside the release run 030. The top was not rebuilt on the new
set-up, so the top's figures below are measured on run 029's layout.

Views without on-chip variation
-------------------------------

The slow view written with the SDC's derates and the one written with every derate set
to 1.0 were the same file, byte for byte, so ``write_timing_model`` ignores the derates.
``flow/fde_chan/abstract.tcl`` now times each input's worst setup and hold check twice,
with the SDC's derates and without, counting from the pin, and moves the view's values
by the difference (``5bded51``).

.. code-block:: text

   On-chip variation: 574 constraint values moved, by up to 0.269 ns     (slow)
   On-chip variation: 574 constraint values moved, by up to 0.159 ns     (typical)
   On-chip variation: 574 constraint values moved, by up to 0.098 ns     (fast)
   PASS: every arc and the register latency within 0.01 ns               (abstract_compare.py)

The comparison now uses the same method as the correction, so its pass shows that the
correction is applied as meant. The top's sign-off timing on run 029's top, with the
new views in place of the old (``signoff run --only timing``), then fails hold:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.010348 ns (at least 0), u_est.rsp_data[26]$_DFF_PN0_/Q to u_chan3/rsp_data[26]

Flat timing of run 029 gives this path +0.036 ns. The view takes each input at a sharp
edge, while the top drives ``u_chan3/rsp_data[26]`` from ``place6323`` with a 0.171 ns
slew, which slows the first hold buffer inside the partition (0.176 ns in flat timing).
The old views hid the on-chip variation and so came out close to flat timing on this
pin by chance. With the new views the top's repair will see this margin and add to it.

Per-layer RC at the top
-----------------------

The top's Metal5 capacitance moved by 7.5% between two routes of the same floorplan,
because its wires run over the partitions beside their SRAM straps, so a fit from one
route misses the next. The new fit pools runs 028 and 029 by length (``ff0c913``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Extracted C, run 028 (fF/um)
     - Extracted C, run 029 (fF/um)
     - Old fit
     - New fit
     - Error on 028, 029
   * - Metal2
     - 0.1701
     - 0.1686
     - 1.080
     - 1.042
     - -0.4%, +0.4%
   * - Metal3
     - 0.1885
     - 0.1877
     - 1.138
     - 1.099
     - -0.2%, +0.2%
   * - Metal4
     - 0.1860
     - 0.1819
     - 1.166
     - 1.122
     - -1.1%, +1.1%
   * - Metal5
     - 0.1616
     - 0.1738
     - 0.946
     - 1.102
     - +3.6%, -3.6%
   * - TopMetal1
     - 0.1181
     - 0.1176
     - 0.584
     - 0.538
     - -0.2%, +0.2%

These errors are on the routes that the fit came from. No top has yet been routed on it.

Global-route slack
------------------

The worst partition endpoint of run 029, ``u_eq.newton2_product[28]``, has the same cells
at global route and at sign-off, and every net's load is higher at global route:

.. code-block:: text

                                   global route   sign-off
   launch clock latency            2.368 ns       2.172 ns
   data path                       7.361 ns       6.815 ns
   capture clock latency           2.003 ns       1.901 ns
   slack                           +0.033 ns      +0.674 ns
   _145694_/Y load                 0.005 pF       0.003 pF
   clk_root_delay_0/X load         0.254 pF       0.201 pF

Per um the set-up's RC matches extraction within 4%, so the length is what differs:
global route reports 2,739,700 um of wire in the partition, the router 1,977,832 um.
Global route runs every net through the centres of its GCells, so short nets, which make
up the multipliers' paths, come out longest against their routes. We timed run 029's
global route with the wire RC scaled, which scales every length, and with the placement
estimate, on the 500 worst endpoints of the partition:

.. list-table::
   :header-rows: 1

   * - Estimate at global route
     - Over 150 ps
     - Mean
     - Worst
   * - global route, as built (1.0)
     - 264
     - -228 ps
     - 640 ps
   * - global route x 0.86
     - 67
     - -43 ps
     - 388 ps
   * - global route x 0.82
     - 42
     - +8 ps
     - 316 ps
   * - global route x 0.72 (the ratio of the wire lengths)
     - 205
     - +132 ps
     - 433 ps
   * - placement (Steiner trees)
     - 191
     - +122 ps
     - 475 ps

The full ratio overcorrects, since it shortens long nets as much as short ones. Run 031
timed the partition's global route at 0.82 (``ff0c913``, read by the stage that repairs
at global route and by the ``grt`` and ``margins`` checks). The same kind of path at the
top (``u_est.estimate_q[22]``, weak cells on short nets) is 1.41 ns slower at global route
than at sign-off, with loads 33 to 55% higher, but there the spread is wider: at 0.84 the
top's mean error is +37 ps with 271 endpoints over, and at 0.90 -116 ps with 339 over
(1.0: -371 ps, 414 over). One factor does not serve the top, so it kept 1.0.

The partition on the new set-up
-------------------------------

The partition was built from synthesis at ``ff0c913`` on 4 threads. Global route now
repaired far less: 210 buffers and 169 resized cells against 1,022 and 869 in run 030,
with 202 endpoints under the 0.15 ns margin left to the later stages. The ECO found 17
setup endpoints short and ended at +0.02 ns on its own extraction, while sign-off put
the worst endpoint at -0.040 ns:

.. code-block:: text

   ECO before the repair, on extracted parasitics
   worst slack max -0.17
   ECO 5_4_eco: after the route, on extracted parasitics
   worst slack max 0.02
   fail setup/func/slow_1p08V_125C: -0.039893 ns (at least 0), u_eq.g_word_j[3].bank$_DFF_P_/Q to u_eq.gram_product[1][26]$_DFF_P_/D; 1 of 5796 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030 (release)
     - Run 031
   * - global-route slack, 500 worst endpoints over 150 ps
     - 264, mean -228 ps, worst 640 ps
     - 73, mean +15 ps, worst 367 ps
   * - setup ``func``: slow, typical, fast
     - +0.082, +0.651, +0.961 ns
     - -0.040, +0.629, +0.937 ns
   * - setup ``shift``, slow
     - +0.082 ns
     - +0.032 ns
   * - hold, both modes: slow, typical, fast
     - +0.249, +0.139, +0.069 ns
     - +0.235, +0.137, +0.067 ns
   * - endpoints that met the global-route margin and miss sign-off
     - 0
     - 1 (``u_eq.gram_product[1][26]``)
   * - utilization
     - 52.58%
     - 52.06%
   * - views against the partition's own timing
     - setup and hold a mean of -0.119 and -0.115 ns at slow
     - every arc within 0.3 ps, by the correction's own method

The length fit brought the correlation much closer, but it moved repair from global
route, where the whole design can be resized and buffered, to the ECO, which works on a
routed database with every unchanged cell locked and did not close the last endpoint.
The fit is taken out again (``1ac43f9``), and the correlation target stays open with
three attempts.

What was not run
----------------

The top was not built on the new set-up or the new views, so the top's RC refit and its
sign-off with on-chip variation in the views are still to be measured in a full run. The
partition's sign-off ran ``--only timing,electrical``: its other checks were not run on
this layout.
