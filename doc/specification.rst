Hornpipe-FDE specification
==========================

Hornpipe-FDE is the frequency-domain equalizer of a four-channel SOQPSK-TG telemetry receiver. Each channel receives one aircraft whose two antennas send an Alamouti-type coded pair of 512-sample blocks. The transform engine delivers every block as a 512-bin spectrum, and Hornpipe-FDE returns the equalized bins of both transmitted symbols. It runs at 120 MHz on IHP SG13G2 and is built as a top level, ``fde_top``, that holds four copies of one hardened channel partition, ``fde_chan``.

The ports, the configuration packets and every ordering rule are in the interface document. This document gives the function with its fixed-point formats, the units and their pipelines, the memories, the floorplan and the clocking, and derives the main sizes and margins.

Function
--------

Code structure
~~~~~~~~~~~~~~

The pair of blocks follows the two-antenna code of *A Low Power VLSI Implementation of 2X2 MIMO OFDM Transceiver with ICI-SC Scheme* (section 3, Table 1), applied across two consecutive blocks. Block A carries (x1, -conj(x2)) and block B carries (x2, conj(x1)) from antennas 1 and 2. Because the conjugate of a time-domain block is the conjugate of its spectrum with the bins reversed, bin ``j`` of block B pairs with bin ``i = (512 - j) mod 512`` of block A:

.. code-block:: text

   [R_A(i); conj(R_B(j))] = M [X1(i); conj(X2(j))]
   M = [[H1(i), -H2(i)], [conj(H2(j)), conj(H1(j))]]

H1 and H2 are the responses of antennas 1 and 2, estimated from the pilot block. The equalizer solves the 2x2 MMSE problem with noise loading s2:

.. code-block:: text

   G = M^H M + s2 I,   z = M^H y,   x = G^-1 z = adj(G) z / det(G)

and emits X1(i) = x1 and X2(j) = conj(x2).

Number formats
~~~~~~~~~~~~~~

Bin values, responses and outputs are signed Q1.15 (an integer ``v`` stands for ``v / 2^15``). Pilot-table entries are signed Q2.14. The noise loading s2 is an unsigned count of 2^-15, at least 1. Every sum below is formed exactly from exact products and then rounded once. These operators are used:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Operator
     - Value
   * - ``rnd(v, k)``
     - ``floor((v + 2^(k-1)) / 2^k)``, round half up
   * - ``sat16(v)``
     - ``v`` limited to [-32768, 32767]
   * - ``sat16s(v)``
     - ``v`` limited to [-32767, 32767], from release 1.1
   * - ``sat22(v)``
     - ``v`` limited to [-2^21, 2^21 - 1]
   * - ``avg(a, b)``
     - ``floor((a + b + 1) / 2)``

For complex ``p`` and ``q``: ``p q`` has real part ``pr qr - pi qi`` and imaginary part ``pr qi + pi qr``; ``conj(p) q`` has ``pr qr + pi qi`` and ``pr qi - pi qr``.

Channel estimate
~~~~~~~~~~~~~~~~

For pilot bin ``k`` with received value ``R(k)`` and table entry ``T(k)`` (1/P(k)):

.. code-block:: text

   Q(k) = (sat16(rnd(Rr Tr - Ri Ti, 14)), sat16(rnd(Rr Ti + Ri Tr, 14)))

Antenna 1 sends its pilot on even bins and antenna 2 on odd bins. With indices taken modulo 512:

.. code-block:: text

   even k:  H1(k) = Q(k)                       H2(k) = avg(Q(k-1), Q(k+1))
   odd k:   H1(k) = avg(Q(k-1), Q(k+1))        H2(k) = Q(k)

``avg`` is applied to the real and imaginary parts separately. Word ``k`` of the response bank holds H1(k) in bits [63:32] and H2(k) in bits [31:0].

Equalizer
~~~~~~~~~

For a bin pair, let ``a = H1(i)``, ``b = H2(i)``, ``c = H1(j)``, ``e = H2(j)``, ``y1 = R_A(i)`` and ``y2 = conj(R_B(j))``, all integers of the formats above (``y2`` has a 17-bit imaginary part). S is the noise loading. Step 1 forms the Gram terms, the determinant of M and the matched filter, each real or imaginary part rounded with ``rnd(., 15)``:

