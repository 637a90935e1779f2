Hornpipe-FDE integration notes
==============================

Hornpipe-FDE is one hard block, ``fde_top``, with an L-shaped outline of 3,900 by 3,868 um whose upper-right quarter is left free for the transform engine. It holds four copies of the hardened channel partition ``fde_chan`` (1,280 by 1,644 um), the shared channel estimator with the pilot-table SRAM, the configuration decoder and the front-end report crossing. These notes are for the chip team that places ``fde_top``, and for the top level itself where it places the partition. The ports and their behaviour are in the interface specification, and the floorplan and clocking are derived in the specification.

Coordinates are in um from the lower-left corner of the block in question.

Hand-off
--------

``make`` builds both levels and writes the hand-off views to ``build/handoff``, where each view is read back before it passes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Files
     - Contents
   * - ``fde_top/fde_top.gds``, ``fde_chan/fde_chan.gds``
     - layout of each level, SRAMs merged; the top's GDS holds the partitions
   * - ``fde_top.v``, ``fde_top.pg.v``, ``fde_chan.v``, ``fde_chan.pg.v``
     - netlists, without and with supply connections
   * - ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extraction of each level, capacitance scaled for each corner as sign-off scales it
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of each mode, with every port delay resolved on the final database
   * - ``fde_chan/fde_chan.lef``, ``fde_chan_slow.lib``, ``fde_chan_typ.lib``, ``fde_chan_fast.lib``
     - the partition's abstract and timing views (see Timing abstract below)

Outline and placement
---------------------

The top's outline is the polygon (0, 0), (3,900, 0), (3,900, 1,744), (1,300, 1,744), (1,300, 3,868), (0, 3,868). The notch above y = 1,744 and east of x = 1,300 belongs to the transform engine, whose links land on the two notch edges. The corner region (0 to 1,280 by 0 to 500) holds the estimator, the pilot table, the decoder, the report crossing and the clock and reset roots, and every pin that does not belong to a link stands on its bottom edge.

The four partitions are placed from one master:

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 12 40

   * - Copy
     - Instance
     - Lower-left corner
     - Orientation
     - Link pins face
   * - P0
     - ``u_chan0``
     - (1,309.60, 79.80)
     - MY
     - the channel west of P0, reached from the horizontal notch edge
   * - P1
     - ``u_chan1``
     - (2,619.52, 79.80)
     - MY
     - the channel between P0 and P1
   * - P2
     - ``u_chan2``
     - (0, 529.62)
     - R0
     - the 20 um strip along the vertical notch edge
   * - P3
     - ``u_chan3``
     - (0, 2,203.32)
     - R0
     - the same strip, higher up

The partition is mirrored but never rotated. R0 and MY are the only orientations that the floorplan uses, and the top's macro script stops on any other. Its LEF says ``SYMMETRY X Y``, so a placer that is left to itself could still pick MX or R180. Those would put the south pins on the north edge, away from the corner. Each copy stands on a multiple of 0.42 um in y and, for MY, has its east edge on a multiple of 0.48 um, so that its Metal2 and Metal3 pins lie on the top's tracks. The channels between copies are 29.6 to 29.92 um wide against the specification's 30 um.

Pins
----

The partition's signal pins come in two interfaces, each on the edge that faces its source. The link (``spec_*`` and ``eq_*``) stands on the master's east edge on Metal3, and everything that comes from the corner stands on its south edge on Metal2, east of bank 1. In the MY copies (P0 and P1) the link pins face west. The table is generated from the partition's LEF by ``scripts/lef_pins.py`` (by default from the routed partition's views) and gives pin centres in the master's frame.

.. include:: integration_pins.rst

