Runs 039 to 042: the link's hold-off, buffer-only clock trees and flat timing with both levels' wiring
=======================================================================================================

Four ``make signoff`` runs, each on a clean clone with an empty build folder, the partition on 8 threads and the top on 6. Each was stopped once it had shown what it could, and the next one took the fix.

Run 039 (``5d4b80b``)
---------------------

The first build with the three changes of this round: the spectrum link takes no item that would wait behind forwarding work, the clock trees are built from the set-up's clock list only, and the ECO's slew step puts a buffer beside a delay cell that drives a long net.

The partition's clock tree needed one root buffer and 4 to 8 small buffers at the head of each SRAM branch, and the top's 18 root buffers and up to 24 at the head of a branch, all ``sg13g2_buf_2``. The new stage check passed at both levels:

.. code-block:: text

   Clock net drivers: 864 sg13g2_buf_8
   Clock net drivers: 26 sg13g2_buf_2
   Clock net drivers: 22 sg13g2_buf_16
   CHECK PASS clock cells: every buffer and inverter on the clock nets is on the set-up's clock list

The same check, run on a copy of that database with ``clk_root_delay_0`` swapped to ``sg13g2_dlygate4sd3_1``, fails as it should:

.. code-block:: text

   CHECK FAIL clock cells: clk_root_delay_0 (sg13g2_dlygate4sd3_1) drives clock net clk_root_delayed_0
   CHECK FAIL clock cells: 1 drivers off the clock list

The partition missed setup on ``u_link.spec_ready``: -0.645 ns after the tree, -0.537 ns after global route and -0.63 ns after the ECO. The path runs from ``spec_kind[1]``, whose port budget leaves 1.5 ns to the register, through four gates and two repair buffers. The link's next-state term for a pilot in flight came from the forward push, which is deep, and synthesis mixed it with the pins. The top was built to the end on this partition (ECO: +0.64 ns setup, +0.07 ns hold on the flow's extraction) and served to try the flat timing below, and was then stopped.

Runs 040 and 041 (``9f3fc3f``, ``3c2d7b7``)
-------------------------------------------

Run 040 took the pilot term from registers (a pilot is open, or the link register holds a pilot item), and run 041 wrote the pins as a select among next states prepared for each kind of item. Both placements still read about -0.57 ns on ``spec_ready``, with ``spec_last`` six gates from the register. ABC maps for the deepest path and sees a pin as early as any register, so it merged the select into the deep logic either way. Both runs were stopped after placement.

Run 042 (``e8e068a``)
---------------------

A buffer instance on each prepared next state is a boundary that ABC cannot map across. The placement's worst paths are then scan outputs and Gram products (-0.38 ns at placement, before the tree), and ``spec_ready`` is gone from the list. Run 042 was stopped in the partition's ECO: the routed partition read -0.70 ns on ``u_eq.g_slot_copy[9].ring[5]`` to ``u_eq.adjugate_product[0][112]`` (TNS -7.4 ns), which global route had timed at -0.128 ns on its length fit of 0.82, and the ECO's repair reached -0.27 ns. Every partition repaired on that fit has now missed once routed (runs 031, 038 and 042), so ``e5fe6c3`` times the partition's global route at the full length again, as release 1.0 did, with the 0.25 ns margin.

Flat timing with both levels' wiring
------------------------------------

``scripts/flat_timing.sh`` now extracts each partition copy with the top's Metal5 to TopMetal2 wires and straps over it, and the top with each copy's Metal3 to TopMetal1 shapes within 5 um of its own wires there. On run 039's databases the extraction took 28 s for all five sessions. The context per copy was:

.. code-block:: text

   u_chan0: Metal5 389, TopMetal1 162, TopMetal2 44 shapes of the top
   u_chan1: Metal5 33, TopMetal1 1, TopMetal2 44
   u_chan2: Metal5 404, TopMetal1 267, TopMetal2 43
   u_chan3: TopMetal1 6, TopMetal2 44
   top: Metal3 83,508, Metal4 10,827, Metal5 4,967, TopMetal1 96 shapes of the copies (89,565 of them in P2)

.. list-table:: Flat timing of run 039's databases, one partition SPEF for all copies against each copy's own
   :header-rows: 1

   * - Mode and corner
     - One SPEF
     - Each copy with the top's wiring
   * - func slow, setup
     - -0.055 ns (4 endpoints)
     - -0.059 ns (5 endpoints), P2's own; P0, P1 and P3 -0.055 ns
   * - shift slow, setup
     - +1.616 ns
     - +1.596 ns
   * - func fast, setup
     - +3.334 ns
     - +3.323 ns
   * - hold, slow and fast
     - +0.243 / +0.060 ns
     - +0.243 / +0.061 ns

The top's wiring over P2 costs its worst internal path 4 ps, and the top's worst shift path 20 ps. The -0.055 ns paths are run 039's own partition paths (a slot copy into the adjugate products), not the top's doing.

Also found
----------

A scratch bench of the changed link showed a pilot whose first item cuts its own link's configuration packet. That item waits 8 cycles for the abort's acknowledge, and the pilot's last response word is written 531 cycles after its first bin is accepted, one cycle over the 530 that the requirements give without contention. The RTL before this round waits in the same way (read, not simulated). No project test covers the case, and it is listed in the README.