.. code-block:: text

   A11 = |a|^2 + |e|^2          A22 = |b|^2 + |c|^2
   G12 = -conj(a) b + e conj(c)
   DET = a conj(c) + b conj(e)
   Z1  = conj(a) y1 + e y2
   Z2  = -conj(b) y1 + c y2

Step 2 forms the determinant of G and the adjugate product, exactly:

.. code-block:: text

   G11 = A11 + S                G22 = A22 + S
   D   = DETr^2 + DETi^2 + S (A11 + A22) + S^2
   U1  = G22 Z1 - G12 Z2
   U2  = -conj(G12) Z1 + G11 Z2

A11 and A22 are the diagonal of M^H M, without the noise loading. S enters D only through the terms S (A11 + A22) and S^2, which is det(M^H M + S I) expanded, and it enters the adjugate through G11 and G22. Forming D from G11 and G22 instead would count S twice. For a flat channel with ``|H1|^2 + |H2|^2 = s2`` that gives 6 s2^2 in place of det G = 4 s2^2, and both outputs come out at two thirds of their value.

Every term of D is non-negative, so ``D >= S^2 >= 1`` for every input, and the division below is always defined (R7).

The reciprocal of D comes from normalization, a seed table and two Newton steps. Let ``p`` be the position of the leading one of D. The mantissa ``N`` is D with its leading one moved to bit 17: ``N = floor(D / 2^(p-17))`` for ``p >= 17``, else ``N = D * 2^(17-p)``, so ``2^17 <= N < 2^18``. With ``t = N[16:11]``:

.. code-block:: text

   R0   = floor((2^25 + 129 + 2t) / (2 (129 + 2t)))       seed, 2^24 / (129 + 2t) rounded
   E    = 2^17 - rnd(N R, 18)                             for each Newton step
   R    = rnd(R E, 16)                                    R1 from R0, then R2 from R1

``R2`` stands for 2^34 / N. The outputs are

.. code-block:: text

   V  = sat22(floor(U 2^(14-p)))                          for U1r, U1i, U2r, U2i
   W  = rnd(V R2, 16)
   X1(i) = (sat16s(W1r), sat16s(W1i))
   X2(j) = (sat16s(W2r), sat16s(-W2i))

so that ``W`` is ``U / D`` in Q1.15. The limit on V only acts where the output saturates anyway.

The equalized bins saturate symmetrically from release 1.1 on. The detector forms ``conj(X)`` and ``-X`` of every bin in 16 bits, and -32768 has no positive counterpart there, so its negation wraps back to -32768. Release 1.0 used ``sat16`` for X1 and X2 and can still put out -32768 on any of the four parts (W1r, W1i, W2r and -W2i). Only X1 and X2 changed: Q(k) keeps ``sat16``, and V keeps ``sat22``.

The bit-exact model in ``model/fde_model.py`` follows this section line by line, and the test vectors in ``tests/cases`` are written by it. Its self-test (``--self-check``) also compares the outputs with a floating-point inverse of G on random pairs and on flat channels. G^-1 magnifies the Q1.15 rounding of the Gram and matched-filter terms by up to 1/lambda, lambda being the smallest eigenvalue of G on the Q1.15 scale (1.0 is 2^15), so the test holds the error times lambda within 3 LSB rather than the error itself. Its random pairs have s2 from 1 to 2^13 and responses of power 0.01 to 0.5, and its flat channels have s2 from 2^11 to 2^14. There the model measures at most 2.1 LSB, against 1,930 LSB when D is formed from G11 and G22. The 3 LSB bound on the error times lambda is claimed for those ranges only. For larger s2 the floor of V and the final rounding, which G^-1 does not magnify, are no longer small beside 3 LSB / lambda. ``model/accuracy_sweep.py`` (4,000 random pairs in each of 15 ranges of s2, the first 1 to 8,192, the others 4,096 wide) gives these worst cases:

.. list-table::
   :header-rows: 1

   * - Response power
     - Error times lambda, s2 up to 24,576
     - Error times lambda, any s2
     - Error times the smaller of lambda and 1, any s2
     - Error, s2 above 2^15
   * - 0.01 to 0.5
     - 2.92 LSB
     - 4.90 LSB
     - 2.69 LSB
     - 2.62 LSB
   * - 0.01 to 1
     - 4.92 LSB
     - 6.93 LSB
     - 2.77 LSB
     - 2.72 LSB

