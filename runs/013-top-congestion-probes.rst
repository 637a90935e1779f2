Run 013: why the top's global route does not converge
=====================================================

Probes on the placed top (``3_place.odb`` of run 014, flow of ``080a321``) and on four
floorplan variants of it, each judged at placement with the global route of
``flow/fde_top/report_place.tcl`` (10 rounds) or with a scratch global route of 30 rounds
and more. No variant was kept. The numbers are overflowing gcells unless they say
otherwise.

Where the overflow is
---------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          229274         53818           23.47%             0 /  1 /  4
   Metal3          340864         80513           23.62%             1 /  0 / 16
   Metal4          285260         27638            9.69%             0 /  1 /  5
   Metal5          345110         35091           10.17%             2 /  0 / 788
   TopMetal1       345814         46581           13.47%             0 /  0 /  0
   Total          1546322        243641           15.76%             3 /  2 / 813

Almost all of it is Metal5, one or two wires over in each gcell, inside P0 and P2. The
route guides show why: 48 nets have Metal5 guides inside a partition (220 segments over
P0, 113 over P2). Over a partition the top has only TopMetal1, which runs vertically and
gives a 7.2 um gcell two tracks, fewer beside the partition's own straps. A wire that must
change column on its way across a partition can do it only on Metal5, which the partition
owns. The nets are link 0 (from the notch edge down over P0 to P0's pins), link 2 (down
the channel between P2 and P0, whose ends are full) and wires to P3 with their repeaters
in the channel between P2 and P3. FastRoute prefers a jog of one gcell inside the
partition to a detour of several hundred um through a strip, and does not give it up.

More rounds do not help. The same route after 10, 30 and 61 rounds:

.. list-table::
   :header-rows: 1

   * - Rounds
     - Overflowing gcells
   * - 10
     - 1,380
   * - 30
     - 813
   * - 61 (stopped without progress)
     - 1,264

Floorplan variants
------------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow at placement (10 rounds)
     - Against the floorplan
   * - floorplan of run 014
     - 1,298 (P0 641, P2 535, strips and channels 122)
     -
   * - the top's supply straps and vias taken out of the channel between P2 and P0 (30 rounds)
     - 756 against 813
     - -7%
   * - all of link 2 on the horizontal notch edge, one TopMetal1 pitch apart
     - 1,081 (P0 620, P2 345, strips 114, P3 2)
     - -17%
   * - bottom strip 30 um taller (110 um), the notch 30 um higher
     - 1,361 (P0 669, P2 570, strips 121, P3 1)
     - +5%
   * - link 0 and link 1 pins over TopMetal1 tracks free of the partitions' straps
     - 1,172 (P0 596, P2 456, strips 118, P3 2)
     - -10%

Moving pins shifts the overflow but cannot remove it, because any wire that crosses a
partition and ends off its own column needs a horizontal layer there. The remedy is in
the partition: if the partition routed its signals on Metal2 to Metal4 only, Metal5 over
its logic could carry the top's jogs, with the partition's Metal5 straps kept over its
SRAMs. That needs a new partition run and is left open. Until then the top is routed with
the overflow, as in run 011.
