Run 029: ECO stages on run 028's routes, and SIGNOFF PASS at both levels
=========================================================================

Run 028 left the partition 0.074 ns short of setup on one input and 0.027 ns over the
slew limit at one SRAM data pin. Both are last-pin misses on a routed database, which
the top's ECO stage is made for, so the partition got the same stage
(``flow/common/eco.tcl``, ``make chan-eco``) between its route and its final report,
and the ECO gained a setup repair at a 0.05 ns margin ahead of hold (``f8e42a3``) and
a second slew and hold repair behind its delay cells (``ca9950c``). The stage ran on a
copy of run 028's partition, from its ``5_3_fillcell.odb``, on 8 threads.

.. code-block:: text

   ECO before the repair, on extracted parasitics
   worst slack max -0.08
   worst slack min 0.07
   ECO: net23315 routed again with double width and spacing on Metal2 to Metal5
   [INFO RSZ-0038] Inserted 9 buffers in 16 nets.
   ECO: u_resp.u_bank0.u_macro/A_DIN[14] over its slew limit, driver place23316 from sg13g2_buf_8 to sg13g2_buf_16
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   ECO: 11 cells added, resized or moved by the repair, 55325 locked
   ECO 5_4_eco: after the route, on extracted parasitics
   worst slack max 0.08
   worst slack min 0.07
   tns max 0.00

The setup repair sized up one of the three hold buffers on ``spec_data[20]`` (``hold26443``,
to ``sg13g2_buf_2``). The stage rerouted every signal net from the guides to 0
violations with 0 antenna violations, in about 40 minutes beside two other runs. Its
second slew and hold repair found nothing to do on the partition, and a second pass of
the stage with ``ca9950c`` wrote the same database.

Partition sign-off on the result:

.. code-block:: text

   SIGNOFF PASS fde_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028
     - Run 029
   * - setup, both modes: slow, typical, fast
     - -0.074, +0.563, +0.921 ns
     - +0.082, +0.651, +0.961 ns
   * - hold, both modes: slow, typical, fast
     - +0.245, +0.138, +0.067 ns
     - +0.249, +0.139, +0.069 ns
   * - slew pins over the limit
     - 1 (``A_DIN[14]``, 0.622 ns against 0.595 ns)
     - 0
   * - placed cells, cell area
     - 55,327, 707,084 um2
     - 55,341, 707,308 um2
   * - utilization
     - 52.57%
     - 52.58%
   * - power on the workload, static IR drop
     - 38.66 mW, 0.078%
     - 38.67 mW, 0.078%

Sign-off took 27 minutes at ``-j 6`` beside the top's run, and wrote its figures to
``runs/signoff.csv``. The scan shift, utilization and RC scripts passed again.

The views were written again with ``011b3ff``, without the SDC's driving cells and
loads, and compared with the partition's own timing:

.. code-block:: text

   slow: 228 pins, 455 arcs, session 70 s; worst -0.2685 at rst_n setup, mean -0.0739
     clock-to-output max      84  +0.0000  +0.0000     0
     clock-to-output min      84  +0.0002  +0.0003     0
     hold                    143  -0.1153  -0.1655   143
     setup                   144  -0.1190  -0.2685   144
     register latency: view 1.999, session mean 1.999, difference -0.000
   fast: 228 pins, 455 arcs, session 73 s; worst -0.0977 at rst_n setup, mean -0.0314
     hold                    143  -0.0491  -0.0670   143
     setup                   144  -0.0504  -0.0977   144
     register latency: view 0.864, session mean 0.864, difference +0.000

Clock-to-output and latency now agree (run 028: up to -0.311 ns, from the SDC's driver
and load). What remains is the on-chip variation that the partition's own timing
applies and the views do not carry: about 5% of the data and clock delays behind each
pin, optimistic for the top on every setup and hold arc. The check stays failed and
listed. The mean register latency fell from 2.083 to 1.999 ns at the slow corner,
because the clock pin no longer carries the SDC's driving cell.

The top was then built again from placement on these views in the same build folder,
with the ECO of ``ca9950c``. Its global route ended at +0.10 ns setup and +0.03 ns
hold after repair (run 028: +0.09 and -0.15 ns). Its ECO found hold under the 0.06 ns
margin at 33 endpoints, none below 0 (run 028: 101 endpoints, worst -0.15 ns), and put
in 34 delay cells. Its first repair had added 30 buffers and resized 15 cells for slew
and capacitance; 94 cells changed in all, with 16,560 locked. The route took about 35
minutes to 0 violations, and the stage's report on its own extraction read:

.. code-block:: text

   ECO 5_4_eco: after the route, on extracted parasitics
   worst slack max 0.46
   worst slack min 0.01
   tns max 0.00

with no pin over its slew or capacitance limit (run 028: -0.02 ns, 11 slew pins). The
hold figure is under the stage's 0.06 ns margin but positive.

The top's sign-off (``signoff run signoff/fde_top.toml -j 8 --record``, 24 minutes):

.. code-block:: text

   SIGNOFF PASS fde_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028
     - Run 029
   * - setup, functional: slow, typical, fast
     - -0.024, +1.988, +3.148 ns
     - +0.460, +3.481, +3.938 ns
   * - setup, shift: slow, typical, fast
     - +3.155, +5.053, +6.122 ns
     - +2.129, +4.715, +6.069 ns
   * - hold, both modes: slow, typical, fast
     - +0.329, +0.183, +0.024 ns
     - +0.334, +0.140, +0.013 ns
   * - slew and capacitance pins over
     - 11 and 6
     - 0
   * - flat timing: setup slow, hold fast
     - -0.606 ns, +0.042 ns
     - +0.283 ns, +0.013 ns
   * - IR drop, power
     - 0.638%, 164.4 mW
     - 0.638%, 164.4 mW

A first sign-off of this top failed only on the pending rows for the top's slack,
electrical limits and levels, which had nothing left under them; they came out of
``signoff/pending`` and sign-off ran again in full. The strict antenna deck on this
top's GDS had not finished when the record was written. The top's RC script missed on
Metal5 (-17.3%), TopMetal1 (+8.7%) and Metal4 (+5.1%).

Run 029 restarted from run 028's stages (the partition from its route, the top from
placement), so it is not a clean ``make signoff``. Hold at the fast corner is small at
the top (+0.013 ns in sign-off and in flat timing).
