Run 028: make signoff from a clean checkout
===========================================

``make signoff`` on a fresh clone of ``32abfef`` with an empty build folder, started at
10:25 UTC. The partition ran on 8 threads and the top on 6. One file was changed while
the run was going: before the top's sign-off stage began, ``scripts/signoff_all.sh``
was taken from ``908302c``, so that sign-off writes each level's figures to
``runs/signoff.csv``. Nothing else differs from ``32abfef``.

The whole target took 3 hours 39 minutes, against the 7 hours estimated from the
stages of runs 019 to 026. It gave SIGNOFF FAIL at both levels, on the four items
below, and every other check passed.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fde_chan``
     - ``fde_top``
   * - synthesis, floorplan
     - 2.6 min
     - 0.7 min
   * - global placement, repair, detailed placement
     - 12.6 min
     - 8.2 min
   * - clock tree
     - 9.6 min
     - 4.4 min
   * - global route with its repair
     - 24.6 min
     - 6.9 min
   * - detailed route
     - 35.7 min
     - 25.4 min
   * - ECO on the routed database
     - none
     - 21 min
   * - final report and GDS
     - 4.9 min
     - 2.9 min
   * - sign-off, beside the later stages
     - 33 min (``signoff run``)
     - 26 min, with the strict antenna deck 38 min beside it

The partition's views were done at 12:00, the top's GDS at 13:14 and the hand-off
views (20 read back) at 13:22. The top's sign-off stage ended at 14:04, with 18 of the 25 entries of its summary passed.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL fde_chan (not signed off): 26 passed; failed: slack, electrical, record
     fail setup/func/slow_1p08V_125C: -0.074096 ns (at least 0), spec_data[20] to u_link.link_data[20]$_DFF_P_/D; 1 of 5796 endpoints miss
     fail slew/func/slow_1p08V_125C: 1 pins over; worst u_resp.u_bank0.u_macro/A_DIN[14] 0.6219 ns (at most 0.5952)
   SIGNOFF FAIL fde_top (not signed off): 26 passed; failed: slack, electrical, levels
     fail slew/func/slow_1p08V_125C: 11 pins over; worst antenna_diode_891/A 4.067 ns (at most 2.507), hold7243/X 3.739 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 6 pins over; worst hold7243/X 594.7 fF (at most 300), hold7278/X 512.3 fF (at most 300)
     fail setup/func/slow_1p08V_125C: -0.023612 ns (at least 0), scan_in[7] to u_chan3/scan_in[1]; 1 of 2968 endpoints miss

The partition's record check failed only because ``runs/signoff.csv`` still held run
019's figures from the old outline. The top's levels check fails while the partition
fails.

* Partition setup: the input ``spec_data[20]`` reaches its register through three
  ``sg13g2_buf_1`` that the route stage's hold repair put there (0.74 ns at the slow
  corner). The global route's own figure was already -0.044 ns after its repair.
* Partition slew: the net into bank 0's ``A_DIN[14]`` is routed longer than its
  estimate, 0.622 ns behind an ``sg13g2_buf_8``.
* Top: the ECO found 101 hold endpoints under its 0.06 ns margin and put 106
  ``sg13g2_dlygate4sd3_1`` in. Several stand at the driver of a net that runs to P3, so
  the delay cell drives the whole net (``hold7243``: 0.59 pF, 3.74 ns). The setup miss
  is the scan input ``scan_in[7]`` into P3 through such a delay cell.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``utilization``
     - pass: 52.57% of the partition's core (run 019: 54.35%)
   * - ``rc_chan``
     - pass: Metal2 C +0.20%, Metal3 +1.57%, Metal4 -1.44%; resistance within 3.8%
   * - ``rc_top``
     - fail: Metal5 C -11.08% and TopMetal1 +8.23%; Metal2 to Metal4 within 3.3%
   * - ``scan_shift_chan``, ``scan_shift_top``
     - pass
   * - ``xstate_rtl``, ``xstate_gates``
     - pass
   * - ``flat_timing``
     - fail: setup -0.606 ns at the slow corner in ``func`` (``scan_in[7]`` to ``u_chan3/u_eq.z1_im[17]``, 2 endpoints); hold +0.042 ns at the fast corner
   * - ``estimator_latency``
     - pass
   * - ``channels``
     - pass
   * - ``antenna_strict``
     - pass: 0 markers (run 026: ratios of 1,533 and 370)
   * - ``ir_split``
     - pass: top 0.638%, both levels 0.716% against 3%
   * - ``grt_slack_chan``
     - fail: 272 of 500 over 150 ps, worst 637 ps, mean -220 ps
   * - ``grt_slack_top``
     - fail: 429 of 500 over 150 ps, worst 3,818 ps (``u_chan3/rsp_data[43]``), mean -265 ps
   * - ``margins_chan``
     - pass
   * - ``margins_top``
     - fail: ``u_chan3/scan_in[1]``, +3.561 ns at global route and -0.024 ns in sign-off
   * - self-tests (xstate, utilization, channels, ir, rc, grt, margins)
     - pass

Flat timing shows the top's delay-cell path 0.58 ns worse than the top's sign-off on
the views does. The views were written with the SDC's driving cell at every input and
its output load, which ``scripts/abstract_compare.py`` found on these views: the view
minus the partition's own timing was up to -0.31 ns at the slow corner
(``rsp_data[46]`` hold) and a mean of -0.043 ns, with -0.11 ns worst at the fast corner.

The global-route figures are no closer than in runs 019 and 026. At the partition the
global route is now pessimistic by 0.2 ns on average on the equalizer's product
registers. At the top the worst endpoints are the partition inputs that the ECO gave
delay cells after global route.

Fixes that followed
-------------------

* ``f8e42a3``: the partition gets the top's ECO stage, and the ECO repairs setup at a
  0.05 ns margin before hold.
* ``ca9950c``: the ECO repairs slew and capacitance again behind the hold cells, then
  hold once more.
* ``011b3ff``: the views are written without the SDC's port drivers and loads.

Run 029 carries these onto run 028's routed partition.

Not run
-------

The kit's extra DRC rules, as in every run of this size. Both sign-offs ran in full.
