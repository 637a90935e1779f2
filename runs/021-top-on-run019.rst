Run 021: the top on run 019's partition, with the first ECO stage
=================================================================

The top rebuilt from synthesis on the partition of run 019, which passes its own sign-off,
with the ECO stage of ``247f298`` after the route stage. Flow of ``247f298``, 6 threads;
the partition's tree views (``make chan-abstract``) were written again from run 019's
database first.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 017 (run 016's partition)
     - Run 021
   * - placement probe, 10 rounds of global route
     - 53 overflowing gcells
     - 54
   * - clock tree, flow's setup and hold slack
     -
     - +0.77, +0.10 ns
   * - global route, 30 rounds; repair; full global route
     - 1 gcell; 187 buffers, 24 hold buffers; 0 gcells
     - 0; 272 buffers in 243 nets, 145 resized, 68 hold buffers; 0 gcells, 61 antenna jumpers on 53 nets. Flow's slack after it: +0.14 ns setup, -0.05 ns hold. 42.6 minutes
   * - detailed route
     - 0 violations
     - 0 after 11 passes; 38 antenna nets repaired and routed to 0, then 1, to 0. 39.1 minutes
   * - ECO, on extracted parasitics before it
     - (trials on run 017's database: run 020)
     - setup +0.48 ns, hold -0.27 ns at the fast corner (``u_chan3/scan_in[0]``), 1 capacitance pin
   * - ECO repair
     -
     - 24 buffers and 1 resized cell for slew and capacitance, 42 hold buffers; the repair's estimate +0.10 ns hold. Legalization moved some new cells up to 484 um; 1,150 nets had new or moved pins
   * - ECO route, then extraction
     -
     - 0 violations after 13 passes, 27 antenna nets, then 2, to 0. Setup +0.49 ns, hold -0.12 ns (``u_chan3/rsp_addr[7]``), 2 slew pins. 41.3 minutes

Sign-off (``signoff run signoff/fde_top.toml -j 8 --record``, 17.4 minutes) gives SIGNOFF
FAIL, 24 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 017
     - Run 021
   * - setup, functional: slow, typical, fast
     - +0.624, +3.263, +4.005 ns
     - +0.513, +3.435, +4.021 ns
   * - hold, functional: slow, typical, fast
     - +0.307, +0.045, -0.180 ns (48 endpoints)
     - +0.094, -0.011 (``u_cfg_dec.table_data[2]`` to the pilot SRAM's ``A_DIN[2]``), -0.119 ns (2 endpoints, ``u_est.rsp_addr[7]`` to ``u_chan3``)
   * - slew and capacitance at the slow corner
     - 26 and 3 pins
     - 4 and 0 pins (``output1238/A`` 3.285 ns against 2.507)
   * - routing check
     - passes
     - 8,439 Metal2, 1,226 Metal3 and 236 Metal4 minimum-area faults and 10 Metal2 spacing faults
   * - DRC, the kit's main rules
     - 0
     - 4 M2.b (Metal2 space or notch)
   * - LVS, antennas, clocks, IR drop, power
     - pass; 0.60%; 170.0 mW
     - pass; VDD 0.57%, VSS 0.11%; 172.6 mW
   * - levels
     - the partition's sign-off fails (run 016)
     - passes but for its stale pending row, now removed

Two faults of the ECO stage show here, and both are mended in ``0cd4496``:

- It wrote the database after its last extraction, and ``extract_parasitics`` drops the
  wires' patches. Sign-off's note says as much ("no wire has a patch: extract_parasitics
  drops them, so write the database and the DEF before it"), and the minimum-area and
  spacing faults are the patches that went missing.
- Legalization let neighbours move, and a moved cell's nets are routed again by the
  incremental global route. ``place9370`` moved 1.92 um, and its net to P2's and P3's
  ``rsp_addr[7]`` lost a detour: 0.550 pF and 0.319 ns of wire to P3's pin before the ECO,
  0.249 pF and 0.110 ns after it. The repair had seen +0.147 ns on that path and left it
  alone; after the ECO it read -0.117 ns. The ECO now locks every cell that the repair did
  not add, resize or move.

The project's flat timing on this top and run 019's partition (``scripts/flat_timing.sh``):

.. code-block:: text

   func   slow   setup WNS    0.067  TNS      0.000  violations      0   hold WNS    0.094  TNS      0.000  violations      0
   func   fast   setup WNS    3.485  TNS      0.000  violations      0   hold WNS   -0.094  TNS     -0.169  violations      2
   shift  slow   setup WNS    0.911  TNS      0.000  violations      0   hold WNS    0.094  TNS      0.000  violations      0
   shift  fast   setup WNS    5.257  TNS      0.000  violations      0   hold WNS   -0.094  TNS     -0.169  violations      2
   FLAT TIMING FAIL: timing missed

The partition's own setup miss of run 016 is gone across the hierarchy (+0.067 ns, its
own figure), and what is left is the top's hold into P3.
