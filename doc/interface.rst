Hornpipe-FDE interface
======================

Hornpipe-FDE exchanges spectra with the transform engine over four valid/ready links in each direction, takes front-end block-timing reports on its own clock, and is configured in band. This document specifies what is seen at every port of ``fde_top`` and of the channel partition ``fde_chan``, fully enough to verify the block from it. The arithmetic behind the equalized values is in the specification's section on the function.

Conventions
-----------

A transfer happens on a rising edge of ``clk`` at which both ``valid`` and ``ready`` are 1. A sender never withdraws ``valid`` or changes the item until it is transferred. A receiver may raise and lower ``ready`` at will. Complex values are packed with I in bits [31:16] and Q in bits [15:0], each a 16-bit two's complement number. ``c`` is a channel number from 0 to 3.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz in ``func``, 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assert
   * - ``fe_clk``
     - in
     - 1
     -
     - front-end clock, 20 MHz in ``func``, 25 MHz in ``shift``, asynchronous to ``clk``
   * - ``fe_rst_n``
     - in
     - 1
     -
     - front-end reset, active low, asynchronous assert
   * - ``spec<c>_valid``, ``spec<c>_ready``
     - in, out
     - 1, 1
     - ``clk``
     - spectrum link from the transform engine
   * - ``spec<c>_data``
     - in
     - 32
     - ``clk``
     - bin value, or a configuration word
   * - ``spec<c>_kind``
     - in
     - 2
     - ``clk``
     - 0 data, 1 pilot, 2 configuration, 3 reserved
   * - ``spec<c>_last``
     - in
     - 1
     - ``clk``
     - last item of a block or packet
   * - ``eq<c>_valid``, ``eq<c>_ready``
     - out, in
     - 1, 1
     - ``clk``
     - equalized link to the transform engine
   * - ``eq<c>_data``
     - out
     - 32
     - ``clk``
     - equalized bin value
   * - ``eq<c>_bin``
     - out
     - 9
     - ``clk``
     - bin index of the value
   * - ``eq<c>_sel``
     - out
     - 1
     - ``clk``
     - 0 for a first-symbol bin X1(i), 1 for a second-symbol bin X2(j)
   * - ``eq<c>_last``
     - out
     - 1
     - ``clk``
     - last bin of the pair, on the X2 output of the bin that ended the second block
   * - ``eq<c>_err``
     - out
     - 1
     - ``clk``
     - the bin comes from a malformed block, a dropped frame or without a good response
   * - ``fe_rpt_valid``
     - in
     - 1
     - ``fe_clk``
     - one report in this cycle
   * - ``fe_rpt_data``
     - in
     - 16
     - ``fe_clk``
     - channel, event and frame number
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - both 0 in ``func``, both 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11, 11
     - see below
     - scan chains

Scan chains 0 to 7 are the partitions' (chain ``2c + k`` is chain ``k`` of partition ``c``), chains 8 and 9 hold the top's ``clk`` registers and chain 10 the top's ``fe_clk`` registers. A chain never mixes clocks.

Link items
----------

The transform engine sends a frame on each link as a pilot block followed by four data blocks, labelled A1, B1, A2 and B2. A block is 512 items of one kind, with ``last`` on the 512th. A configuration packet may stand between blocks, or between two items of a block, which then goes on.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Kind
     - Name
     - Handling
   * - 0
     - data
     - stored (first block A) or equalized (second block B). The link takes at most one data item every ``CYCLES_PER_BIN`` cycles, so a sender may offer data back to back.
   * - 1
     - pilot
     - forwarded to the shared estimator, up to one item a cycle
   * - 2
     - configuration
     - forwarded to the configuration decoder, up to one item a cycle
   * - 3
     - reserved
     - accepted and discarded

The link labels data blocks in the order A1, B1, A2, B2 and then A1 again, and returns to A1 at every pilot. A pilot ends an open data block, without ``eq_last``, and the bins taken before it are equalized as usual. After reset the first data block is an A1. A data block ends at the item with ``last`` or at its 512th item, whichever comes first. It is malformed if ``last`` comes early or not on its 512th item. Reserved items do not count in blocks.

The link takes no item that would wait behind another item, behind a pilot's padding or behind an acknowledge, so an item's latency counts from its acceptance. Only an item that ends a pilot early or cuts a configuration packet waits in the link, because the pilot or packet ends only with it (see Pilots and Configuration packets), and nothing is taken behind it. With C for ``CYCLES_PER_BIN``, ``spec<c>_ready`` is 0 in these cases:

