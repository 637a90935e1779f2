Design review
=============

The plan was reviewed before design work against the requirements alone, by readings that each hunted one kind of failure: ordinary operation, limits with errors and mode changes, and the area, timing and power budgets. Every finding came with a failing case, and the plan was changed for each. The table keeps the result and names what covers each finding in this project. The change of the partition's outline after the first placement (R12 to R14) was reviewed in the same way by one independent reading. A run named in the last column is a case of the testbench (``+test=NAME``, where one run may chain several cases) or a script or flow run recorded in ``runs/``. R15 to R20 come from a second reading of the plan, whose cases were each run against the design as it stood. R21 to R29 come from an independent reading of the reworked floorplan and pin plan and of the report crossing's new front-end reset, against the requirements and the specification alone. R30 was found by the first placement on the new pin plan. R31 to R35 come from an independent reading of release 2.0's power changes (the waiting slot counter, the new clock gates and the power budget), against the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Seven boundary registers around a 12-stage estimator, plus the two wrap writes that wait for pilot bin 511, put the last response word at cycle 532 against the bound of 530.
     - The 19 cycles after the last pilot bin are budgeted (specification, Estimator latency). The estimator takes 6 of its 9 cycles, so its pilot-table read is issued with the bin's first register rather than ahead of the bin, and the chain measures 523 cycles.
     - ``scripts/est_latency.py`` on every channel
   * - R2
     - high
     - North macros placed MX face the partition boundary, and a middle ``A_DOUT`` bit routed round the macro needs about 640 um (111 fF against 64 fF).
     - North macros R0, south macro MX; the floorplan check tests which side the pins face.
     - ``scripts/check_floorplan.py`` in CI; SRAM read paths in the placed timing report
   * - R3
     - high
     - A core reset alone clears only the read pointer and replays three reports. A front-end reset alone moves the write pointer from 3 to 0, and the read side sees 13 entries in an 8-entry FIFO.
     - Either reset clears both pointers through a synchronized copy in the other domain, and the read side shows empty until both are released.
     - bench runs ``rst_core`` and ``rst_fe``
   * - R4
     - high
     - A pilot whose ``last`` comes on bin 399 holds the estimator for 15,360 cycles while three links stall. A table load that loses its ``last`` blocks every estimate.
     - The link forwards exactly 512 pilot bins with a bad flag, and a bad estimate is never swapped in. A table load ends at its word count or at an item of another kind, and the table is invalid until a complete load.
     - bench run ``malformed``
   * - R5
     - high
     - After a lost frame a new estimate is still writing when A1 starts, the banks swap at A1, and B1 is equalized with an old response.
     - The first write of an estimate cancels a pending swap. Banks swap only at the start of a B block, and only to a complete bank that is not bad.
     - bench run ``swap``
   * - R6
     - medium
     - A frame report reaches the partition about 3,000 cycles before its frame's pilot, while the previous frame's B2 is still arriving, so a bare pulse hits the wrong frame.
     - Events carry the low four bits of the frame number, and the partition keeps a dropped flag for each number.
     - bench run ``lock``
   * - R7
     - medium
     - With s2 = 0 and H1(i) = H2(i) = H1(j) = 2^14, H2(j) = -2^14, g11 g22 - abs(g12)^2 is exactly 0 and can go negative with rounding.
     - D is the sum of non-negative terms, s2 is at least one LSB including its reset value, and results saturate.
     - model self-test; bench run ``det``
   * - R8
     - medium
     - A noise packet followed at once by A1 reaches the decoder five cycles late, and two links starting packets together interleave at the decoder.
     - Packets are granted whole, the decoder acknowledges each one, and the link holds the next item until the acknowledge.
     - bench run ``config``
   * - R9
     - medium
     - With 63.5 um2 scan flops, no full-adder cell and about 2,300 flops, a 1,280 x 1,000 um partition sits at 55 to 59%.
     - The partition was planned at 1,280 x 1,080 um and re-derived from the first placement at 53%, which gave 1,280 x 1,600 um with room for the clock tree (run 002, R12).
     - utilization in ``scripts/check_floorplan.py`` on the placed partition
   * - R10
     - medium
     - The pilot table and about 250,000 um2 of top cells fill a 1,280 x 360 um corner to 59 to 72%.
     - The corner is 1,280 x 500 um and the partitions above it move up.
     - top placement and its global-route congestion
   * - R11
     - medium
     - ``A_DIN`` needs about 1.05 ns of hold against a 0.4 ns clock-to-output, so hold fails by about 0.67 ns on 160 pins per partition.
     - Each macro's clock pin is fed at least 0.7 ns ahead of its registers by an explicit branch, and hold at the macro inputs is checked at both corners.
     - hold at the slow and fast corners in the partition's timing report (after the clock tree)
   * - R12
     - medium
     - The partition re-derived at 1,280 x 1,560 um sat at 53.1% of its core at placement, before the clock tree and the hold buffers of R11, and the growth was stated against the partition's area while the tools report the core.
     - Utilization is counted over the core, and the partition is 1,280 x 1,600 um (51.8% at the first placement).
     - utilization in ``scripts/check_floorplan.py`` on the placed partition
   * - R13
     - medium
     - The 1.5 ns partition output budget, taken from the clock pin, leaves 0.05 ns after 1.05 ns of insertion delay to a macro-side register and 0.4 ns of clock-to-output, since the clock branch to bank 0 is longer in the taller partition.
     - The port delays count from the mean clock arrival at the partition's registers (``at_mean_arrival``), so insertion delay stays outside the budget.
     - port budgets in the partition's sign-off timing (after the clock tree)
   * - R14
     - low
     - The specification said the L grew by 480 um in both legs. The die grew by 940 um in height, and P3 touched the die's top edge.
     - The text states the growth of each leg and the die, and the die keeps 20 um above P3.
     - the top floorplan check

   * - R15
     - medium
     - A pilot that arrived while the pilot table was invalid was taken with no write, so a swap still pending from the previous estimate went ahead at the next B block, and that block was equalized with the previous frame's response without ``eq_err``.
     - For such a pilot the estimator sends a single write with ``rsp_last`` and ``rsp_bad``. The partition stores nothing for it but marks the free bank complete and bad, so the pending swap is cancelled and the B block is flagged.
     - bench runs ``pilot_invalid`` and ``short_load``
   * - R16
     - medium
     - Frames were numbered by counting pilots from 0 after reset. After a core reset alone, or a pilot lost on the link, the count no longer matched the front end's numbers, and lock-lost reports flagged the wrong frames.
     - A frame-start report sets the number of the next pilot, and a pilot without one counts on. After ``rst_n``, and after ``fe_rst_n`` alone through ``frm_resync``, the numbering is unknown and every bin is flagged until a pilot follows a frame-start report.
     - bench runs ``frame_sync``, ``lock`` and ``rst_fe``
   * - R17
     - medium
     - The plan's determinant added s2 to the diagonal of G and then again in d, so a flat channel with abs(H1)^2 + abs(H2)^2 = s2 gave 6 s2^2 for a true 4 s2^2 and both outputs came out at two thirds.
     - None needed in the design. The specification and model already form d from the diagonal of M^H M, and the model now checks itself against a floating-point inverse.
     - bench case ``flat``; ``python3 model/fde_model.py --self-check``
   * - R18
     - high
     - A table load of 300 words ending in ``last``, followed by data, would hang every channel if the decoder ended a load only at its word count.
     - None needed in the design. The decoder already ends a load at ``last`` or an abort item, leaves the table invalid and acknowledges the packet.
     - bench case ``short_load``
   * - R19
     - medium
     - A noise-loading packet right after a B block could reach bins still in the equalizer, so one bin might use the old s2 in G and the new one in d.
     - None needed in the design. The link registers the noise loading with each item and it travels with the bin's tags.
     - bench case ``noise_race``, with ``eq_ready`` stalls
   * - R20
     - high
     - After a reset of one domain alone, the cleared pointer and the reset reach the other domain through separate synchronizers, and a one-cycle difference could replay an old report.
     - None needed in the design. Both raw resets are combined before they are synchronized, so either reset clears both pointers and both pointer synchronizers together (specification, Report crossing). Since R21, ``fe_rst_n`` reaches the read side through a synchronizer; the read side then clears its pointer, its copy of the write pointer and the frame events on a ``clk`` edge, before the write pointer's cleared value can pass its synchronizer.
     - ``tests/sync_slip.sh`` (synchronizers that settle one edge late at random)
   * - R21
     - medium
     - ``fe_rst_n`` alone cleared ``frm_valid``, ``frm_drop`` and ``frm_number`` at once, while the partitions' input registers kept running on ``clk``, so a fall of ``fe_rst_n`` near a ``clk`` edge could be sampled half-changed.
     - ``fe_rst_n`` reaches the ``clk`` side through a reset synchronizer and a two-flop synchronizer, and clears the read side on a ``clk`` edge; ``rst_n`` still clears it at once, with the partitions (specification, Report crossing).
     - bench run ``rst_fe`` in mid-traffic with every partition busy; ``tests/sync_slip.sh``; sign-off's crossings check on ``fe_rst_n``
   * - R22
     - medium
     - After that change ``frm_resync`` follows ``fe_rst_n`` by 5 or 6 ``clk`` edges, not the 3 or 4 that the interface stated.
     - The interface's Resets section gives the figures for each reset.
     - bench run ``rst_fe``
   * - R23
     - medium
     - A report written a few cycles before ``fe_rst_n`` falls can still be read out in the 2 or 3 cycles before the read side is cleared, so "reports held in the FIFO are lost" no longer holds in that window.
     - The interface states the window in which such a report may or may not take effect.
     - bench run ``rst_fe``
   * - R24
     - medium
     - A ``rst_n`` pulse shorter than a ``clk`` period could leave a mixed value of the write pointer in its synchronizer and pop stale entries.
     - None needed in the design. Both synchronizer flops are held in reset by ``read_rst_n`` and released on the second ``clk`` edge after ``rst_n`` rises, when the write pointer has been 0 for a cycle (specification, Report crossing).
     - the specification's argument only; no bench run has a pulse shorter than a ``clk`` period
   * - R25
     - low
     - The 420 um band of P3's south pins holds about 106 free TopMetal1 tracks over P2, not one for each of the 146 wires.
     - The specification gives the figure, and about 40 wires take tracks to the west and move sideways in the corner and in the channel between P2 and P3.
     - run 027's global route (overflow and detours)
   * - R26
     - low
     - Link 0's channel mouth on the notch edge is only 9.6 um wide for 83 pins.
     - Its pins run east from the mouth over 80 um, and the wires turn west in the 20 um strip above P0.
     - run 027's global route
   * - R27
     - low
     - The clock reaches P3 across P2 on 1.7 mm of wire with no place for a buffer, against the tree's rule of one every 250 um.
     - The specification states the exception: a strong driver in the channel under P2, about 22 ohm and 0.5 pF of TopMetal1.
     - sign-off's clock slew on run 027
   * - R28
     - low
     - A reset pulse shorter than the flops' minimum reset width can reset one domain's copy of a reset and not the other's, and replay or lose entries.
     - The interface gives a minimum pulse width for both reset ports.
     - not covered by a run; a requirement on the driver of the reset ports
   * - R29
     - low
     - The equalized outputs' 3.0 ns output delay leaves 5.08 ns for the partition's 1.5 ns, the top's clock latency to the partition's registers and the wire, which may leave little for links 1 and 3.
     - None in the plan; sign-off's port-budget and setup checks judge it.
     - top sign-off of run 027
   * - R30
     - high
     - With the link pins on the east edge, the placer put the registers behind them beside the forward port on the south edge, 900 um from the pins, and ``spec_ready`` missed setup by 0.21 ns after the tree.
     - The 82 registers that capture the spectrum inputs or drive the equalized outputs are set down in the rows beside the east pins and held through global placement, so the logic in front of them follows (``flow/fde_chan/link_anchors.tcl``). A fence did the same, but global placement then kept 8,400 more repair buffers.
     - run 027's partition timing
   * - R31
     - medium
     - A gate that opens only when its group takes a new item never clears a valid flag kept in that group. Pilot bin 511 waits in the spare forward item while another channel holds ``fwd_ready`` low, then moves to the port register with nothing behind it, and the spare still reads full, so the bin is forwarded twice.
     - Only item data sits behind the new gates. Valid flags, pointers and counts stay on the free clock (specification, Clock gating).
     - the pilot cases of both benches (two links' pilots at once, then idle) and the clock-gate checks
   * - R32
     - medium
     - A bins enter at slot C - 1 every 6 cycles too, so a counter that waits only while no bin at all is offered never waits during A blocks. Those take 6,144 of a frame's 12,800 cycles, and the saving would shrink to the pilots' share, about 8% of what was planned.
     - The counter keeps turning. Its copies, which select the pools' operands, wait at C - 1 unless an equalized bin is offered, in the entry register or in a tag stage, and they leave C - 1 with the counter when one enters.
     - sign-off's power check on the partition's workload run, and the copies' equality with the counter asserted whenever a B bin is in flight
   * - R33
     - medium
     - The gate table names slots 2, 3 and 4, which are right only at C = 6. At C = 4 a gate on slot 4 would never open.
     - The specification states that slots are numbered as at C = 6 and taken modulo C, as the RTL writes them.
     - not covered by a run, since the benches run at C = 6 only
   * - R34
     - low
     - A counter that waits for the first bin of a block makes every later bin find the entry slot without waiting, so the workload would no longer show the 34-cycle latency that the specification gives.
     - Moot after R32's fix: the counter keeps turning and bins enter at the same slots as before.
     - ``FIGURE eq_latency_cycles`` of both benches' workload runs (34)
   * - R35
     - low
     - The top's own cells and the pilot table must fall from 9.9 to 8.7 mW, but the gates on the forward buffer recover about 1.1 mW at best.
     - The power budget says that the partitions carry the rest, about 0.1 mW each under their own budget.
     - sign-off's power check on the top's workload run
