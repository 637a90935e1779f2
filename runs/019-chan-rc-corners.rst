Run 019: the partition on sign-off's RC corners
===============================================

Run 016's partition missed setup by 0.233 ns on the slot rings' select nets, where its
global route had seen +0.14 ns. Two things set the flow's estimate apart from sign-off:
with Metal3 the only horizontal signal layer, its capacitance extracted 11.3% above the
set-up's fit, and sign-off times setup at the slow corner with 1.12 times the extracted
capacitance (0.88 times for hold at the fast corner) while the flow repaired on nominal
values. ``862014f`` refits Metal3 and has the layer RC files set the slow and fast
corners' capacitance to 1.12 and 0.88 times the nominal fit in every session that defines
those corners. Nothing else changed: flow of ``862014f`` (RTL ``84661b4``), from
synthesis, 8 threads. It ran in a separate work folder while run 017 was signed off, and
took the partition's place afterwards.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 016
     - Run 019
   * - tree, flow's setup and hold slack
     - +0.18, -0.19 ns (the scan input's hold, repaired at global route)
     - +0.12, -0.22 ns (the same)
   * - global route, after repair
     - +0.143 ns setup, 165 buffers and 124 resized
     - -0.050 ns setup (``u_eq.gram_product[1][23]``), 896 buffers and 615 resized; hold +0.080 ns
   * - detailed route
     - 0 violations, 33.8 minutes
     - 0 violations, 24.0 minutes
   * - flow's final setup slack (nominal extraction)
     - +0.07 ns
     - +0.16 ns

With the corners scaled, the repair at global route saw the ring paths and rebuffered them,
and its estimate now errs on the safe side: sign-off's slack on the 500 worst endpoints is
2 ps better than the global route's on average (run 016: 40 ps worse), and 49 differ by
more than 150 ps (run 016: 153).

Sign-off (``signoff run signoff/fde_chan.toml --record``, 17 minutes with 12 jobs) gives
**SIGNOFF PASS**, 28 checks passed and none open:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 016
     - Run 019
   * - setup, functional: slow, typical, fast
     - -0.233 ns (31 endpoints), +0.647, +0.941 ns
     - +0.067, +0.649, +0.945 ns
   * - setup, shift: slow, typical, fast
     - +0.112, +0.647, +0.941 ns
     - +0.127, +0.649, +0.945 ns
   * - hold, both modes: slow, typical, fast
     - +0.223, +0.120, +0.049 ns
     - +0.286, +0.155, +0.052 ns
   * - SRAM read-data capacitance
     - 77.34 and 67.59 fF on 2 pins against 64 fF
     - 55.7 fF at most, passes
   * - clock slew, port skew
     - 42.84 ps, 0.319 ns
     - 42.65 ps, 0.334 ns
   * - DRC, LVS, routing, antennas
     - clean
     - clean
   * - IR drop, power on the workload
     - 0.078%, 39.5 mW
     - 0.088%, 40.1 mW
   * - coverage, mutants
     - 100% and 99.6%; 30 of 30, 18 of 20
     - the same

The project's own scripts: scan shift passes; stage margins pass (no endpoint that met its
global-route margin misses sign-off); RC against extraction, Metal2 -0.5%, Metal3 -1.2%,
Metal4 +5.3% (just over 5%); global-route slack 49 of 500 over 150 ps, worst 345 ps;
utilization 54.35% against 53%, up from 53.71% with the extra repair buffers.

The top of run 017 was built on run 016's partition. It has not been rebuilt on this one,
so the top's levels check still reads a partition GDS that differs from its own.
