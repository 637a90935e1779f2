Run 033: release 1.0 rebuilt, release 1.1's ECO up to its route
===============================================================

Release 1.0 again
-----------------

``make signoff`` ran from a clean clone of ``72ac751`` with an empty build folder, from
14:06 to 18:09 UTC (4 hours 3 minutes, partition on 8 threads and top on 6). Both levels
gave SIGNOFF PASS (partition 28 checks, top 29) and ``signoff run --record`` rewrote
``runs/signoff.csv`` unchanged, so every figure of run 032 stands. The own scripts gave
24 passed and 2 failed, the two global-route slack rows that are listed as missed.

Release 1.1's ECO
-----------------

The patched RTL (``eco/rtl.patch``) was synthesized with the release's settings in
9 minutes. ``flow/eco/eco_cones.py`` compared it with the routed partition over 4,096
random patterns and then proved the result with ABC:

.. code-block:: text

   eco_cones: 9214 endpoints compared over 4096 patterns, 6 changed (10.0 s)
   eco_cones: changed endpoints (6): next:u_eq.x1_re\[0\]$_DFFE_PP_ next:u_eq.x2_re\[0\]$_DFFE_PP_
     next:u_out.eq_data\[0\]$_DFF_PN0_ next:u_out.queue\[0\]\[12\]$_DFFE_PP_ ...
   eco_cones: cells added: 19
   eco_cones: dead cells to remove: 15
   eco_cones: edit list build/eco/edits/edits.json, proved by ABC (18.9 s)

``flow/eco/eco_chan.tcl`` applied the edits to the routed database, took out the fillers
around the new cells (89 with a 1 um window), placed the 19 cells with every other cell
locked, and timed the result on the release's extraction with the new nets estimated:
setup +0.08 ns and hold +0.07 ns, as before the edits. 52 nets had new or changed pins.

The incremental route did not finish, so release 1.1 has no database yet:

* With only the 52 nets' wires removed, the detailed router stopped in its first
  iteration on untouched nets at the ports and the SRAM pins (``DRT-1010 Unsupported
  non-orthogonal wire``, for example ``fwd_valid`` and ``eq_bin[6]``). Every net it named
  has a wire that ends in an explicit extension, which the router wrote itself and cannot
  read back; 1,074 nets of release 1.0's partition have one.
* With those 1,074 nets' wires removed too, the first iteration ended with 1,052
  violations and the router stopped in its connectivity check (``DRT-0206``, pins not
  visited on nets such as ``net21295``).

Neither run reached the views, so the LEF comparison, the ECO sign-offs, the own
scripts on the ECO build and release 1.1's hand-off views were not run. The next attempt
is to keep the untouched wiring out of the router's reach, as special wires in a
session of its own, and to route only the 52 nets.

The patched benches (``scripts/eco_bench.sh``) fail on the released RTL by outputs of
-32768 alone and pass on the patched RTL, at both levels. On the patched RTL the function
checks of both ECO configurations pass: lines 100%, branches 99.55% and 99.71%,
mutants 30 of 30 and 28 of 30 (control 18 of 20 at both).
