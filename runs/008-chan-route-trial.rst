Run 008: the partition's global and detailed route, trial
=========================================================

Development runs of ``make chan-grt`` and ``make chan-route`` on the clock tree of run 007 (RTL of ``2d89c91``), 4 threads, in a scratch checkout. They showed that the partition routes as floorplanned and gave the stage times for planning, and the project's own target scripts were first tried on their databases.

Global route, with the adjustments of ``flow/common/fastroute.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above):

.. code-block:: text

   Total          1201012        245210           20.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2520172 um
   Design area 1085730 um^2 54% utilization.
   [INFO FLW-0009] Clock clk slack -0.287

The stage took 14 minutes, 4 of them in setup repair against the 0.15 ns margin. The worst endpoint was still the gating check of ``u_out.u_gate_port`` (run 007), which the late clock gates address from run 010 on. 39 antenna diodes went in.

Detailed route took 36 minutes on 4 threads, from 9,183 violations after the first pass to 0 after the fifth, and then repaired 7 antenna violations and routed again.

The target scripts on these databases (a copy routed outside the flow with 8 router passes, and ``signoff run --only slack`` on it):

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - partition utilization, 53%
     - 51.41% placed, 53.56% after the tree, 53.89% after global route: missed
   * - per-layer resistance against extraction, 5%
     - within 1.6% on Metal2 to Metal5
   * - per-layer capacitance against extraction, 5%
     - Metal2 +32.7% (1,578 nets), Metal3 +9.0% (961), Metal4 +22.2% (1,036), Metal5 -4.4% (103): missed
   * - global-route slack against sign-off slack, 500 worst setup endpoints, 150 ps
     - 341 endpoints over, worst 714 ps, mean -282 ps (global route pessimistic): missed
   * - no endpoint that met its global-route margin misses sign-off
     - 5,827 endpoints met 0.15 ns at global route, none misses: met

The set-up's per-layer capacitance (``flow/setup/wires.py``) is too high on the lower layers, and the global-route slack is pessimistic by about the same measure. Correcting the set-up moves every stage's estimate, so it is left for a run from floorplan after this one. The netlist written from this database also held a wire and a cell of one name (``clk_root_delay_0``), which stopped sign-off's netlist reader and OpenSTA's SPEF reader alike. The root delay nets were renamed (commit ``d1d8988``).
