Releases
========

Release 1.0
-----------

Release 1.0 is commit ``0d858e0``. Run 030 built it with ``make signoff`` from a clean
checkout and an empty build folder on 2026-12-21, from 16:31 to 21:28 UTC
(4 hours 56 minutes), with the partition on 8 threads and the top on 6. Every figure in the
README's table of targets comes from that run, and ``runs/signoff.csv`` holds the
figures that ``signoff run --record`` wrote for both levels. The run is recorded in
``runs/030-release-run.rst``. To rebuild release 1.0, check out ``0d858e0`` into a clean
folder and run ``make signoff`` there.

What it signs off
~~~~~~~~~~~~~~~~~

``signoff run --release`` passed on both levels of run 030's build:

.. code-block:: text

   signoff run signoff/fde_chan.toml --release
   SIGNOFF PASS fde_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/fde_top.toml --release
   SIGNOFF PASS fde_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels pass every check of ``signoff``: the testbench on RTL and netlists, coverage
and mutants, equivalence, clock-domain crossings, setup and hold in both modes at every
corner, port budgets, slew, capacitance and fanout, placement, routing, antennas, the
power grid and static IR drop, DRC (the kit's main rules) and LVS.

What stays open
~~~~~~~~~~~~~~~

Hornpipe-FDE is not signed off, since the project's own scripts found three targets missed on run 030.
Run 032 met two of them after the release; global-route slack stays on the pending list
(``signoff/pending`` in the release's commit, ``tb/pending`` in later ones) with its best
figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - Run 030
     - Attempts
   * - per-layer RC within 5% of extraction
     - top Metal5 C -17.3%, TopMetal1 +8.7%, Metal4 +5.1%; partition within 1.8%
     - fit of run 014; refit by length from runs 019 and 026; fit pooled from runs 028 and 029 (``ff0c913``): met in run 032, capacitance within 2.1% and resistance within 2.9% on every layer
   * - global-route slack within 150 ps of sign-off
     - partition 264 of 500 over 150 ps (mean -228 ps), top 414 (mean -371 ps)
     - refit with the level's SDC at global route; views of each corner; the partition's global route timed at 0.82 of the wire RC (run 031: 73 of 500 over, but setup -0.040 ns after the ECO, so taken out again in ``1ac43f9``); still missed in run 032 (top 411 over, mean -236 ps)
   * - timing views against the partition's own timing
     - setup and hold optimistic by a mean of 0.119 and 0.115 ns at the slow corner, worst 0.269 ns (``rst_n``)
     - each corner from its scaled extraction (run 028); views without the SDC's driver and load (``011b3ff``); the SDC's on-chip variation in the views' setup and hold values (``5bded51``): met in run 032, every arc within 0.3 ps

Also open: the kit's extra DRC rules, which a release of over 10,000 cells leaves out,
the surviving mutants listed in the README, and reset-domain crossings, which
``signoff`` does not judge.

Hand-off
~~~~~~~~

``make handoff`` wrote the 20 views below into ``build/handoff`` from run 030's final
databases and read each back (OpenROAD for LEF, Liberty, netlists, SPEF and SDC,
KLayout for GDS): 20 passed, 0 failed. The SPEF of each corner is the extraction with
its capacitance scaled as sign-off scales it, and each SDC stands alone.

.. list-table::
   :header-rows: 1
   :widths: 16 40 16

   * - Level
     - View
     - Size
   * - ``fde_chan``
     - ``fde_chan.func.sdc``
     - 97 kB
   * - ``fde_chan``
     - ``fde_chan.gds``
     - 63.4 MB
   * - ``fde_chan``
     - ``fde_chan.lef``
     - 966 kB
   * - ``fde_chan``
     - ``fde_chan.pg.v``
     - 22.6 MB
   * - ``fde_chan``
     - ``fde_chan.shift.sdc``
     - 96 kB
   * - ``fde_chan``
     - ``fde_chan.v``
     - 5.7 MB
   * - ``fde_chan``
     - ``fde_chan_fast.lib``
     - 171 kB
   * - ``fde_chan``
     - ``fde_chan_fast.spef``
     - 50.4 MB
   * - ``fde_chan``
     - ``fde_chan_slow.lib``
     - 171 kB
   * - ``fde_chan``
     - ``fde_chan_slow.spef``
     - 50.4 MB
   * - ``fde_chan``
     - ``fde_chan_typ.lib``
     - 171 kB
   * - ``fde_chan``
     - ``fde_chan_typ.spef``
     - 50.4 MB
   * - ``fde_top``
     - ``fde_top.func.sdc``
     - 156 kB
   * - ``fde_top``
     - ``fde_top.gds``
     - 95.2 MB
   * - ``fde_top``
     - ``fde_top.pg.v``
     - 14.3 MB
   * - ``fde_top``
     - ``fde_top.shift.sdc``
     - 156 kB
   * - ``fde_top``
     - ``fde_top.v``
     - 1.7 MB
   * - ``fde_top``
     - ``fde_top_fast.spef``
     - 19.8 MB
   * - ``fde_top``
     - ``fde_top_slow.spef``
     - 19.8 MB
   * - ``fde_top``
     - ``fde_top_typ.spef``
     - 19.8 MB

The partition's Liberty views of release 1.0 carry no on-chip variation on their setup
and hold values (see the integration notes, Timing abstract). The flow writes it into
them from ``5bded51`` on.

After the release
~~~~~~~~~~~~~~~~~

These commits change the flow after ``0d858e0``. Run 031 built the partition alone on
the first two. Run 032 built ``026f7a5`` with ``make signoff`` from a clean checkout in
4 hours 26 minutes: SIGNOFF PASS at both levels, also with ``--release``, the views within 0.3 ps of the
partition's own timing and the top's RC within 2.1% of extraction, so those two targets
are met; global-route slack still misses. ``ff465ba`` changes only which files a stage's
checksum reads, not what a stage does.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - ``5bded51``
     - The partition's views carry the SDC's on-chip variation on their setup and hold values.
   * - ``ff0c913``
     - The top's capacitance fit pooled from runs 028 and 029, and the partition's global route timed at 0.82 of the wire RC.
   * - ``1ac43f9``
     - The global-route fit taken out again, after run 031's partition missed setup by 0.040 ns.
   * - ``ff465ba``
     - Each level's stage checksums name only the set-up outputs it reads, with paths from the checkout's root.

Release 1.1
-----------

Release 1.1 changes one rule: both equalized bins saturate to [-32767, 32767]
(``sat16s``, see the specification, Function). It is made as an ECO on release 1.0's routed
partition, and the top's own database stays release 1.0's. Release 1.1 is commit
``d86d576``, which adds run 036's record to ``938d2f1``. Run 036 signed it off on
``938d2f1`` with ``make signoff`` on a clean clone, as run 035 had on ``07f618a`` before
the benches gained their test-mode runs, and its databases are byte-equal to run 034's,
which built them on ``d798cba``. The records are
``runs/034-release-1.1-eco.rst`` (the ECO), ``runs/035-release-1.1-one-target.rst`` (the
one-target run) and ``runs/036-test-mode-runs.rst`` (the benches in test mode and the
sign-offs on them).

In that commit, ``make eco`` builds its databases, ``make eco-handoff`` its hand-off views in
``build/handoff-1.1`` (20 views, each read back), and ``make eco-signoff`` runs both ECO
configurations and the own scripts; ``make signoff`` runs both releases. To rebuild
release 1.1, check out ``d86d576`` into a clean folder and run ``make signoff`` there. It
rebuilds release 1.0's stages, then the ECO, and signs off both releases. Later commits
carry the saturation in the sources themselves and have neither the ECO's patches nor its
sign-off configurations, so release 1.1 is rebuilt only from its own commit. Run 035's
``make signoff`` took 1 hour 19 minutes on a build folder restored from run 034's session,
whose stages it reused by content, and run 036's 1 hour 24 minutes on the same folder; it has not been
run for release 1.1 from an empty folder. It exits non-zero, on release 1.0's global-route
slack target.

What it signs off
~~~~~~~~~~~~~~~~~

Run 036, on ``938d2f1``:

.. code-block:: text

   signoff run signoff/fde_chan_eco.toml --record
   SIGNOFF PASS fde_chan_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   signoff run signoff/fde_chan_eco.toml --release
   SIGNOFF PASS fde_chan_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff run signoff/fde_top_eco.toml --record
   SIGNOFF PASS fde_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   signoff run signoff/fde_top_eco.toml --release
   SIGNOFF PASS fde_top_eco: 32 passed; not applicable: rebuilt, faults

The ``--record`` runs ran in the clone, which had no lock beside it; the ``--release`` runs
compared the lock.

The partition's ECO adds 21 cells (the 19 of the patched synthesis's cones and 2 buffers
for the Liberty's fanout limit), removes 15 dead gates, moves no other cell and keeps its
pins, pin order, outline and clock tree (signoff's ``frozen`` check, the removed gates
listed under ``except``). Its LEF and Metal5 listing are byte-equal to release 1.0's. The
top's ``frozen`` check compares the top with release 1.0's final DEF (signoff refuses a
start database that is byte-equal to the final one): 0 cells added, removed, resized or
moved, 0 nets rerouted.

What stays open
~~~~~~~~~~~~~~~

* Release 1.1 has not been built by ``make signoff`` from an empty build folder.
* Global-route slack has no new global route to judge in an ECO; release 1.0's miss stands.
* The mutant draw has no mutant on the changed saturators.
* Surviving mutants are listed in the README, each with its reason.

Release 2.0 (in progress)
-------------------------

Release 2.0 recovers power and lays both levels out again. It is not released: no run
has given SIGNOFF PASS at both levels. Its changes and their runs:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - ``1f4ad22``
     - Release 1.1's saturation folded into the sources, the model, the cases and the benches.
   * - ``6827d27``
     - Slot-counter copies that wait while no B bin is in flight, and four more clock gates (design review R31 to R35).
   * - ``3dff17c``, ``547ded5``
     - Spare cells at both levels, and the top's scan wires led through the channels.
   * - ``94cb826`` to ``e8e068a``
     - The spectrum link takes no item that would wait behind forwarding work (interface, Link items), with the link-wait bench (``194b9e3``).
   * - ``113c470``
     - Clock trees from the set-up's clock list only, with no delay cell on a clock net.
   * - ``5d4b80b``, ``5491b74``
     - The ECO's slew step buffers a delay cell's long net, and the top's ECO holds slew to 2.38 ns.
   * - ``64404e3``
     - Flat timing with each partition copy extracted with the top's wiring over it.
   * - ``e5fe6c3``, ``e31c5d5``
     - The partition's global route timed at the full wire length again, and useful skew on the adjugate products' gate.
   * - ``1e6b647``, ``1d48eea``
     - The output port gate's enable as one AND-OR cell behind ``eq_ready``, and the routed ECO in rounds with the partition's long nets buffered first.
   * - ``fa78bae``, ``a2dafc9``
     - An item that cuts a packet leaves the link in the acknowledge's own cycle, so a pilot that cuts its own link's packet ends its estimate within 530 cycles; the link-wait bench holds it.
   * - ``f7efb7f`` to ``c20d3ff``
     - ECO slew rounds for pins over a slew or capacitance limit and register clock pins over 145 ps, and an edge diode beside every gate that a partition output drives after the ECO.

Run 047 (``runs/046-release-2.0-fourth-layout.rst``) is the latest layout. Both levels give
SIGNOFF PASS, and both meet their power goals (26.90 mW a partition, 115.5 mW at the top).
Global-route slack and the view comparison still miss (README, open items), so release 2.0 is
not signed off as a project.