* for C - 1 cycles after a data item, and longer while that item waits for the equalizer's entry slot. The next item is taken C or C + 1 cycles after the data item at the earliest, and data offered back to back settles at one item every C cycles.
* while an item is held in the link because the equalizer is stalled by ``eq<c>_ready`` or the forward port is not ready.
* for one cycle after the last item of a pilot, and while a short pilot is padded (see Pilots).
* from the final item of a configuration packet, or from an item that cuts one, until the packet is acknowledged (see Configuration packets).

Pilots
~~~~~~

A pilot block is always forwarded as exactly 512 bins. A pilot that ends early (``last`` before bin 511, or a data, configuration or reserved item before 512 pilot bins) is padded with zero bins. A pilot whose 512th bin lacks ``last`` is cut there, and later pilot items up to and including the next ``last`` are accepted and discarded. An item of any other kind, a reserved one too, ends the discarding, and pilot items after it start a new pilot. A padded pilot and a cut one are both bad, and the estimate made from either is never swapped in.

The link pads a short pilot at one bin a cycle and takes nothing else until the pad is done. After a pilot offered back to back and ended by its ``last``, the next item is taken 513 cycles after the pilot's first item at the earliest, whatever the pilot's length. An item of another kind that ends a pilot early is itself taken, and it waits while the link pads. For example, at C = 6 a pilot of one bin taken in cycle 0, followed at once by an A1 and a B1 block of one bin each, has the A1 bin taken in cycle 513 and the B1 bin in cycle 519, and the B1 bin's X2 item is transferred 31 cycles after that.

A pilot offered back to back while no other link has forwarded a pilot or configuration item for 600 cycles is taken within 520 cycles, counted from the cycle in which its first item is taken, so its last item is taken at most 519 cycles after its first. It goes one item a cycle with at most eight cycles lost while the forward path fills, because the estimator's latency bound depends on it. A pilot whose first item cuts its own link's configuration packet loses seven of them to the abort's acknowledge, so its last item is taken 518 cycles after its first and its estimate still ends within the bound. A pilot that its own link offers right behind an earlier pilot is not taken until the link has forwarded the earlier one as 512 bins, padding included. Its 520 cycles then count from the end of the earlier pilot's 520 cycles, or from the cycle its own first item is taken if that comes later. For example, behind a pilot of 300 bins whose first item is taken in cycle 0, a full pilot offered at once has its first bin taken in cycle 513 and its last in cycle 1,031, which is 511 cycles after its count starts in cycle 520. Behind a full-length pilot, a pilot offered back to back is taken in the same cycles.

Each pilot starts a new frame, and the partition numbers frames modulo 16 from the front-end reports. A pilot takes its number when its first item is accepted. It takes the number of the latest frame-start report that took effect since the previous pilot's first item, so a report that takes effect during a pilot names the next one. A pilot with no such report takes the previous number plus one. The front end reports the start of frame ``f`` at least 64 cycles before the first item of that frame's pilot is accepted, because a report takes up to 64 cycles to take effect. For example, with reports for frames 5 and 7 and the pilot of frame 6 lost on the link, the pilots are numbered 5 and 7, and without the report for frame 7 they would be numbered 5 and 6.

After ``rst_n``, and after ``fe_rst_n`` alone (the partitions see ``frm_resync``), the numbering is unknown, and every bin is flagged in ``eq_err`` until the first pilot that follows a frame-start report. A report that took effect before the reset no longer counts. From the fall of ``fe_rst_n`` until 64 cycles after it rises, it is unspecified whether a bin is flagged for this reason.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is one header word followed by payload words, all of kind 2, with ``last`` on its final word. The link forwards it whole. If an item of another kind arrives before ``last``, the link closes the forwarded packet with an abort item (forward kind 3, data 0, ``last`` 1), and the packet is cut.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Packet
     - Header [31:24]
     - Meaning
   * - table load
     - ``0x01``
     - 512 payload words follow: word ``k`` is 1/P(k) of pilot bin ``k``, I and Q in signed Q2.14
   * - noise loading
     - ``0x02``
     - header [15:0] is the channel's noise loading s2 as an unsigned count of 2^-15; 0 is stored as 1
   * - enable
     - ``0x03``
     - header [0] enables the channel's equalized output
   * - other
     - any other
     - ignored

Noise loading and enable apply to the channel whose link carried the packet, and take effect when the packet's final word is accepted by the decoder. Payload words beyond what a packet needs are ignored. A cut noise-loading or enable packet has no effect. A table load completes at its 512th payload word, and a load cut after that word stays complete. The pilot table is invalid from the moment a table-load header is accepted until a load completes, so a table load that is cut, or ends with ``last`` before 512 payload words, leaves the table invalid. A table load holds back pilots only until its 512th payload word, its ``last`` or its abort item, whichever comes first. After reset the table is invalid, the noise loading of every channel is 1, every channel is enabled and every dropped flag (see Front-end reports) is clear.