So for every s2 from 1 to 65,535 the error times the smaller of lambda and 1 stays within 3 LSB, and because lambda is at least s2 / 2^15, the error itself stays within 3 LSB from s2 = 2^15 up.

Value ranges
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Value
     - Bits
     - Bound
   * - A11, A22
     - 18 unsigned
     - at most 2^17
   * - G12, DET, Z1, Z2 parts
     - 19 signed
     - magnitude at most 2^17 + 1
   * - G11, G22
     - 18 unsigned
     - below 2^17 + 2^16
   * - D
     - 37 unsigned
     - below 2^36 + 2^34 + 2^32
   * - U parts
     - 39 signed
     - magnitude below 2^37
   * - N, R0, R1, R2
     - 18 unsigned
     - R within 2^16 - 2 to 2^17 + 2
   * - V
     - 22 signed
     -
   * - W
     - 24 signed
     - before saturation

Partition
---------

Each partition takes the link of one channel and returns its equalized bins. ``fde_chan_link`` sorts the items by kind, forwards pilots and configuration packets to the top, labels the data blocks, checks their length and numbers the frames. ``fde_chan_store`` writes block A into the 512x32 store. For a B bin ``j``, ``fde_chan_eq`` reads word ``i`` of the store and words ``i`` and ``j`` of the active response bank, and computes the function above. ``fde_chan_resp`` keeps the two response banks and decides the swaps, and ``fde_chan_out`` is the output skid buffer with the tags.

Pipeline
~~~~~~~~

The equalizer is a chain of steps driven by a one-hot slot counter of ``CYCLES_PER_BIN`` (C below) cycles. A data bin enters at the last slot of a bin period, and every register loads at a fixed slot after that, so each step works on its own bin while the next bin follows one period behind. A step with more multiplies than its slots shares a pool of multipliers, one product per multiplier and cycle, each pool with its own copy of the slot counter.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Step
     - Real multiplies
     - Work
   * - read
     - 0
     - store word ``i`` and bank words ``i`` and ``j`` read and captured
   * - Gram
     - 40
     - A11, A22, G12, DET, Z1, Z2
   * - adjugate
     - 15
     - D, U1, U2
   * - normalize
     - 0
     - leading one, N and the seed
   * - Newton 1, Newton 2
     - 2 each
     - R1, R2
   * - scale
     - 4
     - V and W, saturation, X1 and X2 into the output buffer

The pool of a step with ``K`` multiplies has ``ceil(K / C)`` multipliers: 7, 3, 1, 1 and 1 at C = 6. The noise loading is registered with each item in the link register and then moves with the bin's tags, so G and D of one bin always use the value in force when the bin was accepted, whatever the decoder changes meanwhile. The adjugate step forms D as DET\ :sub:`r`\ :sup:`2` + DET\ :sub:`i`\ :sup:`2` + S (A11 + A22 + S), which is exactly the D above with one product fewer. The chain stops only at slot 0, and only while the output buffer cannot take the two items that the coming period will push, so backpressure never stops a step inside a period. The output buffer holds four items, the first in the port register.

The slot counter itself turns in every cycle, because A bins enter at its slot C - 1 too. Its copies, which select the multipliers' operands, wait at slot C - 1 while no equalized bin is in the entry register or a tag stage and none is offered. The operand selects of every pool then hold, and so do the operand registers, so the pools do not keep multiplying stale operands during pilots and A blocks. In the workload no B bin is in flight for about 53% of the cycles. When an equalized bin enters at slot C - 1, the copies leave C - 1 with the counter, so they are in step whenever a B bin uses them. Bins enter at the same slots as before, so latency and throughput do not change.

Latency
~~~~~~~

The X1 item of a bin is pushed into the output buffer C + 18 cycles after the bin enters the equalizer and the X2 item two cycles later. With the link's input register and the wait for the next period's entry slot, a B bin accepted at ``spec_data`` has its X2 item transferred at ``eq_data`` C + 23 to 2C + 22 cycles later (29 to 34 at C = 6, 27 to 30 at C = 4), against the bound of 64. The testbench measures it on its workload and prints ``FIGURE eq_latency_cycles`` (33 at C = 6).

