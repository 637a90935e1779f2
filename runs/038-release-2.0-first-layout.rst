Run 038: release 2.0's first base layout, with the power changes, spare cells and channel-routed scan chains
============================================================================================================

``make signoff`` on a clean clone of ``3dff17c`` with an empty build folder, from 08:56 UTC, with the partition on 8 threads and the top on 6. The partition's routed-database ECO stopped at 09:35 with ``GRT-0703`` ("No segment was found in the routing that connects to the pin position") at the first move of its setup repair. The repair was about to remove a hold buffer on ``spec_data[16]``, which joins two routed nets, and the incremental global route cannot take over their wiring. ``5276fb8`` turns buffer removal off in that repair, and the same target, started again at 09:51 in the clone pulled to ``5276fb8``, reused every finished stage by content and ended at 10:47 (56 minutes). Its hand-off check then failed, so the top's sign-off and own scripts were run by hand (``scripts/signoff_all.sh top``, 11:56 to 12:20).

.. code-block:: text

   FAIL  fde_top/fde_top.pg.v   14.3 MB  supply session: VDD reaches 224528 pins of 224535 instances
   SIGNOFF FAIL fde_chan (not signed off): 27 passed; failed: slack
   SIGNOFF FAIL fde_top (not signed off): 25 passed; failed: grid, ir, electrical, levels

Both power goals are met with room: the partition draws 27.03 mW against 32.8 (release 1.1: 38.68), and the top 116.37 mW against 139.9 (164.62). Neither level signs off yet.

Stage times
-----------

The partition took 31 minutes from synthesis to its detailed route (synthesis 1, floorplan 1, placement 6, clock tree 5, global route 8, detailed route 11) and 16 more for its ECO, final stage and views. The top took 33 minutes from its clock tree to its final stage (tree 2, global route 4, detailed route 9, ECO 15, final 1), once the partition's routed views were there. Sign-off took 12 minutes at each level.

Power
-----

The breakdown is made by ``scripts/power_breakdown.py`` in the same way as run 037, on this run's sign-off.

.. csv-table:: fde_chan, mW, before (release 1.1, run 036) and after (run 038)
   :header: Group, Release 1.1, Run 038, Expected

   clock tree, 6.44, 5.94, 
   clock gates, 0.05, 0.07, 
   registers, 8.77, 6.91, 1.2 to 1.6 less with the clock tree
   combinational, 20.84, 11.53, 6 to 8 less
   macros, 2.58, 2.58, 
   total, 38.68, 27.03, 29 to 31

.. csv-table:: fde_chan by unit, mW
   :header: Unit, Release 1.1, Run 038

   equalizer Gram, 14.75, 9.07
   equalizer adjugate, 7.94, 4.88
   response banks, 3.41, 3.56
   equalizer scale, 2.13, 1.73
   clock root, 2.46, 1.64
   equalizer reciprocal, 2.06, 1.63
   link, 2.13, 1.29
   store, 1.00, 1.00
   equalizer slot counters, 0.99, 0.64
   output, 1.09, 0.52
   other (spare cells in run 038), 0.34, 0.70

The pools' combinational power fell by 9.3 mW, more than expected: with the slot counter's copies waiting, the pools' operand selects hold outside B blocks, and the gates of the new slot-copy clock are open 46.8% of the cycles, as the equalizer's other gates are. The link and output registers behind their new gates fell from 2.16 to 1.09 mW. At the top, the partitions count 4 x 27.03 mW, and the top's own cells with the pilot table draw 8.23 mW (release 1.1: 9.90). The top's registers fell from 3.58 to 2.45 mW with the forward buffer's new gates; the top's breakdown by unit was not made for this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - fde_chan, release 1.1
     - fde_chan, run 038
     - fde_top, release 1.1
     - fde_top, run 038
   * - setup slack, slow / typical / fast (ns)
     - +0.081 / +0.651 / +0.961
     - **-0.123** / +0.536 / +0.912
     - +0.279 / +2.803 / +3.680
     - +0.609 / +2.363 / +3.072
   * - hold slack, slow / typical / fast (ns)
     - +0.249 / +0.139 / +0.069
     - +0.284 / +0.160 / +0.082
     - +0.346 / +0.186 / +0.041
     - +0.328 / +0.172 / +0.087
   * - placed cells, cell area
     - 55,347, 707,342 um2
     - 55,647, 709,249 um2
     - 16,809, 220,600 um2
     - 17,035, 222,988 um2
   * - utilization
     - 52.59%
     - 52.68%
     - 
     - 
   * - clock tree buffers and inverters, clock gates
     - 1,012, 16
     - 1,130, 23
     - 
     - 
   * - clock latency, skew at the slow corner (ns)
     - 2.087, 0.465
     - 2.062, 0.484
     - 3.780, 0.301
     - 3.599, 0.228
   * - spare cells (tie cells)
     - none
     - 517 (141)
     - none
     - 139 (39)
   * - workload power (mW)
     - 38.68
     - 27.03
     - 164.62
     - 116.37

What failed
-----------

* Partition setup, -0.123 ns at the slow corner in both modes, on three link inputs (``spec_data[16]`` to ``u_link.link_data[16]``). The global route stage's hold repair put the input's buffer 93 um from its pin (release 1.0's was beside it), and the fitted global-route estimate read the path as met. The ECO resized the drivers to +0.036 ns on its own extraction, but its route, which re-routes every net on the saved guides, ended at -0.12 ns. The flat timing of the whole block misses by 0.016 ns on the same paths.
* Top supply: the eight buffers at the turns of the channel-routed scan wires were created ``dont_touch``, and the following ``global_connect`` passed them by, so they have no supply pins. That fails sign-off's grid and IR checks, the IR split script and the hand-off netlist check. Scan stitching now connects each new buffer's supplies itself; the top was not built again.
* Top slew and capacitance: two hold delay cells (``sg13g2_dlygate4sd3_1``) that the top's global route repair put on ``rsp_data[33]`` and ``rsp_data[9]`` drive the long wires into P3, up to 446 fF and 2.93 ns of slew. The ECO's slew step only steps up buffers, so it left them.
* The fast timing view's ``rst_n`` recovery value differs from the partition's own timing by 0.055 ns (``abstract_compare``).
* Global-route slack, fourth attempt: the partition has 144 of 500 endpoints over 150 ps (worst 331 ps, mean +68 ps), now optimistic, since the routed design differs from the release 1.0 layout that the fit was taken from. The top has 331 over (worst 969 ps, mean -323 ps), where run 032's 2,813 ps on ``u_chan3/scan_in[0]`` is gone with the channel routing. The stage margins hold at both levels (0 misses).

Passed at both levels, among the rest: mutants (partition 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20, with the extra benches), coverage 100% of lines and branches, scan shift through every chain (2 and 11 chains), four-state simulation, DRC, LVS, antennas and the strict antenna deck (0 markers), per-layer RC, utilization, the outline goals and both power goals. The spare cells came through every stage unmoved; ``doc/spares.rst`` lists them from this run's final databases.

The next run takes the three fixes that the failures point to: the supplies of the scan turn buffers (committed), the link inputs' hold buffers kept beside their pins, and a slew step in the ECO that also steps up delay cells.
