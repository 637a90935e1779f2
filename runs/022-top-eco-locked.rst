Run 022: the top's ECO with unchanged cells locked (failed)
===========================================================

Run 021's ECO let legalization move neighbours of the new cells, and the incremental
global route then routed those neighbours' nets again. One P3 input net lost a 0.3 pF
detour, and hold on it went from +0.147 ns at the repair to -0.117 ns after the ECO. This
run locked every cell that the repair had not added, resized or moved while the new
cells were legalized, and wrote the database before the last extraction (``0cd4496``).
It started from run 021's routed database (``5_3_fillcell.odb``), 6 threads.

The repair was the same as in run 021 (24 buffers for slew and capacitance, 42 hold
buffers, +0.10 ns hold on the repair's estimate):

.. code-block:: text

   ECO: 18 cells resized or moved by the repair, 17251 locked
   ECO: 199 new cells, 426 nets with new or moved pins

426 nets had new or moved pins, against 1,150 in run 021. The detailed route reached 0
violations after 8 passes (29.7 minutes), and found 43 antenna nets. The antenna repair
put in 54 diodes, and the next detailed route stopped at once:

.. code-block:: text

   [INFO GRT-0015] Inserted 54 diodes.
   [ERROR DRT-0352] Input route guides are congested.
   Error: eco.tcl, 184 DRT-0352

The stage ended after 36 minutes without a database. The route stage's own antenna loop,
and run 021's ECO (27 antenna nets, then 2), never met this. We did not find why the
antenna repair's global route left congested guides here, and a second attempt did not
fit in the session, so the lock is taken out again: the ECO stage is run 021's with the
database written before the last extraction, and run 023 is its run.