That range holds while ``eq_ready`` stays 1 from the ``clk`` edge before the bin's acceptance until its X2 item is transferred. Every edge in that time at which ``eq_ready`` is 0 adds at most one cycle. The link takes no bin while another waits in it (interface, Link items), so no backlog builds up in the link during a stall, and bins accepted after the stall are back within the range even while the sender offers data back to back. A bin that cuts a configuration packet also waits for the abort's acknowledge (interface, Configuration packets).

Top level
---------

``fde_fwd_arb`` registers the four forward ports and grants a pilot to the estimator and a configuration packet to the decoder, round robin over channels. ``fde_est`` multiplies each pilot bin by its table entry, one bin a cycle, and writes one response word a cycle into the channel's free bank. ``fde_pilot_table`` wraps the pilot-table SRAM. ``fde_cfg_dec`` parses configuration packets and holds the configuration registers. ``fde_fe_rpt`` carries the front-end reports across to ``clk``.

The estimator latches the table's valid flag when a pilot starts. A pilot that starts while the table is invalid still runs through the pipeline, so the estimator is busy for the usual time, but no table read is made and every response write is suppressed except the one in place of word 0. That write goes out with address 0, data 0 and both ``rsp_last`` and ``rsp_bad`` set. The decoder ends a table load at its 512th payload word, at ``last`` or at an abort item, and acknowledges every packet when it ends, so a short load can't hold the pilot arbiter or the link.

Report crossing
~~~~~~~~~~~~~~~

``rst_n`` and ``fe_rst_n`` are ANDed before they are synchronized into the ``fe_clk`` domain, so either reset clears the write side at once. On the ``clk`` side the two resets act differently, because the frame-event registers drive partition inputs and the partitions keep running through a front-end reset. ``rst_n`` clears the read side at once, as it clears the partitions. ``fe_rst_n`` reaches the read side through a reset synchronizer, whose output ``fe_held_n`` falls at once and so catches a pulse of any width, and a two-flop synchronizer behind it, whose output ``fe_active`` clears the read side synchronously. So a front-end reset alone changes ``frm_valid``, ``frm_drop``, ``frm_number`` and ``frm_resync`` only on ``clk`` edges.

The write pointer falls to 0 at once when either reset asserts, and its synchronizer can show a mixed value for one cycle. Both that pointer and ``fe_held_n`` fall at the same moment and cross through two flops each, so ``fe_active`` has fallen by the time the pointer's new value could reach the compare, since the read side takes the pointer through one more register stage. An entry that is read in the two or three cycles before ``fe_active`` falls was written before the reset and is still valid. After a reset both pointers are 0, and neither side can hold an old pointer next to a cleared one, which is what replays old entries. The write pointer stays 0 until the write side is out of reset and has taken a report. The read side releases when both ``read_rst_n`` and ``fe_active`` are 1, and it clears its copy of the write pointer until then, so a pointer change that it sees after its release names an entry written after the reset. The write pointer's two synchronizer flops are held in reset by ``read_rst_n`` and released on the second ``clk`` edge after ``rst_n`` rises, by which time the write pointer has been 0 for at least a cycle, so a short ``rst_n`` pulse leaves no mixed value in them either. The same holds for the read pointer in the ``fe_clk`` domain, which is held in reset until long after the read side has cleared its pointer: the write side releases on the second ``fe_clk`` edge after ``fe_rst_n`` rises, at least one ``fe_clk`` period (50 ns) later, and the read side has cleared within four ``clk`` edges (33 ns) of the fall.

The read side also pulses ``frm_resync`` as it leaves reset, on the fifth ``clk`` edge after the later reset rises: two edges through the later reset's synchronizer, two through ``fe_active``'s synchronizer and one into the pulse register. The first frame event comes at least 16 cycles later, because the write side leaves reset on the second ``fe_clk`` edge after the rise, and a report then takes two more ``fe_clk`` edges and four ``clk`` edges to reach the frame-event registers. So the partitions always see the pulse ahead of it.

Estimator latency
~~~~~~~~~~~~~~~~~

