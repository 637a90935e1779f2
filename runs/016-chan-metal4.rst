Run 016: the partition on Metal2 to Metal4
==========================================

Run 013 showed why the top's global route never converged: a top wire crossing P0 or P2
could change column only on Metal5, which the partition owned. The partition now routes
its signals on Metal2 to Metal4, within the specification's Metal2 to Metal5, and its
abstract obstructs Metal5 only at its own Metal5 shapes (19,595 rectangles: the SRAM
straps and the vias under its TopMetal1 straps). Metal3, now the only horizontal signal
layer, takes the global-route adjustment of 0.15 that the layers above it had. The run
also carries three clock-tree changes and one RTL line:

* registers that the tree builder left on a trunk net go behind a leaf buffer of their own
  (10 groups of 1 or 2 registers), which took run 012's 169 ps clock-slew pins away;
* ``u_link.spec_ready``'s register gets two buffers ahead of its clock pin
  (``LATE_CLOCK_CELLS``), since it sat 0.2 ns ahead of the mean register and missed setup
  by 0.074 ns in run 012;
* a clock net over the fanout limit of 8 has its loads split (none in the partition);
* word j's bank select in ``fde_chan_eq.sv`` is a two-way select, which Icarus elaborates
  (same function; equivalence passes).

Flow of ``1e8cf85`` (RTL of ``84661b4``), from synthesis. Stage times on 8 threads: tree
7.4 minutes, global route 9.5, detailed route 33.8 (two router runs, the second after the
antenna repair), final report 4.0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 012
     - Run 016
   * - global route, Metal5 demand
     - 14,173 of 432,111 (3.3%)
     - none; Metal3 105,813 of 441,134 (24%), Metal2 57.5%, no overflow
   * - flow's setup slack at global route, after repair
     - not recorded
     - +0.143 ns (``u_link.fwd_valid``), hold +0.080 ns
   * - flow's final setup slack (nominal extraction)
     - 0.00 ns
     - +0.07 ns
   * - detailed route
     - 0 violations
     - 0 violations

Sign-off (``signoff run signoff/fde_chan.toml --record``, 27 minutes with 6 jobs):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 012
     - Run 016
   * - setup, functional, slow
     - -0.074 ns, 1 endpoint (``spec_kind[1]`` to ``u_link.spec_ready``)
     - -0.233 ns, 31 endpoints, TNS -2.34 ns (``u_eq.g_slot_copy[5].ring[5]`` to ``u_eq.gram_product[5][28]``)
   * - setup, shift, slow
     - -0.074 ns
     - +0.112 ns
   * - setup, typical and fast
     - +0.539 and +0.885 ns
     - +0.647 and +0.941 ns
   * - hold, slow, typical, fast (both modes)
     - +0.287, +0.161, +0.062 ns
     - +0.223, +0.120, +0.049 ns
   * - clock slew, typical corner
     - 168.75 ps on 2 pins
     - 42.84 ps, passes
   * - capacitance
     - passes
     - 2 SRAM read-data pins over 64 fF: bank 1's ``A_DOUT[27]`` 77.34 fF, the store's ``A_DOUT[19]`` 67.59 fF
   * - DRC, LVS, routing, antennas
     - all clean
     - all clean
   * - IR drop, power on the workload
     - 0.096%, 39.0 mW
     - 0.078%, 39.5 mW

The spec_ready path and the clock-slew pins are gone. The new setup miss sits on the
equalizer's slot rings: each ring register drives a select net through a chain of
placement buffers (``buf_2`` into two ``buf_1``, 1.2 ns together) to the Gram multiplier's
operand muxes, and it is launched 0.29 ns after the gated Gram clock captures. The flow's
repair saw +0.14 ns at global route and +0.07 ns on its own nominal extraction; sign-off
times setup at the slow corner with 1.12 times the extracted capacitance, which that chain
of weak buffers feels most. The shift mode's 40 ns period hides it. The fix we expect to
take it is in the set-up: per-corner RC for the flow's repairs (capacitance times 1.12 at
the slow corner, 0.88 at the fast one), as sign-off scales it. It was not run here; run 019 runs it, and passes.

The two SRAM read-data pins are new with Metal5 gone: their nets leave the macros' pin row
on Metal2 to Metal4 only and came out 5% to 20% over the macros' limit at extraction, where
the flow's repair had kept them under 48 fF on its estimate.
