Run 015: the top's repair at global route, without incremental routes
=====================================================================

Run 014's top left its long link and estimator wires unbuffered, because the global
route's repair was off (run 011). The stock repair is followed by incremental global
routes, which did not finish on the residual overflow. ``flow/fde_top/grt_post.tcl`` now
repairs on the global route's parasitics with 30% slew and 25% capacitance margins,
legalizes, and then routes every net again in one full global route. This run starts from
run 014's clock tree (``4_cts.odb``) in the flow variant ``rep``, with the flow of ``fb46b08``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 014
     - Run 015
   * - global route
     - 8.2 minutes, 879 overflowing gcells
     - 23.4 minutes: 180 buffers in 173 nets and 18 hold buffers, then 896 overflowing gcells; flow's worst slack +0.32 ns setup, +0.01 ns hold
   * - detailed route, 8 passes
     - 18.9 minutes, 532 violations
     - 17.3 minutes, 524 violations (502 shorts)
   * - final report
     - flow's worst setup slack -0.48 ns
     - flow's worst setup slack +0.20 ns

``signoff run signoff/fde_top.toml -D top_variant=rep --only`` with every check but DRC and
the RTL-level ones (lock, design, bench, coverage, mutants), which run 014 and CI ran on
the same RTL: 16 checks pass, and every one that fails is on the pending list (SIGNOFF
PARTIAL, with macros, routing, antenna, LVS, slack and electrical open).

.. list-table::
   :header-rows: 1

   * - Check, slow corner unless given
     - Run 014
     - Run 015
   * - setup, functional mode
     - -1.075 ns, 39 endpoints, TNS -14.39 ns
     - -0.357 ns, 17 endpoints, TNS -1.147 ns (``u_fwd_arb.read_slot_q[1]`` to the estimator's clock gate)
   * - hold, fast corner
     - -0.210 ns, 34 endpoints
     - -0.184 ns, 90 endpoints (``u_cfg_dec.cfg_noise[60]`` to P3's ``cfg_noise[12]``)
   * - pins over their slew limit
     - 201
     - 24
   * - pins over their capacitance limit
     - 173 (up to 920 fF)
     - 46 (up to 713 fF, ``input1075/X``)
   * - nets over the antenna ratio
     - 66
     - 64
   * - clock slew
     - passes
     - passes

The repair takes most of the electrical misses and two thirds of the setup miss. The
worst capacitance left is on link port buffers whose wires the detailed router lengthened
around the overflow, beyond the global route's estimate. Hold at the fast corner moved
from P3's spectrum inputs to its configuration inputs, on more endpoints but by less.

Routing and LVS are as unclean as in run 014: 502 TopMetal1 shorts in the router's
report, 295 shorts between nets, and one LVS short that joins VDD and VSS through an
antenna diode's net. IR drop is 0.10% (1.21 mV) against 1.0%, and power on the workload
167.8 mW, of which 156.8 mW in the four partitions. DRC was not run on this variant.
