Run 012: the partition on capacitance fitted to extraction, and a failed ECO
===========================================================================

``make chan-views`` from an empty build folder on the frozen RTL (``cbdffbc``), 8 threads,
then ``signoff run signoff/fde_chan.toml -j 6 --record``. Against run 010 the flow changes
in three places, each from a figure of run 010:

* ``flow/setup/wires.py`` divides the estimated capacitance of Metal2, Metal3 and Metal4
  by the error that the RC check measured on run 010's routed partition (1.299, 1.088 and
  1.226). The tables put full planes on both neighbouring layers, which the routed block
  does not have.
* ``SLEW_MARGIN = 30`` and ``CAP_MARGIN = 25`` in ``flow/fde_chan/config.mk``, because bank
  1's inputs and two SRAM outputs broke their limits at sign-off while every estimate had
  stayed under them.
* A hold margin of 0.08 ns in place of 0.05 ns, because 0.05 ns on the flow's parasitics
  left five spectrum inputs 6 ps short at the fast corner.

Stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 2.0
     - as run 010
   * - floorplan, global placement
     - 9.1
     -
   * - resizing, detailed placement, scan chains
     - 4.4
     - 2 chains of 1,396 flops
   * - clock tree and repair
     - 8.8
     - SRAM clocks 0.83, 1.02 and 1.07 ns ahead of the registers; 59 hold buffers; flow's worst slack -0.11 ns setup
   * - global route and repair
     - 11.9
     - no overflow; 13 buffers and 5 hold buffers; 88 antenna diodes
   * - detailed route
     - 30.0
     - 9,470 violations after the first pass, 0 after the seventh; 6 antenna violations repaired and routed again to 0
   * - fill, extraction, final report, GDS
     - 3.2
     - flow's worst setup slack 0.00 ns

The detailed route took 30 minutes against 39.5 in run 010.

ECO on the routed database
--------------------------

A scripted ECO was tried on ``5_route.odb`` in a flow variant of its own: extraction at
both corners with sign-off's capacitance scaling, then repair. Before it, on those
parasitics, one endpoint missed setup, and nothing else:

.. code-block:: text

   ECO before: setup WNS -0.054 ns, hold WNS 0.048 ns, 1 setup and 0 hold violations, 0 slew and 0 capacitance violations

   Startpoint: spec_kind[1] (input port clocked by clk)
   Endpoint: u_link.spec_ready$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
       2.182    2.182   clock network delay (propagated)
       1.930   10.263   clock network delay (propagated)
                -0.054   slack (VIOLATED)

The register's leaf runs 0.25 ns ahead of the mean register, and no resizing shortens the
four gates behind ``spec_kind``. A buffer of its own on that clock pin (useful skew) gave
+0.036 to +0.043 ns before routing. Routing the change failed in both forms that were
tried:

* Only the 11 touched nets unrouted: the detailed router stopped in its first pass, five
  times over, with incremental or full global routes and with ``pin_access`` ahead of them,
  on the nets of the buffers that repair had added next to macro and port pins:

  .. code-block:: text

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(353.76, 194.99) end=(354.24, 225.54), layer Metal2 on net net2828
     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1207.2, 0.42) end=(1206.24, 12.18), layer Metal2 on net eq_data[4]

* Every net unrouted and routed again from a full global route: clean after seven passes,
  but 0.4 ns slower in the equalizer, whose wires the stage's own timing-driven route had
  kept short:

  .. code-block:: text

     ECO after: setup WNS -0.355 ns, hold WNS 0.050 ns, 93 setup and 0 hold violations, 1 slew and 3 capacitance violations

The ECO was dropped, and the partition of this run is the one without it. The miss of
0.054 ns stays on the pending list.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   19 of 21 items passed
     fail pending/slew/*: nothing fails under the pending row fde_chan:electrical:slew/*: remove the row
     fail pending/capacitance/*: nothing fails under the pending row fde_chan:electrical:capacitance/*: remove the row
   FAIL  slack        37 of 40 items passed
     fail setup/func/slow_1p08V_125C: -0.074352 ns (at least 0), spec_kind[1] to u_link.spec_ready$_DFF_PN0_/D; 1 of 5795 endpoints miss
     fail setup/shift/slow_1p08V_125C: -0.074355 ns (at least 0), spec_kind[1] to u_link.spec_ready$_DFF_PN0_/D; 1 of 5795 endpoints miss
     fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row: remove the row
   FAIL  clocks
     fail slew/func/typ_1p20V_25C: 168.75 ps (at most 150), u_eq.g_slot_copy[5].ring[5]$_DFFE_PN0P_/CLK; 2 of 2792 pins over
   PASS  drc 1166 s, lvs, routing, antenna, ir (0.096%, 1.15 mV), power, gatesim, mutants, rtl, equiv, crossings, structure
   figures: ... power_mw=39.018 period_ns=8.333 setup_slack_ns=-0.074355 hold_slack_ns=0.061865
   SIGNOFF FAIL fde_chan (not signed off): 25 passed; failed: slack, electrical; open: clocks

Against run 010:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 012
   * - setup, slow corner
     - +0.060 ns
     - -0.074 ns, 1 endpoint
   * - hold, fast corner
     - -0.006 ns, 5 endpoints
     - +0.062 ns
   * - SRAM pins over slew and capacitance
     - 6 and 3
     - 0 and 0
   * - clock slew over 150 ps
     - 1 pin, 164.7 ps
     - 2 pins, 168.8 ps
   * - estimated capacitance against extraction, Metal2, Metal3, Metal4, Metal5
     - +29.9%, +8.8%, +22.6%, 0.0%
     - +2.4%, -0.8%, -0.8%, +6.1%
   * - endpoints whose global-route slack differs from sign-off by over 150 ps
     - 289 of 500, mean -219 ps
     - 59 of 500, mean -30 ps
   * - utilization
     - 54.19%
     - 53.97%
   * - power on the workload
     - 39.4 mW
     - 39.0 mW

The three pending rows that no longer fail have left the list, and the setup miss has
joined it. The fitted capacitance took most of the global route's pessimism away. The
repair at global route ended at -0.114 ns, short of its 0.15 ns margin, and stage margins
pass: no endpoint that met its global-route margin misses sign-off.