Word ``k`` of the response needs Q(k+1), so the estimator writes words 1 to 510 as bins 2 to 511 arrive, then words 511 and 0 from the stored Q(0) and Q(1). From the first pilot bin accepted at the partition to the last word written, the bound is 530 cycles. The last pilot bin is accepted at cycle 511 at the earliest, which leaves 19 cycles:

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Step after the last pilot bin is accepted
     - Cycles
   * - partition forward register, then the top's input register
     - 2
   * - arbiter and estimator, input register to output register
     - at most 9
   * - partition response register
     - 1
   * - words 511 and 0 after word 510
     - 2
   * - SRAM write edge
     - 1
   * - total
     - 15

The estimator as built takes 6 cycles from its input register to its output register: the arbiter's select into the first sample register (with the pilot-table address), the SRAM read, the capture of ``A_DOUT``, the four products, the rounding of Q(k) and the response register. The partition's link register adds one cycle ahead of the forward register. ``scripts/est_latency.py`` measures 523 cycles on every channel against 530. A pilot queued behind its own link's earlier pilot is taken only once the link has forwarded the earlier one (interface, Pilots), and the arbiter then holds it for seven cycles until the estimator has written the earlier estimate's last word. Its own last word comes 530 cycles after its first bin is accepted, exactly the bound, whatever the earlier pilot's length. That is 523 cycles after the cycle from which its 520 cycles count (interface, Pilots). A pilot whose first bin cuts its own link's configuration packet waits in the link for the abort's acknowledge and leaves in the cycle that it arrives, seven cycles after a lone pilot's first bin would. Its last word also comes 530 cycles after its first bin is accepted, at C = 6 and at C = 4, so a B bin taken 530 cycles after that first bin is equalized with the new response. ``scripts/link_wait.sh`` holds that case (``pilot_estimate``) to the bound on every link.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - Instance
     - Macro
     - Level
     - Job
   * - ``u_pilot_table``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - top
     - pilot reciprocals
   * - ``u_store``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - partition
     - block A of a pair
   * - ``u_bank0``, ``u_bank1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - partition
     - ping-pong responses

Every macro sits behind a wrapper that ties the BIST pins inactive, the bit mask to all ones and ``A_DLY`` to 1. Clock to ``A_DOUT`` is 6.4 to 6.7 ns at the slow corner, and ``A_DOUT`` may carry only 64 fF, so every ``A_DOUT`` bit goes straight into a capture register next to the macro's pin row. ``A_DIN`` needs about 1.05 ns of hold and ``A_ADDR`` about 0.75 ns at the slow corner, so each macro's clock pin is fed at least 0.7 ns ahead of the registers that drive it, and address, data and enables come from registers through at most a select mux.

Floorplan
---------

The die is an L on a 3,900 by 3,868 um rectangle whose upper-right quarter is the transform engine's notch. Coordinates are in um from the lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Region
     - Extent
     - Contents
   * - corner
     - 0 to 1,280 by 0 to 500
     - estimator, pilot table, decoder, report crossing, clock and reset roots
   * - P0, P1
     - 1,309.6 to 2,589.6 and 2,619.52 to 3,899.52, by 79.8 to 1,723.8
     - partitions, MY
   * - P2, P3
     - 0 to 1,280, by 529.62 to 2,173.62 and 2,203.32 to 3,847.32
     - partitions, R0
   * - bottom strip
     - 1,280 to 3,900 by 0 to 79.8
     - response bus, configuration levels, forward ports and scan of P0 and P1
   * - notch-edge strips
     - 20 um along both notch edges (y = 1,744 and x = 1,300)
     - link pins and their port buffers
   * - channels
     - 30 um at most between neighbours
     - top-level wires and repeaters

Each partition is 1,280 by 1,644 um (see Area below). Bank 0 and the store sit along its north edge in R0, so their pins face south into the logic, and bank 1 sits at the south-west corner in MX, facing north. The datapath fills the band between them. Macros keep 20 um halos and 30 um between neighbours. The partitions stand on multiples of 0.42 um in y and of 0.48 um in x (for MY, their east edge), so that their pins meet the top's Metal2 and Metal3 tracks.

Pin plan
~~~~~~~~

A partition has two interfaces, each with its pins on the edge that faces its source:

