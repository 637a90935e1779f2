Runs 044 and 045: release 2.0's third base layout, with ECO rounds and the output port gate's enable cell
=========================================================================================================

Run 043 missed partition setup by 36 ps on two paths. One was ``eq_ready`` into the output port's clock gate, three gates and the gate's own reset OR behind a pin that has 1.5 ns to its register. The other was a slot copy's select into the adjugate products, where an ``sg13g2_o21ai_1`` (the kit's only size) drove 97 fF with 1.47 ns of slew. The ECO's repair had brought both to -0.004 ns on its estimate, and its route, which routes every net again from its guide, left them at -0.04 ns.

Trials on run 043's partition database
--------------------------------------

A second ECO round on run 043's routed partition, with the settings of that run, ended at -0.13 ns: the route moved the adjugate path by 0.09 ns, and repair had again resized around the ``o21ai_1`` without buffering it. With every net over 1.0 ns of slew buffered ahead of the setup repair (57 pins: 48 cells resized, 11 buffers) and the repair aimed at 0.1 ns, the first round ended at -0.020 ns and a second at -0.002 ns, both on port paths of run 043's RTL (``eq_ready`` into the port gate, and ``spec_data`` behind hold buffers). The adjugate path had left the worst five.

So ``1e6b647`` and ``1d48eea`` changed three things:

* The port gate's enable is an ``sg13g2_a21o_2`` whose AND term takes ``eq_ready``, with the rest of the enable and the reset term made ahead of it (``rtl/fde_chan_out.sv``, and a ``RESET_IN_ENABLE`` parameter of the clock-gate wrapper).
* The partition's ECO buffers every net over 1.0 ns of slew first (``ECO_TIMING_SLEW_NS``) and repairs setup to 0.1 ns.
* ``flow/common/eco_rounds.sh`` runs another ECO round from the routed result while the round's worst setup or hold slack is under 0.01 ns, at most three, and keeps the best round.

Run 044
-------

``make signoff`` on a clean clone of ``1d48eea`` with an empty build folder, from 04:13 UTC, the partition on 8 threads and the top on 6.

.. list-table:: Stage ends, UTC
   :header-rows: 1

   * - Level
     - Synthesis
     - Placement
     - Tree
     - Global route
     - Route
     - ECO
     - Final
   * - fde_chan
     - 04:14
     - 04:27
     - 04:35
     - 04:48
     - 05:04
     - 05:19 (one round)
     - 05:23, views 05:26
   * - fde_top
     - 04:38
     - 04:42
     - 05:29
     - 05:34
     - 05:50
     - 06:22 (one round)
     - 06:23

