Run 036: benches in test mode, and both releases signed off again
=================================================================

Test mode in the benches
------------------------

Run 035's second mutant draw of the partition (``--seed 2``) left a survivor in the
test-mode reset bypass (``fde_rst_sync.sv`` line 22, ``rst_n`` inverted in
``test_mode ? rst_n : stage2``), and the top's own draw had long left the same bypass
(``test_mode`` stuck at 0, listed in the README). Both benches held ``test_mode`` at 0.

Both benches now take ``+test_mode=1``: ``test_mode`` at 1 and ``scan_en`` at 0, a
capture cycle's setting, where every reset synchronizer passes ``rst_n`` straight to the
registers (the interface, Scan and test mode). The link then must be ready by the second
clk edge after the release, where through the synchronizers it must not be ready before
the third. sign-off allows 12 runs a bench, and both benches had 12, so the setting rides
on an existing run whose tests also play in functional mode elsewhere: the partition's
``+test=chan_pilots,chan_race +pressure=0`` and the top's ``+test=malformed +rotate=1
+plays=3``, in the release 1.0 and release 1.1 design files alike. ``eco/tb.patch`` was
refreshed to the benches' new line numbers; its content is unchanged.

Seen to fail: with the bypass inverted in a copy of the RTL (``build/probe``, not kept),
the partition's run stops on 'during reset: spec_ready 1' and the top's on the same kind
of error, while the other runs pass. With the RTL as it is, both pass.

Two more mutant draws, again
----------------------------

``signoff run signoff/fde_chan_eco.toml --only mutants --seed 2`` and ``--seed 3`` on the
new benches, each on 4 cores with nothing else running:

* seed 2: 30 of 30 and 20 of 20 caught. The bypass mutant (101) is caught. Mutant 13
  (``run`` stuck at 1 in a clock gate's enable), a survivor in run 035, was proved
  equivalent.
* seed 3: 29 of 30 and 19 of 20. Mutant 8 (``~write`` stuck at 1 in the store's read
  enable), a survivor in run 035, was set aside by rule (a RAM's unused read). Mutant 10
  (bit 9 of ``newton2_product`` inverted) and 96 (``|tag_valid`` stuck at 1 in ``busy``,
  which feeds only clock-gate enables) survive.

Run 035 had run both draws beside the two ``--release`` runs. signoff gives each
equivalence proof about a minute, so with the machine loaded mutants 13 and 8 were left
undecided and counted as survivors; the verdicts of the proofs depend on the load.

Mutant 10 changes no output. ``newton2_product`` is read only as
``(newton2_product + 2^17) >> 18`` (for ``e2``) and ``(newton2_product + 2^15) >> 16`` (for
``r2``), and for any integer p, (p + 2^15) >> 16 = ((p >> 15) + 1) >> 1, and likewise
(p + 2^17) >> 18 = ((p >> 17) + 1) >> 1: bits 0 to 14 of the register never reach an
output. A sweep of the bit-exact model's reciprocal over all 131,072 normalized mantissas,
with bit 9 of both products inverted, gave the same R2 for every one (a one-off script,
not kept; in a sample of every seventh mantissa, bits 12 and 14 likewise left R2 alone, and bit 15
changed it for all 18,725). signoff's
own proof did not finish in its time, with a multiplier in the cone, and counts it as a
survivor. Mutant 96 opens clock
gates more often than needed, which no port shows; like the partition's two clock-gate
survivors of the sign-off draw, it has no test.

Sign-off on the new benches
---------------------------

``make signoff`` ran on a clean clone of ``938d2f1`` with ``build`` linked to the same
restored build folder as run 035. No stage was redone: the patched sources had been
copied again by ``scripts/eco_bench.sh`` (``make eco-src``) when the benches changed, and
no stage key reads the benches. The run took 1 hour 24 minutes 20 seconds (04:48 to 06:13
UTC), 18,078 CPU seconds, at most 7.2 GB resident, and exited with status 2 on release
1.0's global-route slack, as in run 035.

.. code-block:: text

   signoff run signoff/fde_chan.toml --record
   SIGNOFF PASS fde_chan: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff run signoff/fde_top.toml --record
   SIGNOFF PASS fde_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff run signoff/fde_chan_eco.toml --record
   SIGNOFF PASS fde_chan_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   signoff run signoff/fde_top_eco.toml --record
   SIGNOFF PASS fde_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   signoff run signoff/fde_chan_eco.toml --release
   SIGNOFF PASS fde_chan_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff run signoff/fde_top_eco.toml --release
   SIGNOFF PASS fde_top_eco: 32 passed; not applicable: rebuilt, faults

The clone had no lock beside it, so ``lock`` was not applicable there; the ``--release``
runs, from the working checkout on the same commit and build folder, compared it.

Function figures on the new benches (this run's ``--record`` runs):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Lines, branches
     - Mutants (all, control)
     - Gate simulation
   * - ``fde_chan``
     - 12 of 12 runs
     - 100%, 100% (224 of 224; 99.6% before)
     - 30 of 30, 18 of 20
     - 24 of 24
   * - ``fde_top``
     - 12 of 12 runs
     - 100%, 100% (345 of 345; 99.7% before)
     - 29 of 30, 19 of 20 (28 and 18 before)
     - 24 of 24
   * - ``fde_chan_eco``
     - 12 of 12 runs
     - 100%, 100%
     - 30 of 30, 18 of 20
     - 24 of 24
   * - ``fde_top_eco``
     - 12 of 12 runs
     - 100%, 100%
     - 29 of 30, 19 of 20
     - 24 of 24

The branch that coverage had missed at both levels was the bypass's own. The survivors of
the sign-off draws: at the partition the two clock-gate enables as before (91 and 109);
at the top the abort item's ``last`` bit (28), which the partition's bench catches at its
forward port, and the reset term of a clock gate's enable (90). A check beside this run on
4 cores with three other runs (not recorded) left the top's mutant 102 (``|tag_valid`` in
``busy``) undecided as well, at 18 of 20.

Timing, power and the layouts are the same files as in run 035: release 1.0 partition
setup +0.0815 ns, hold +0.0690 ns, 38.675 mW; top +0.2789 ns, +0.0386 ns, 164.6 mW;
release 1.1 partition +0.0807 ns, +0.0690 ns, 38.679 mW; top +0.2789 ns, +0.0386 ns,
164.62 mW. ``runs/signoff.csv`` was rewritten unchanged.

Own scripts
-----------

Release 1.0: 24 passed, 2 failed (global-route slack at both levels, as listed). Release
1.1: 24 passed, 0 failed, 2 not run (global-route slack, which an ECO has no new global
route for). Every figure as in run 035: scan shift at both levels, the four-state
simulation, flat timing (setup +0.279 ns slow in ``func``, +0.696 ns in ``shift``, hold
+0.249 ns slow and +0.041 ns fast), channels, per-layer RC, the abstract comparison, the
strict antenna deck (8 markers on 2 gates, ratio 200.3), the IR split (0.078% and 0.645%,
together 0.722%), the stage margins and the self-tests. Hand-off views of both releases:
20 of 20 read back each.

What is not done
----------------

* Mutant 96 of the partition's third draw and the sign-off draws' survivors above have no
  better test; mutant 10 changes no output (above), but sign-off counts it.
* ``make signoff`` from an empty build folder has not been run for release 1.1, and it
  exits non-zero on release 1.0's global-route slack target.