.. list-table::
   :header-rows: 1
   :widths: 24 12 20 44

   * - Interface
     - Pins
     - Master edge
     - Source
   * - ``spec_*``, ``eq_*``
     - 83
     - east, y = 1,270 to 1,410, Metal3
     - the transform engine, across a notch-edge strip or a channel
   * - ``rsp_*``, ``cfg_*``, ``frm_*``, ``fwd_*``, clock, reset, test
     - 146
     - south, east of bank 1, Metal2
     - the corner

The link pins of P2 and P3 (R0) face the strip along the vertical notch edge, so each link crosses 20 um from its notch-edge pins, which stand at the same heights. P0 and P1 are mirrored, so their link pins face the channel west of each. Links 0 and 1 land on the horizontal notch edge at the mouth of that channel and run down it to their pins, 230 to 370 um below the strip. No link crosses a partition.

The corner feeds the south pins. Those of P2 face it across the channel under P2, and those of P0 and P1 are reached along the bottom strip. The south pins of P3 are reached only across P2, on TopMetal1 over P2 and between its straps. Each south pin stands 6 Metal2 tracks (2.88 um) from the next, so the 146 pins span 420 um. That band holds 128 TopMetal1 tracks (3.28 um), of which the partition's straps (2.2 um wide, two in every 75.6 um, each keeping 1.64 um of spacing) take about 22, which leaves about 106 tracks for 146 wires. The other 40 or so wires take tracks west of the band, up to about 170 um away, and move sideways in the corner and in the channel between P2 and P3 (70 tracks on each of Metal3 and Metal5), where every layer is the top's.

Links 0 and 1 land on the horizontal notch edge from the mouth of their channel eastwards, two Metal2 tracks (0.96 um) apart, so each spans 80 um. For link 0 the mouth is only the 9.6 um between the notch's inner corner and P0, so most of its wires turn west in the 20 um strip above P0 (48 tracks on each of Metal3 and Metal5) before they run down the channel.

The clock reaches P3 across P2 on one TopMetal1 wire of about 1.7 mm, with no place for a buffer between the channel under P2 and the channel above it, against the tree's rule of a buffer every 250 um. The wire's resistance is about 22 ohm and its capacitance 0.4 to 0.5 pF, so a strong driver in the channel under P2 keeps its slew well inside the limit, and the partition builds its own tree behind the pin.

Top-level wires cross the partitions vertically on TopMetal1, between the partitions' TopMetal1 straps. Horizontal top wiring runs in the strips and channels. Metal5 over a partition's logic is the top's too, and the global router may use it for a wire that must still change column on its way across. For that, the partition routes its signals on Metal2 to Metal4 only, within the Metal2 to Metal5 that the requirements allow, and its abstract obstructs Metal1 to Metal4 over the whole partition, Metal5 only at the partition's own Metal5 shapes (the SRAM straps and the vias under its TopMetal1 straps), and TopMetal1 at its straps, which are its supply pins. With Metal5 the partition's, the top's global route did not converge (run 013).

Until run 026 every partition pin stood on the south edge at 1.92 um. Links 0 and 1 then ran over P0 and P1 on TopMetal1 from the notch edge, and all 229 wires of P3 crossed P2 in a band of 450 um, where three nets needed double-width wires and one (``net9555``) ran 3.1 mm on Metal5 for 1.7 mm of distance.

Clocking and power
------------------

``clk`` enters on the corner's bottom edge. Each partition builds its own tree from its ``clk`` pin, and the top's tree drives the corner's registers and the four partition pins, allowing for the insertion delay in the partition's timing views. Clock gates are ``sg13g2_slgcp_1`` with ``scan_en`` on the test enable. Registers that load once per bin are gated. Scan uses ``sg13g2_sdfrbpq_1``.

Both levels build their clock trees the same way. The tree builder makes the register tree from a strong buffer at the ``clk`` pin, with at most eight sinks on a leaf buffer (the Liberty fanout limit). Some clock pins must run ahead of the registers, and they leave that tree and get a branch of their own, with a buffer every 250 um on a plain L from the pin buffer:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Pin
     - Ahead of the mean register
     - Reason
   * - every SRAM's ``A_CLK``
     - 0.8 ns at the slow corner
     - ``A_DIN`` hold of about 1 ns against 0.4 ns of clock-to-output (review R11), with 0.1 ns to spare
   * - each partition's ``clk``, at the top
     - the partition's own mean register latency
     - registers on both sides of a partition port then see the clock together