The partition's global route ended at -0.021 ns (run 043: -0.206 ns). Its ECO read -0.09 ns before the repair, on ``u_link.link_data[21]`` behind hold buffers, and the round's route ended at +0.030 ns setup and +0.052 ns hold, so one round met the target. The partition's sign-off then passed every check but ``slack``:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 178 s
         fail pending/*: nothing fails under the pending row fde_chan:slack: remove the row

The pending list still held run 043's rows for the partition's setup and the top's ``levels``. They were taken out (``aff00b8``), the clone was pulled to ``c497d9a`` at 06:02, which changed only tests, sign-off configurations and the pending list, and the partition's sign-off and own scripts ran again on the same build folder (``scripts/signoff_all.sh chan``). No stage was redone, since no flow or RTL input had changed:

.. code-block:: text

   SIGNOFF PASS fde_chan: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The top's ECO read +0.41 ns setup and -0.10 ns hold before its repair, and its route ended at +0.243 ns and +0.066 ns. The round's report also listed three pins over the slew limit, which the rounds did not yet judge. The top's sign-off, run by the make on ``c497d9a``, failed on them:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 290 s
         fail slew/func/slow_1p08V_125C: 3 pins over; worst ANTENNA_123/A 2.582 ns (at most 2.507), ANTENNA_124/A 2.582 ns (at most 2.507)

The net is ``net7156``, driven by ``place7157`` (``sg13g2_buf_2``). The ECO's ``repair_design`` split it with ``fanout7896`` and judged the new nets on the placement's estimate, and the route made the remaining net longer. Run 044 was stopped at 06:39, with the top's sign-off past ``slack`` (39 of 39 items), ``clocks``, ``power``, ``gatesim``, ``macros`` and ``routing`` and its DRC, LVS, IR and antenna checks not finished. Its own scripts that had ended:

.. code-block:: text

   PASS scan_shift_chan, rc_chan, scan_shift_top, xstate_rtl, xstate_gates
   FAIL utilization      53.55% of the core, macros included, limit 53%
   FAIL abstract_compare rst_n setup differs by -0.3649 ns at the slow corner (-0.2243 typical, -0.1701 fast)

Partition, run 043 against run 044
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 043
     - Run 044
   * - sign-off
     - FAIL (setup)
     - PASS, 28 checks (on ``c497d9a``)
   * - setup slack, slow / typical / fast (ns)
     - -0.036 / +0.581 / +0.914
     - +0.030 / +0.622 / +0.955, the same in ``shift``
   * - hold slack, slow / typical / fast (ns)
     - +0.236 / +0.135 / +0.048
     - +0.227 / +0.120 / +0.052
   * - placed cells, cell area, utilization
     - 54,526, 712,615 um2, 52.84%
     - 55,971, 727,357 um2, 53.55%
   * - clock latency, skew at the slow corner (ns)
     - 2.574, 0.653
     - 2.630, 0.555
   * - workload power (mW)
     - 27.32
     - 27.88
   * - IR drop
     - 0.063%
     - 0.064% (0.77 mV)
   * - mutants
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20 (on ``c497d9a``, with the new checks below)

The utilization target of 53% is missed by 0.55 points. Synthesis of the changed RTL gave 1.9% more cell area than run 043's (1,688,640 against 1,656,882 um2 in Yosys's estimate), and the design area after floorplan was already 7,150 um2 larger. The ECO added about 500 um2. Nothing in this run recovers it.

The view comparison fails on ``rst_n`` alone. Its session took the path from ``rst_n`` to an antenna diode's pin (``ANTENNA_12/A``) as the input's setup check, which no view can carry. Since ``3944320`` the comparison leaves such pins out. It still fails then, by 0.131 ns at the slow corner: the view's ``rst_n`` value is below the session's check at ``u_link.g_entry[1].u_gate_entry``. The check is the reset's path-delay bound of one period, which has more than 3 ns of slack at the partition.

New checks in the benches
-------------------------

The partition's draw in run 044's first sign-off left survivor 10 (the link's ready term for configuration items with ``!spec_last`` held at 0) and survivor 92 (the Gram gate's enable held open), and the top's draws left 28 and 106. Three checks came in while the layout ran:

* ``tests/link/fde_chan_link_ready.sv``: after a configuration item that is not a packet's last, ``spec_ready`` must be 1 while the forward port takes every item (interface, Link items). It fails on survivor 10 as the design.
* ``tests/gates/fde_chan_eq_idle.sv``: the equalizer's Gram, adjugate, reciprocal, scale and slot gates stay shut after 76 cycles at C = 6 without a data item taken or held, ``eq_valid`` or reset. It reads only ports and the gate cells' probes, so it runs in sign-off's flattened mutant runs, and it fails on survivors 92 and 106 made by hand.
* ``packet_cut`` in ``tests/latency``: a B bin that cuts its link's packet has X2 transferred C + 30 to 2C + 29 cycles after its acceptance (38 at C = 6, 34 at C = 4, on every link), and the link takes the next item. A link that never pushes the abort item fails all eight runs.

Survivor 28 stays at the top. It changes only the abort item's ``last`` bit, which the top's arbiter and decoder do not read for an abort item, so no output of the top changes. The partition's bench catches it at the forward port.

Run 045
-------

``make signoff`` on the same clone pulled to ``e58dddc``, on run 044's build folder, from 06:40 UTC. In that commit the ECO rounds also judged slew and capacitance on each round's extraction (``5546cf7``). The partition's ECO ran again and reached the same database byte for byte (+0.0304 ns, +0.0519 ns, no pin over a limit), so its final stage and views were kept, and its sign-off passed again (28 checks). The top's first round gave the same result as run 044 with 6 pins over its 2.38 ns limit, its second round +0.856 ns setup and +0.020 ns hold with 14 pins over, the worst an antenna diode net at 3.01 ns behind another fanout buffer that the repair had placed on the placement's estimate, and the third stopped in the wide-net step:

.. code-block:: text

   Error: eco.tcl, 107 ECO: no cell u_fwd_arb.g_slot[3].slot0[24]$_DFF_P_ for pin u_fwd_arb.g_slot[3].slot0[24]$_DFF_P_/D

The step reads pin names from the slew report and does not find a register whose name holds brackets. The change was reverted (``2727782``), so the flow is back to what run 044 built, and the top's slew miss stays open in ``tb/pending``. The top was not signed off in either run.

Not done
--------

* The top's three slew pins. A fix has to keep a split net's far end within the limit once routed, for example by sizing the driver on the routed extraction only.
* The top's DRC, LVS, IR and antenna checks, flat timing, the strict antenna deck and global-route slack on run 044's databases: stopped before they ended.
* The utilization miss and the views' ``rst_n`` value (above).
* ``--release`` runs.