Every packet that ends is acknowledged to its channel once it has taken effect, a failed table load included (for a table load, once its last payload word is written; for any packet that is cut or ignored, once its end is accepted). After forwarding a packet's final item, the link accepts nothing until that acknowledge arrives, so a configuration always applies from the next data item on. An item that cuts a packet is accepted first, and it then waits in the link for the abort's acknowledge while the link accepts nothing more. It leaves the link in the cycle that the acknowledge arrives. When the decoder is not busy with another link's packet, and the cut packet is not a table load waiting for a running estimate (its abort then waits with it), a B bin that cuts a packet has its X2 item transferred C + 29 to 2C + 28 cycles after its acceptance (35 to 40 at C = 6, 33 to 36 at C = 4), six cycles later than a bin that cuts nothing.

Equalized output
----------------

For every bin ``j`` of a B block, the partition sends two items on ``eq<c>``: first X1(i) with ``eq_sel`` 0 and ``eq_bin`` = i = (512 - j) mod 512, then X2(j) with ``eq_sel`` 1 and ``eq_bin`` = j. Here ``j`` is the bin's position in its block. Items leave in the order the bins arrived. While the channel is disabled, A bins are stored as usual, and nothing is sent for B bins. A blocks produce no output.

``eq_err`` is 1 on both items of a bin when any of these hold:

* the A block before this B block was malformed;
* this bin ends its B block early (``last`` before bin 511), or is the 512th bin without ``last``;
* the bin's frame has been reported dropped (below), or its frame number is unknown (see Pilots);
* no response bank had been completed since reset when the B block started, or at the start of the B block the newest completed estimate was bad.

``eq_data`` is unspecified when no bank has been swapped in since reset, and when store word ``i`` was not written by the A block before this B block (a short A block). Otherwise it is the equalized value of the specification's function, with the active response bank's contents, also when ``eq_err`` is 1.

From release 1.1 on, both 16-bit parts of ``eq_data`` lie in [-32767, 32767] and never take the value -32768 (``sat16s`` in the specification, Function). A release 1.0 partition can still send -32768 in a saturated part.

The noise loading, the enable and the dropped flags in force in the cycle a B bin is accepted apply to that bin, whatever changes while it is in the pipeline.

Response banks
~~~~~~~~~~~~~~

Each partition holds two response banks. The equalizer reads the active one, and the estimator writes the other, the free bank. The first write of an estimate marks the free bank incomplete, which cancels a pending swap. The write with ``rsp_last`` marks it complete, and bad if its pilot was bad. At the first bin of each B block, the banks swap if the free bank is complete and not bad, and the bank that becomes free is marked incomplete. Banks swap in the same way while the channel is disabled. A swap decided by a B bin accepted in the same cycle as a response write is made first, and that write goes to the bank that is free after the swap. An estimate is written only while the pilot table is valid. For a pilot that arrives while the table is invalid, the estimator sends exactly one write, with ``rsp_last`` and ``rsp_bad`` at 1 and ``rsp_addr`` and ``rsp_data`` at 0. The partition stores nothing for that write, but it marks the free bank complete and bad, as for a bad pilot. So a pending swap is cancelled, no swap is made at the next B block, and that block is flagged in ``eq_err``. ``rsp_bad`` is 0 on every other write.

Front-end reports
-----------------

A report is one ``fe_clk`` cycle with ``fe_rpt_valid`` at 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``fe_rpt_data`` bits
     - Meaning
   * - [15:14]
     - channel
   * - [13:12]
     - event: 0 frame start, 1 lock lost, 2 and 3 ignored
   * - [11:0]
     - frame number; the partitions use bits [3:0]

Reports cross to ``clk`` through an eight-entry FIFO. A report that finds the FIFO full is lost. Each partition keeps a dropped flag for each of the 16 frame numbers. Lock lost for frame ``f`` sets flag ``f``, and frame start for frame ``f`` clears it. Bins of frame ``f`` are flagged in ``eq_err`` while flag ``f`` is set. A report takes effect within 64 ``clk`` cycles after its ``fe_clk`` edge when both domains are out of reset. The outcome for bins accepted in that window is unspecified.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - table load against estimate
     - whichever starts first (header accepted by the decoder, or first pilot bin accepted by the estimator) finishes, and the other waits. When both wait for a running estimate, the table load goes first, so a pilot waits as long as table loads follow each other.
   * - pilots of several channels
     - round robin over channels, each pilot granted whole; the order between channels is otherwise free
   * - configuration packets of several channels
     - round robin over channels, each packet granted whole
   * - pilot and configuration packet at once
     - independent: a pilot goes to the estimator while a packet goes to the decoder, except for a table load as above
   * - bank swap against response write
     - the swap is made first (see Response banks)
   * - configuration acknowledge against data
     - a data item after a packet's final item is accepted no earlier than the cycle after the acknowledge. A data item that cuts a packet is accepted first and then waits for the abort's acknowledge (see Configuration packets).
   * - lock lost and frame start for one frame number
     - applied in the order the front end sent them
   * - ``frm_resync`` and frame events after a reset
     - ``frm_resync`` comes first, at least 16 cycles before the first event