Small clock buffers (``sg13g2_buf_2``) go in ahead of the register tree's root, one at a time, until every branch is far enough ahead. No delay cell is used on a clock net. Setup repair then runs against port budgets read again from the built tree.

The tree builder places clock gates near the root, so a gate's clock arrives well ahead of the registers. For the output ports' gates, whose enables come from ``eq_ready`` and ``fwd_ready`` through a few gates, the gating check would then keep only about 0.7 ns of the 1.5 ns input budget. Buffers ahead of those two gates' clock pins move them, with their registers, later in the tree.

Scan chains are stitched by location after detailed placement, in a serpentine over horizontal bands, with a buffer at each scan port. The partition has two chains of ``clk`` registers. The top's chains 8 and 9 hold its ``clk`` registers and chain 10 its ``fe_clk`` registers, and chains 0 to 7 pass through the partitions. No chain ends on a synchronizer's first stage. Where both L-shaped wires between a top scan port and a partition's scan pin would cross another partition, the stitcher leads the wire through the channels instead, with a buffer at each turn, so that no chain runs over a partition to reach the next (chains 6 and 7 reach P3 through the channel between P2 and P0 and the one between P2 and P3).

Each level carries spare cells for metal-only fixes, about 1% of its cells, placed after global placement in groups spread evenly over the free standard-cell area (``flow/common/spares.tcl``). A group holds two inverters, a buffer, two NAND2, two NOR2, a MUX2, an AOI21, an OAI21 and a scan flop. Every input is tied low through tie cells, and the outputs are left unconnected. The gates and tie cells are ``dont_touch`` and placed ``FIRM``, so repair, sizing and legalization leave them alone. The flops are clocked from the tree, so that a fix finds a balanced clock, and stay out of the scan chains, and a group far outside the level's registers gets no flop, because it would stretch the tree.

Clock gating
~~~~~~~~~~~~

Every wide group of registers that loads in few cycles sits behind a clock gate, whose enable is exactly the group's load condition. Small control registers, such as counters and flags, keep an enable on the free clock. A gate is open in a cycle only when that condition holds, and during reset, when every gate is open so that the registers behind it take their reset. ``scan_en`` opens every gate during shift. Only item data sits behind the new gates. Valid flags, pointers and counts stay on the free clock, because they must also clear when their group empties, in a cycle in which no new item is loaded. Slots are numbered as at C = 6 and taken modulo C, so slot 4 is slot 0 at C = 4.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Gate
     - Registers
     - Open when
   * - ``u_eq.u_gate_slot``
     - copies of the slot counter
     - the copies advance: not stalled, and not waiting at slot C - 1
   * - ``u_eq.u_gate_entry``
     - entry register
     - slot C - 1 and a bin offered
   * - ``u_eq.u_gate_operand``
     - Gram operands
     - slot 2, not stalled, and an equalized bin in the entry register
   * - ``u_eq.u_gate_tag``
     - tags
     - slot 3 and not stalled
   * - ``u_eq.u_gate_gram``
     - Gram products and sums
     - not stalled, and an equalized bin in the entry register or tag stage 0
   * - ``u_eq.u_gate_gram_out``
     - Gram results
     - slot 3, not stalled, and a bin in tag stage 0
   * - ``u_eq.u_gate_adjugate``
     - adjugate products and U sums
     - not stalled, and an equalized bin in the entry register or a tag stage
   * - ``u_eq.u_gate_adjugate_out``
     - U values
     - slot 4, not stalled, and a bin in tag stage 2
   * - ``u_eq.u_gate_reciprocal``, ``u_eq.u_gate_scale``
     - reciprocal and scale steps
     - not stalled, and an equalized bin in the entry register or a tag stage
   * - ``u_link.g_entry[n].u_gate_entry``
     - link buffer entry n
     - the buffer is written at entry n
   * - ``u_link.u_gate_spare``
     - spare forward item
     - an item is pushed towards the forward port
   * - ``u_link.u_gate_forward``
     - forward port register
     - the port register advances and an item is waiting or pushed
   * - ``u_out.g_queue[n].u_gate_queue``
     - output queue item n
     - an item is pushed into the queue at item n
   * - ``u_out.u_gate_port``
     - ``eq`` port register
     - the port register loads
   * - ``u_resp.g_capture[b].u_gate_capture_i``, ``_j``
     - words ``i`` and ``j`` read from bank b
     - the read of that word from bank b returns
   * - ``u_store_blk.u_gate_capture``
     - store read data
     - a store read returns
   * - ``u_fwd_arb.g_slot[c].u_gate_slot0``, ``u_gate_slot1``
     - forward buffer item 0 or 1 of channel c
     - channel c pushes an item into that place
   * - ``u_est.u_datapath_gate``
     - estimator datapath
     - a pilot bin arrives or an estimate is in progress
   * - ``u_est.u_response_gate``
     - response write register
     - a response word is written