The top's pins are placed by ``flow/fde_top/pins.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 34 18 10 38

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``fe_clk``, ``fe_rst_n``, ``fe_rpt_valid``, ``fe_rpt_data[15:0]``
     - bottom, corner
     - Metal2
     - from x = 200, 4.8 um apart
   * - ``clk``, ``rst_n``
     - bottom, corner
     - Metal2
     - x = 620 and 624.8
   * - ``scan_en``, ``test_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - bottom, corner
     - Metal2
     - from x = 760, 4.8 um apart
   * - ``spec2_*``, ``eq2_*``, ``spec3_*``, ``eq3_*``
     - vertical notch edge, x = 1,300
     - Metal3
     - each at the height of its partition pin, across the 20 um strip
   * - ``spec0_*``, ``eq0_*``, ``spec1_*``, ``eq1_*``
     - horizontal notch edge, y = 1,744
     - Metal2
     - 0.96 um apart, eastwards over about 80 um from x = 1,300.8 (link 0) and x = 2,590.6 (link 1)

Each link has 83 pins. Links 2 and 3 reach their partitions straight across the strip. Links 0 and 1 run down the channel west of their partition to pins 230 to 370 um below the strip.

Halos and keep-outs
-------------------

The partition needs no halo in the top. Its core is inset from its outline (5.28 um west, 3.78 um south, 5.60 um east and 11.04 um north), and the top's channels and strips hold top-level cells and repeaters right up to the copies. The top adds an antenna diode 8 um outside each partition input and beside each top-level gate that a partition output drives, because the abstract carries no antenna figures.

Over the partition, the LEF obstructs Metal1 to Metal4 across the whole outline. Metal5 is obstructed only at the partition's own Metal5 shapes (the SRAM straps and the vias under its TopMetal1 straps), each grown by the layer's spacing. TopMetal1 is taken only by the supply straps, which are the partition's supply pins. The rest of Metal5 and TopMetal1 over a partition is the top's, and the top's wires cross the copies vertically on TopMetal1 between the straps and change column on Metal5. The partition routes its own signals on Metal2 to Metal4 so that Metal5 stays free for this.

In the top, the pilot-table SRAM (416.64 by 191.34 um at (0, 287.28), R0) keeps a 20 um halo as a hard placement blockage. The 20 um strips along both notch edges hold the link pins and their port buffers.

This project sets no halo around ``fde_top`` for the chip. Note that P1's east edge lies 0.48 um inside the top's east edge, so the partition's obstructions reach the outline there.

Power
-----

Both levels run on one supply pair, ``VDD`` and ``VSS``. The partition's grid has Metal1 rails under the cell rows and TopMetal1 straps over the whole outline. The straps are 2.2 um wide and run the full height, VSS and VDD 37.8 um apart and repeating every 75.6 um, and they are the partition's supply pins. The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run on Metal4 and reach the TopMetal1 straps through Metal5 straps over the macros.

The top uses TopMetal2 for power only. Its TopMetal2 stripes (6.0 um wide, 75.6 um pitch, horizontal) are the top's supply pins, and the chip's grid must join them on TopMetal2. The stripes connect down to the partitions' TopMetal1 straps and to the top's own TopMetal1 straps and Metal1 rails in the corner, strips and channels.

Static IR drop is limited to 3% per rail, and since the drops of the two levels add, the limit is shared out:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - Static drop on the workload
   * - partition
     - 2.0%
     - 0.078% (0.94 mV), run 030
   * - top
     - 1.0%
     - 0.638% (7.65 mV), the worse rail, run 030
   * - together
     - 3.0%
     - 0.716%, run 030

The workload's power at 120 MHz is 38.7 mW for one partition and 164.4 mW with the four partitions (run 030) for ``fde_top``.

Clocks
------

``clk`` (120 MHz, 25 MHz in scan shift) and ``fe_clk`` (20 MHz, 25 MHz in scan shift) enter on the corner's bottom edge and are asynchronous to each other. The constraints take every input, the clocks included, as driven by a ``sg13g2_buf_8`` unless the port budgets below name another cell.

Each partition builds its tree from its ``clk`` pin, which stands on the south edge at x = 1,214.88 in the master's frame. A ``sg13g2_buf_16`` behind the pin drives the register tree, and each SRAM's ``A_CLK`` gets a branch of its own that runs 0.8 ns ahead of the mean register at the slow corner, for the macros' ``A_DIN`` hold. The top's tree feeds the corner's registers and the four partition pins, and each partition pin gets a branch that runs ahead of the top's registers by the partition's mean register latency at the slow corner. Registers on both sides of a partition port then see the clock together. The specification plans P3's clock across P2 on one TopMetal1 wire of about 1.7 mm, driven from the channel under P2, since no buffer can stand over P2.