Resets
------

``rst_n`` resets the whole ``clk`` domain at once: the partitions, the estimator, the decoder with the pilot table's valid flag, and the read side of the report FIFO. ``fe_rst_n`` resets the ``fe_clk`` domain, and either reset clears the write side of the FIFO at once. The partitions are not reset by ``fe_rst_n``, and they keep running through it.

On the ``clk`` side ``fe_rst_n`` acts only on ``clk`` edges, because the frame-event registers (``frm_valid``, ``frm_drop``, ``frm_number`` and ``frm_resync``) drive inputs of the running partitions. It clears the read side, with those registers, on the third ``clk`` edge after it falls. When the fall comes within a flop's setup or hold window of a ``clk`` edge, that edge counts as the first, and the clearing may come one edge later. A report whose frame event is registered on an edge before the clearing still takes effect, at most one on each edge. Every other report held in the FIFO is lost, and so are reports that arrive while either reset is in effect in the write domain. After ``rst_n`` every report held in the FIFO is lost.

While ``rst_n`` is 0, every ``spec<c>_ready``, ``eq<c>_valid`` and forward, response and acknowledge signal is 0. After ``rst_n`` rises, ``spec<c>_ready`` is 0 at the first three ``clk`` edges and 1 at the fourth on an idle link, so an item held from the first cycle is taken at the fourth edge (one edge later when the rise falls in a flop's setup or hold window).

Reports at the first two ``fe_clk`` edges after ``fe_rst_n`` rises are lost, the third is unspecified, and from the fourth edge on they are kept. After ``rst_n`` rises, reports are kept from the fourth ``fe_clk`` edge that follows the fourth ``clk`` edge. A reset of one domain alone leaves the other domain's ports working, and the FIFO comes out of it empty.

``frm_resync`` is 1 for one cycle, at every partition, after every reset of either domain. It is registered on the fifth ``clk`` edge after the later of the two resets rises, because the release passes a reset synchronizer and then a two-flop synchronizer. When the rise comes within a flop's setup or hold window of a ``clk`` edge, that edge counts as the first, and the pulse may come one edge later. The frame-event registers stay 0 from the clearing edge until the pulse. After ``rst_n`` the frame numbering is already unknown, so the pulse changes nothing there.

Each reset must stay at 0 for at least two cycles of its own clock: 16.7 ns for ``rst_n`` and 100 ns for ``fe_rst_n``. Both reach registers in both domains, and a shorter pulse can reset one domain's copy and not the other's, which loses or replays reports.

In ``shift`` mode ``test_mode`` passes both resets straight to the registers, so that scan can load them.

Channel partition ports
-----------------------

``fde_chan`` has ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[1:0]`` and ``scan_out[1:0]``, the link as ``spec_*`` and ``eq_*`` with the widths above, and these ports toward the top.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fwd_valid``, ``fwd_ready``
     - out, in
     - 1, 1
     - forwarded pilot and configuration items
   * - ``fwd_data``, ``fwd_kind``, ``fwd_last``
     - out
     - 32, 2, 1
     - item, kind (1 pilot, 2 configuration, 3 abort) and last item
   * - ``rsp_valid``
     - in
     - 1
     - response write, always accepted
   * - ``rsp_addr``, ``rsp_data``, ``rsp_last``
     - in
     - 9, 64, 1
     - bin, H1 in [63:32] and H2 in [31:0], last write of an estimate
   * - ``rsp_bad``
     - in
     - 1
     - with ``rsp_last``, the only write for a pilot taken while the table was invalid (see Response banks)
   * - ``cfg_noise``, ``cfg_enable``
     - in
     - 16, 1
     - the channel's noise loading and enable, as levels
   * - ``cfg_ack``
     - in
     - 1
     - one-cycle acknowledge of a configuration packet
   * - ``frm_valid``, ``frm_drop``, ``frm_number``
     - in
     - 1, 1, 4
     - one-cycle frame event: lock lost when ``frm_drop`` is 1, else frame start, for frame ``frm_number``
   * - ``frm_resync``
     - in
     - 1
     - one-cycle pulse after the report crossing leaves reset, which makes the frame numbering unknown (see Pilots)

Every partition input is registered within 1.5 ns of its pin, and every output comes straight from a register.