Power budget
~~~~~~~~~~~~

Workload power is what sign-off's power check reports for the partition's and the top's workload runs, at the typical corner on their own activity. Each level's budget is 15% below release 1.1's figure. The top counts each partition at the partition's own figure, so the four partitions take most of the top's budget.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Release 1.1
     - Budget
     - Of which
   * - ``fde_chan``
     - 38.68 mW
     - 32.8 mW
     - equalizer about 23 mW, clock tree about 6 mW
   * - ``fde_top``
     - 164.62 mW
     - 139.9 mW
     - four partitions at their budget leave 8.7 mW for the top's own cells and the pilot table (9.9 mW in release 1.1)

The partition's logic is a bin pipeline whose multiplier pools work only for B bins, about half of the workload, so most of the recovery comes from holding its datapath and its clocks still while no B bin is in flight. The top's own cells gain about 1 mW from the gates on the forward buffer, which leaves them short of 8.7 mW, so the partitions must come in under their budget by about 0.1 mW each to carry the rest. Release 1.1's breakdown by group and unit is in the runs' records.

The partition's grid has Metal1 rails, TopMetal1 straps and Metal5 straps over the macros, whose ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run on Metal4. The top uses TopMetal2 for power only. The 3% static drop is split as 2.0% in a partition and 1.0% at the top.

Sizes and margins
-----------------

Port budgets
~~~~~~~~~~~~

Every partition input goes to a register within 1.5 ns of its pin at the slow corner, and every output leaves from a register. With the 8.333 ns period and 0.25 ns of setup uncertainty, a partition input therefore carries an input delay of 8.333 - 0.25 - 1.5 = 6.58 ns, and an output an output delay of 8.333 - 0.25 - 1.5 = 6.58 ns, which leaves the top wire between two registers about 5 ns at the slow corner including the partition's clock-to-output. The delays count from the mean clock arrival at the partition's registers, not from its clock pin, so the partition's own insertion delay does not eat the 1.5 ns (the SDC takes the reference from ``at_mean_arrival``).

Area
~~~~

The three macros of a partition cover 2 x 784.48 x 191.34 + 416.64 x 191.34 = 379,900 um2. Utilization counts macros and placed cells over the partition's core, as sign-off reports it.

The first full placement at ``CYCLES_PER_BIN`` = 6 held 664,600 um2 of placed cells, scan flops and repair buffers included, against the first estimate's 320,000 to 370,000 um2. The multiplier pools dominate: 13 Booth multipliers of 16 to 22 bits and about 2,600 flops, in a library without a full-adder cell. At 53%, (379,900 + 664,600) / 0.53 = 1,971,000 um2 would be needed with nothing to spare for the clock tree and hold repair, so the partition is 1,280 by 1,600 um, whose core of 1,269 by 1,588 um holds the first placement at 51.8%. Its width stays, because the north row of bank 0, the 30 um gap and the store already spans 1,231 um.

Both legs of the top's L grow by 520 um. The die grows by 1,040 um in height, from 2,740 to 3,780 um, because P2 and P3 are stacked, and it keeps 20 um above P3. Placed figures of each run are in ``runs/``.

The routed partition of run 019 came to 54.35% of that core, because the repair at the slow RC corner added buffers. The outline goal at RTL freeze allows 2,105,000 um2, so the partition is now 1,644 um tall, with a core of 1,269 by 1,629 um (431 rows), on which run 019's cells would fill 52.96%. The top's die grows by 88 um in height, to 3,868 um, and its horizontal leg by 44 um, to 1,744 um.