The partition's timing views write its mean register latency for each corner into ``fde_chan_clock_<corner>.txt``, and the Liberty view carries the clock-tree arcs of the ``clk`` pin (rising edge). The partition's figures are release 1.0's views (run 030, the same files as run 029's), written without the SDC's driving cell on ``clk``, which had added 0.03 to 0.08 ns to run 028's.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Partition mean register latency (ns)
     - Partition clock-tree path, min to max (ns)
     - Top mean register latency of ``clk`` (ns)
   * - slow
     - 1.999
     - 0.953 to 2.311
     - 3.673 (run 030)
   * - typical
     - 1.270
     - 0.618 to 1.459
     - 2.265 (run 030)
   * - fast
     - 0.864
     - 0.438 to 0.984
     - 1.482 (run 030)

The top's port delays count from the mean clock arrival at its own registers, so the chip's clock must reach the transform engine's registers at about that latency for the link budgets below to hold.

Resets
------

``rst_n`` resets the ``clk`` domain and ``fe_rst_n`` the ``fe_clk`` domain. Both are active low and assert asynchronously, and every domain that uses them releases them through its own synchronizer, the partitions included. The chip therefore needs no reset synchronizer of its own for this block. The wire from each reset pin is bounded to 8.0 ns, with no hold check.

The two resets may be asserted and released in either order, and either may come alone. A reset of one domain leaves the other domain's ports working, and the partitions keep running through ``fe_rst_n``. The ``clk`` edge at which every ``spec<c>_ready`` rises after ``rst_n``, the ``frm_resync`` pulse to the partitions and which front-end reports are kept around a reset are given in the interface specification, Resets, and the frame numbering after a reset under Pilots.

Scan and test mode
------------------

The design has two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1, ``clk`` and ``fe_clk`` run at 25 MHz, and ``test_mode`` passes both raw resets straight to the registers so that scan can load them. Only these two modes are timed. A capture at speed (``scan_en`` 0 with ``test_mode`` 1) is not.

.. list-table::
   :header-rows: 1
   :widths: 16 14 50 20

   * - Chains
     - Clock
     - Contents
     - Flops in each (run 028)
   * - 0 to 7
     - ``clk``
     - chain ``2c + k`` is chain ``k`` of partition ``c``
     - 1,396
   * - 8, 9
     - ``clk``
     - the top's ``clk`` registers
     - 547
   * - 10
     - ``fe_clk``
     - the top's ``fe_clk`` registers
     - 82

Chains are stitched by location after detailed placement, with a buffer at each scan port. A chain never mixes clocks and never ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their test enable, so every gated register shifts.

Spare cells
-----------

Both levels carry spare cells for a metal-only fix, about 1% of their cells, in groups spread evenly over the standard-cell area. A group holds two ``sg13g2_inv_2``, one ``sg13g2_buf_4``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one ``sg13g2_mux2_2``, one ``sg13g2_a21oi_1``, one ``sg13g2_o21ai_1`` and one ``sg13g2_sdfrbpq_1``, with three ``sg13g2_tielo`` that hold every input low. Outputs are unconnected. The spare flops are clocked from the level's tree and stay out of the scan chains, so a fix that uses one must also take its reset and scan inputs off the tie. Every spare's name starts with ``spare_``, and ``doc/spares.rst`` lists each one with its cell and position, as the last build placed it (run 047: 517 cells and 141 tie cells in a partition, 139 cells, 9 of them flops, and 39 tie cells at the top). The listing is written again from each release's final databases.

Port budgets
------------

