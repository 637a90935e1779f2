Run 034: release 1.1, the saturation ECO routed and signed off
==============================================================

Release 1.0's databases
-----------------------

The build folder started empty. ``make chan-views top-final`` rebuilt release 1.0's
partition and top from the checkout (release 1.0's inputs as in run 033), from 21:00 to
22:40 UTC: partition to its views in 1 hour 8 minutes on 8 threads, top to its final
database 1 hour 32 minutes after the start on 6 threads. Release 1.0's sign-offs were not
run again in this run; run 033 ran them on the same inputs, with ``runs/signoff.csv``
unchanged. The partition's ``6_final.odb`` has SHA-256 ``7af3113e...a64e7``; no checksum
of run 030's file was kept, so byte equality with it was not checked here.

The partition ECO
-----------------

``make eco-chan`` runs four stages on release 1.0's routed partition
(``flow/eco/eco.mk``). The last run of them, on commit ``d798cba``, took 33 minutes
(23:53 to 00:26 UTC):

1. Edits and placement (``flow/eco/eco_chan.tcl``, 4 minutes): the 19 cone cells of the
   patched synthesis and the 15 dead gates out, as in run 033 (``flow/eco/eco_cones.py``,
   proved by ABC). Two nets that the cones read already had eight loads, the Liberty's
   fanout limit, and the cones added two to each: their new loads now hang behind a
   ``sg13g2_buf_2`` (``eco_fanout_buf_1`` on ``net23586``, ``eco_fanout_buf_2`` on
   ``u_eq.g_slot_copy[12].ring[1]``). 94 fillers were taken out around the 21 new cells,
   which were placed with every other cell locked.
2. Pin access (``flow/eco/eco_access.py``, under a minute): a new cell whose signal pin has
   no free spot for a via to Metal2 under the wires that stay is moved to the nearest
   place over fillers where every pin has one. Four moved by one to three sites or one row
   (``eco_cell_2``, ``eco_cell_8``, ``eco_cell_11``, ``eco_fanout_buf_1``), four more
   fillers out.
3. Route (``flow/eco/eco_route.py``, 19 minutes): in a scratch session read from the
   placed database's DEF, every net but the 54 touched ones became special, its wire as
   special wires, and only the 54 were routed on Metal2 to Metal4. Round 1 (stopped after
   three iterations) left 11 violations against 5 held nets; round 2 routed those 5 again
   beside the 54 and ended with none. The 59 wires were copied opcode by opcode into the
   placed database. Nothing went above Metal4.
4. Finish (``flow/eco/eco_finish.tcl``, 2 minutes): every net routed, no antenna fault,
   the router's own check over the whole partition 0 violations, fill and supplies, then
   the final report, GDS and the three corners' views.

The partition's LEF and its Metal5 listing are byte-equal to release 1.0's
(``build/eco/views_compare.txt``).

What failed on the way, in this run's earlier passes:

* Routing only the touched nets inside the routed database stops on wires that the router
  cannot read back (DRT-1010, run 033). The scratch session avoids reading them.
* Without the pin-access stage, ``eco_cell_11``'s pin C lay under a Metal2 wire of the clock
  net ``clknet_5_27_0_u_eq.scale_clk``; the router left 2 shorts there after every round,
  and the clock's wiring is not rerouted.
* The first pin-access stage turned ``eco_cell_2`` onto a row of the other orientation
  (odb keeps the origin when it turns a cell, so the place must follow the turn). The
  final report's supply check stopped on it (PSM-0069, VDD pin on the VSS rail). The stage
  now sets the orientation first and checks every new cell against its row; that check
  failed on the faulty database and passes on this one.
* The first ECO database passed every sign-off check but ``electrical``: two drivers had
  nine loads against the limit of eight. The fanout buffers above fixed it.

The own checks written for this were each seen to fail once: the wire copy's self-test
(all 55,200 signal wires of release 1.0's partition copied and compared, 0 differences)
fails when one point is dropped (tried on a small design); the pin-access screen's
self-test covers a pin on purpose and must find it blocked; the row-orientation check
failed on the faulty database above.

Sign-off, before and after
--------------------------

Release 1.0's figures are run 032's (the same partition database as run 030). Release
1.1's partition figures are this run's ``scripts/signoff_all.sh chan --release 1.1``
(``signoff run signoff/fde_chan_eco.toml --record``, SIGNOFF PASS, 30 checks);
``signoff run signoff/fde_chan_eco.toml --release`` then gave SIGNOFF PASS, 31 checks.

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.0 (run 032)
     - Release 1.1 (run 034)
   * - setup, slow / typical / fast (ns)
     - +0.0815 / +0.651 / +0.961
     - +0.0807 / +0.651 / +0.961
   * - hold, slow / typical / fast (ns)
     - +0.249 / +0.139 / +0.069
     - +0.249 / +0.139 / +0.069
   * - cells added, removed, resized, moved
     -
     - 21 (19 cone cells, 2 buffers), 15, 0, 0
   * - nets rerouted (sign-off's count)
     -
     - 72
   * - power on the workload, typical
     - 38.675 mW
     - 38.679 mW
   * - IR drop, worst supply
     - 0.078% (0.94 mV)
     - 0.078% (0.93 mV)
   * - placed cells, cell area
     - 55,341, 707,308 um2
     - 55,347, 707,342 um2
   * - router violations, DRC (main rules), LVS
     - 0, 0, clean
     - 0, 0, clean

Sign-off's 72 rerouted nets are 36 nets of release 1.0 whose wires changed, the 21 new
nets and the 15 nets of the removed gates. A comparison of the two DEFs that sign-off's
``frozen`` check wrote (a one-off script, not kept) found no net with changed wires
outside the 59 that the ECO routed; two of the five neighbours came back with exactly
their release wires.

Function checks in the same run: bench 15 of 15, lines 100%, branches 99.55%, mutants
30 of 30 (control 18 of 20), gate simulation 24 of 24, equiv and rtl pass. Own scripts on
the partition: scan shift, utilization, per-layer RC and the abstract comparison pass.

The top
-------

``make eco-top`` copied release 1.0's final top files into the ECO's folder and merged
the top's GDS again with the ECO'd partition's (13 seconds). The copied database is
byte-equal to release 1.0's. The top's timing was not repaired: it needed nothing.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.0 (run 032)
     - Release 1.1 (run 034)
   * - setup, functional, slow / typical / fast (ns)
     - +0.279 / +2.803 / +3.680
     - +0.279 / +2.803 / +3.680
   * - setup, shift, slow / typical / fast (ns)
     - +1.894 / +4.473 / +5.862
     - +1.894 / +4.473 / +5.862
   * - hold, slow / typical / fast (ns)
     - +0.346 / +0.186 / +0.039
     - +0.346 / +0.186 / +0.039
   * - cells added, removed, resized, moved; nets rerouted
     -
     - none (the database is release 1.0's, byte for byte)
   * - power on the workload, typical
     - 164.6 mW
     - 164.6 mW
   * - IR drop, worst supply
     - 0.644% (7.73 mV)
     - 0.645% (7.74 mV)
   * - router violations, DRC (main rules), LVS
     - 0, 0, clean
     - 0, 0, clean

Sign-off of the top (``scripts/signoff_all.sh top --release 1.1``, then ``--release``):

.. code-block:: text

   signoff run signoff/fde_top_eco.toml --record
   SIGNOFF OPEN fde_top_eco (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, faults, record
   signoff run signoff/fde_top_eco.toml --release
   SIGNOFF FAIL fde_top_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults

Every check that signoff ran passed, DRC and LVS on the GDS merged with the ECO'd
partition's included. ``frozen`` stops with 'frozen.start is the final layout itself':
signoff will not compare a layout with a start that is equal to it, and that is what the
top's database is here, byte for byte, whether given as the release's own file (the
first try) or as its copy in the ECO's folder. The goals on its figures (cells added,
moved, nets rerouted) have nothing to read. Both stand as ``tool:`` rows in
``signoff/pending``, and ``top_unchanged`` stands in: it compares the two databases byte
by byte and passes, and its self-test fails on a copy with one byte changed. The top is
therefore SIGNOFF OPEN, and ``--release`` fails on the two open items.

Own scripts
-----------

``scripts/signoff_all.sh chan`` and ``top`` with ``--release 1.1``
(``build/signoff/eco/summary.txt``): 25 passed, 1 failed, 2 not run.

* Failed: ``signoff_fde_top_eco``, SIGNOFF OPEN as above (only PASS counts).
* Not run: global-route slack at both levels. An ECO makes no new global route; both
  levels' last global route is release 1.0's, whose miss stands (README).
* Passed: the partition's sign-off; scan shift at both levels (2 chains of 1,396 flops;
  11 chains, 12,344 flops); the four-state simulation on the RTL and both netlists; flat
  timing (setup +0.279 ns slow in ``func``, +0.696 ns in ``shift``, hold +0.249 ns slow and
  +0.041 ns fast); the estimator latency (523 cycles on every channel); channels; per-layer
  RC at both levels (partition C within 1.9%, R within 3.8%); the abstract comparison
  (every arc and the register latency within 0.01 ns at each corner); the strict antenna
  deck on the top's GDS (8 markers on 2 gates, ratio 200.3, as in release 1.0); the IR
  split (0.078% and 0.645%, together 0.722%); the stage margins (none of 5,789 and 3,161
  endpoints); ``top_unchanged``; and every script's self-test.

Release 1.1's hand-off views (``make eco-handoff``, ``build/handoff-1.1``): 20 passed,
0 failed on read-back.

What is not done
----------------

* The top's ECO configuration is SIGNOFF OPEN, not PASS (``tool:`` rows above).
* Release 1.1 was not built by one ``make`` from a clean checkout. This run built release
  1.0 by ``make chan-views top-final``, the ECO by ``make eco-chan``, ``eco-top`` and
  ``eco-handoff``, and ran ``scripts/signoff_all.sh`` and ``--release`` by hand, in one
  build folder that started empty in this session. The stages' times (release 1.0's
  build 1 h 40 min, its sign-offs in run 033, the ECO's synthesis 9 min and stages 33 min,
  the ECO sign-offs and scripts about 45 min) add up to five to six hours.
* The route's neighbours depend on the router's choices: the earlier passes of this run
  routed 7 and 9 neighbours before the fanout buffers changed the placement.