The top's budgets, with every delay counted from the mean clock arrival at the top's own registers of that clock:

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 34

   * - Ports
     - Mode
     - Input and output delay (ns)
     - Driver and load
   * - ``spec<c>_*``, ``eq<c>_*``
     - ``func``
     - 3.0 on ``clk``
     - ``sg13g2_buf_2``, 10 fF
   * - ``fe_rpt_valid``, ``fe_rpt_data``
     - ``func``
     - 22.0 on ``fe_clk`` (input)
     - ``sg13g2_buf_2``
   * - ``scan_in[9:0]``, ``scan_out[9:0]``, ``scan_en``, ``test_mode``
     - ``func``
     - 3.0 on ``clk``
     - ``sg13g2_buf_8``, 10 fF
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``func``
     - 3.0 on ``fe_clk``
     - ``sg13g2_buf_8``, 10 fF
   * - every port
     - ``shift``
     - 10.0, on the clock of its chain
     - ``sg13g2_buf_8``, 10 fF

The minimum delay is 0 on every port, so an input may change right at the mean clock arrival. The shift budgets stand until the tester's timing is known.

At the partition's own ports, every input reaches a register within 1.5 ns of its pin at the slow corner, and every output leaves a register. With the 8.333 ns period and 0.25 ns of setup uncertainty, the partition's ports carry 6.58 ns of input and output delay from its mean register clock (38.25 ns in shift), which leaves the top's wire between two registers about 5 ns. The specification derives these figures under Sizes and margins, Port budgets.

Timing abstract
---------------

The partition's LEF and Liberty views are written from the routed partition. Each corner is written in an OpenROAD session of its own, because with several corners loaded every view took the slow corner's clock-to-output, which hid hold misses at the top. Each session reads that corner's extraction, which is the routed partition's extraction with its capacitance scaled as sign-off scales it (1.12 at the slow corner, 1.0 at the typical and 0.88 at the fast), and the functional constraints with the built clock tree. The SDC's driving cells and output loads are left out, since the top times its own drivers and loads at the pins. Kept in (run 028), the driving cell added up to 0.25 ns to an input's arcs and the output load was counted twice. The views cover the boundary arcs and the clock-tree path of ``clk``, not the partition's internal paths, which its own sign-off covers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The top's sign-off times the partitions through these views. How far they agree with the partition's own timing is given in the correlation record of the flow set-up.

Release 1.0's views carry no on-chip variation on their setup and hold values, because OpenSTA's ``write_timing_model`` ignores the SDC's derates, and the top's derates do not reach a view's constraint values. Against the partition's own timing they are optimistic by a mean of 0.119 ns (setup) and 0.115 ns (hold) at the slow corner and 0.050 and 0.049 ns at the fast, worst 0.269 ns on ``rst_n`` at the slow corner (run 030). A top that places these views should time its paths into the partition with that much more margin, or use flat timing of both netlists, which the release passes. The flow writes the derates into the views from ``5bded51`` on. Run 032's views (``026f7a5``) carry them: 574 setup and hold values moved, by up to 0.269 ns at the slow corner and 0.098 ns at the fast, and every arc agrees with the partition's own timing within 0.3 ps. The views also take every input at a sharp edge, so for hold they are pessimistic where the top's edge is slow (0.046 ns on ``rsp_data[26]`` into P3 in run 029, against flat timing). Run 032's top repaired such misses in its ECO (61 hold buffers against run 030's 34, the worst on the partition input ``u_chan3/cfg_noise[0]``); its sign-off on the views gives hold +0.039 ns at the fast corner and flat timing +0.041 ns.

Open items
----------

* Hornpipe-FDE is not signed off. Release 1.0 gives SIGNOFF PASS at both levels, also with the release bars, but three of the project's own targets missed on it. Run 032 (``026f7a5``) met two of them, per-layer RC at the top and the views against the partition's own timing; global-route slack against sign-off still misses. The README and the release notes give the figures.
* Release 1.0's views leave out on-chip variation on their setup and hold values, as described under Timing abstract; the views from ``5bded51`` on carry it. Either way they take each input at a sharp edge, so they are pessimistic for hold where the top's edge is slow. Flat timing of both netlists and extractions times the real paths.
* Hold at the top's partition inputs needs up to about 1 ns of delay at the fast corner on the scan inputs, whose input delay is 0, and no cell can stand over P2 on the way to P3.
* The kit's extra DRC rules are left out at both levels, as a release run of over 10,000 cells does. The main rules run in full.
