Flow set-up for IHP SG13G2
==========================

The flow set-up is what every SG13G2 block after Hornpipe-FDE inherits from it: a don't-use list, the layer limits of each level, per-layer RC for estimation and a setup margin for each stage. It is generated from the installed kit when a block is built, and it only removes cells, narrows layers and tightens margins, so the kit's own DRC, LVS and extraction decks still apply unchanged. Hornpipe-FDE uses it at two levels, a hardened partition (``fde_chan``) and a top level that places it (``fde_top``), and the set-up knows these two levels as ``chan`` and ``top``.

Generation
----------

``make setup`` runs ``flow/setup/cells.tcl`` in OpenROAD and then ``flow/setup/wires.py``, and writes ``build/setup``. Every stage of both levels depends on its outputs. ``build/setup/inputs.sha`` holds the checksums of the kit files and of both generators, so a new kit release or a changed generator writes the set-up again, and the stages after it run again.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Output
     - Read from
     - Contents
   * - ``cells.mk``
     - the kit's slow Liberty (``sg13g2_stdcell_slow_1p08V_125C.lib``) and the platform's ``config.mk``
     - ``SETUP_DONT_USE``, ``SETUP_HOLD_CELLS``, ``SETUP_CLOCK_DONT_USE``, ``SETUP_CLOCK_BUFFERS``
   * - ``layers.mk``
     - the technology LEF (``sg13g2_tech.lef``)
     - signal and supply layers of each level
   * - ``layer_rc_chan.tcl``, ``layer_rc_top.tcl``
     - the technology LEF and the kit's OpenRCX rules (``IHP_rcx_patterns.rules``)
     - ``set_layer_rc`` and ``set_wire_rc`` of each level, nominal and for the slow and fast corners
   * - ``layer_rc_chan_grt.tcl``, ``layer_rc_top_grt.tcl``
     - the same, and ``flow/setup/wires.py``
     - the same commands with the wire values scaled by the level's length fit, for the global-route stage
   * - ``margins.mk``
     - ``flow/setup/wires.py``
     - ``SETUP_MARGIN_SYNTH`` to ``SETUP_MARGIN_CTS``, and ``SETUP_MARGIN_GRT_CHAN`` and ``SETUP_MARGIN_GRT_TOP``

Each output begins with a line that names its generator and its sources, and the RC files carry the checksums of the rules and the technology LEF.

Don't-use list
--------------

The generator sorts the slow Liberty's cells by function. Buffers whose name holds ``dly`` are the delay cells, and the smallest plain buffer and inverter by area are the weakest. It keeps every cell that the platform already bars and adds the delay cells. It stops if it finds no platform list, because an empty list would let the platform's bars lapse without a word.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Cells
     - Barred from
     - Reason
   * - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
     - synthesis and every repair except hold repair
     - A delay cell only adds delay, so it serves hold and nothing else. Each hold repair lifts the bar while it runs (``HOLD_CELLS``) and sets it again after.
   * - ``sg13g2_buf_1``, ``sg13g2_inv_1``
     - clock nets
     - The weakest buffer and inverter give the worst slew and the most variation on a clock net.
   * - ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``, ``sg13g2_sighold``, ``sg13g2_dfrbp_2``
     - synthesis and repair
     - Kept from the platform's own list, which gives no reason. The set-up only adds to it.

A bar stops synthesis and repair from choosing a cell, not a script or an RTL wrapper from placing it by name. The design's clock-gate wrapper instantiates ``sg13g2_slgcp_1``, which is barred from synthesis for that reason.

On clock nets the bar is read from ``SETUP_CLOCK_BUFFERS`` by ``flow/common/clock.mk``, which both levels' ``cts.mk`` include. It names the tree builder's buffer (``sg13g2_buf_8``, ``CTS_BUF_LIST``), the root buffer (``sg13g2_buf_16``) and the small buffer of which root and branch delays are built (``sg13g2_buf_2``), and make stops if any of them is off the list. ``flow/common/cts_post.tcl`` checks every cell that it places against the same list, and after each level's tree ``flow/common/check_clock_cells.tcl`` fails the stage if a buffer or inverter off the list drives a clock net. So no delay cell and neither of the weakest cells stands on a clock tree. A block that leaves ``CTS_BUF_LIST`` to the tree builder should set it from ``SETUP_CLOCK_BUFFERS`` in the same way.

Layer limits
------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 18 48

   * - Level
     - Signals
     - Supply pins
     - Note
   * - ``chan``
     - Metal2 to Metal4
     - TopMetal1
     - The specification allows Metal2 to Metal5. Metal5 is left to the partition's SRAM straps and the vias under its TopMetal1 straps, and to the top's wires, which change column on Metal5 over a partition's logic. With Metal5 the partition's, the top's global route did not converge (run 013).
   * - ``top``
     - Metal2 to TopMetal1
     - TopMetal2
     - TopMetal2 carries power only.

The generator stops if a layer is not a routing layer of the kit, or if a level's signals reach its supply layer. The levels take the limits as ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER`` and ``SUPPLY_LAYER``. Sign-off holds each level to the specification's bars (``[routing]`` in its limits file), and the set-up stays inside them.

Per-layer RC
------------

The flow estimates wires before extraction with one resistance and capacitance per um for each routing layer. ``flow/setup/wires.py`` derives them from the kit in four steps:

1. It reads every routing layer's direction, pitch and width from the technology LEF, and each cut layer's resistance for the vias.
2. It takes a minimum-width wire with every second track used. The tracks are the flow's own on Metal1 to Metal5 (0.48 um across rows and 0.42 um along them, on the cells' grid) and the LEF's pitch above, so the spacing is twice the pitch less the width.
3. From the OpenRCX rules it takes the resistance (the ``RESOVER 0`` table) and the coupling plus fringe capacitance per side at that spacing, interpolated in the table with full planes on both neighbouring layers (``OVER n-1 UNDER n+1``), and counts both sides.
4. It multiplies the capacitance by the level's fit (``CAPACITANCE_FIT``).

No routed block has the full planes and half-used tracks of step 3, and against extraction the tables alone ran from 14% low to 71% high. Each fit is the capacitance per um that extraction gives for every wire segment on the layer, summed by length (``scripts/check_targets.py rc``), over the table's value. The partition's fit comes from run 019. The top's comes from runs 028 and 029 pooled by length (``ff0c913``), the first two routes of the present floorplan. Its Metal5 runs over the partitions beside their SRAM straps and so moves with the route (0.162 fF/um in run 028 and 0.174 in run 029), and the pooled fit lies 3.6% from each. The table gives the fits in force; the top's earlier ones, from run 026, were 1.080, 1.138, 1.166, 0.946 and 0.584 on Metal2 to TopMetal1.

.. list-table::
   :header-rows: 1
   :widths: 14 11 11 14 12 14 12 12

   * - Layer
     - Spacing (um)
     - R (ohm/um)
     - Table C (fF/um)
     - ``chan`` fit
     - ``chan`` C (fF/um)
     - ``top`` fit
     - ``top`` C (fF/um)
   * - Metal1
     - 0.68
     - 0.688
     - 0.1326
     -
     - 0.1326
     -
     - 0.1326
   * - Metal2
     - 0.76
     - 0.440
     - 0.1626
     - 0.870
     - 0.1415
     - 1.042
     - 0.1695
   * - Metal3
     - 0.64
     - 0.440
     - 0.1711
     - 1.016
     - 0.1739
     - 1.099
     - 0.1881
   * - Metal4
     - 0.76
     - 0.440
     - 0.1639
     - 0.810
     - 0.1328
     - 1.122
     - 0.1839
   * - Metal5
     - 0.64
     - 0.440
     - 0.1519
     -
     - 0.1519
     - 1.102
     - 0.1674
   * - TopMetal1
     - 2.92
     - 0.011
     - 0.2189
     -
     - 0.2189
     - 0.538
     - 0.1177
   * - TopMetal2
     - 6.00
     - 0.0055
     - 0.1144
     -
     - 0.1144
     -
     - 0.1144

Vias take the LEF's cut resistance: 20 ohm for Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for TopVia2. Nets that no layer has been assigned to yet take the mean of the level's signal layers (``set_wire_rc``). Note that the top's TopMetal1 tracks stand 3.28 um apart (``flow/fde_top/make_tracks.tcl``) while the generator spaces that layer by the LEF's 2.28 um pitch, so the top's TopMetal1 fit stands for the wider spacing too.

Global route takes every net through the centres of its GCells, so a short net is longer there than it is once routed. Run 029's partition had 2.74 m of global route for 1.98 m of routed wire, and on its critical paths, which are chains of short nets in the equalizer's multipliers, each gate's load came out 15 to 30% above extraction. The global-route stage therefore reads a second RC file of its level (``layer_rc_chan_grt.tcl`` or ``layer_rc_top_grt.tcl``), whose wire resistance and capacitance are the values above times the level's length fit (``GRT_LENGTH_FIT``). That is the same as scaling every length. Vias keep their values. ``scripts/check_targets.py grt`` and ``margins`` read the same file, so the stage and its checks see one estimate. Both levels' fits are 1.0, so each level's second file holds the values of its own RC file. The correlation record below derives a partition fit of 0.82, which brings global route closest to sign-off on average. Every partition repaired on it missed setup once routed, though (runs 031, 038 and 042), so the partition's global route is timed at the full length again, as in release 1.0. The margin is derived under Stage margins.

Sign-off's slow corner takes the extraction with 1.12 times its capacitance and its fast corner with 0.88 times, while the typical corner stays nominal. The set-up uses the same factors (``CORNER_CAPACITANCE``) wherever the flow times one of those corners. The RC files set each layer's capacitance times the factor in any session that defines the ``slow`` or ``fast`` corner, ``flow/common/corner_spef.py`` writes the partition's timing views and the hand-off SPEF from the extraction scaled the same way, and the top's ECO reads its extraction scaled by them (``ECO_CAPACITANCE_SCALE``). Before the flow did this, run 016's partition lost 0.3 to 0.5 ns on long select nets between global route and sign-off.

Stage margins
-------------

Each stage keeps a setup margin, so that what the later stages lose against it still leaves sign-off above zero. The margins stand in ``MARGINS_NS`` in ``flow/setup/wires.py``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Stage
     - Margin (ns)
     - Use and reason
   * - synthesis
     - 2.00
     - ABC maps to the period less the margin (6.333 ns at 120 MHz). It sees neither wires nor derates, and mapped for area alone it left 34-bit ripple adders at 8.5 ns.
   * - floorplan
     - 1.00
     - Recorded only. No step repairs against it.
   * - placement
     - 0.85
     - The placement repair runs to zero slack, and the placed report counts the endpoints under the margin.
   * - clock tree
     - 0.75
     - The repair after the tree keeps it (``SETUP_SLACK_MARGIN``), once the port budgets have been read again against the built tree.
   * - global route
     - 0.25 (``chan``), 0.15 (``top``)
     - The repair at global route keeps it, on the level's length fit. It covers the largest optimistic difference between that estimate and sign-off.
   * - routed ECO
     - 0.10 (``chan``), 0.05 (``top``)
     - The ECO on the routed database (``flow/common/eco.tcl``) repairs setup to it on its own extraction. At the partition it first buffers every net over 1.0 ns of slew (``ECO_TIMING_SLEW_NS``), because repair never buffered a one-size cell that drove 97 fF in run 043's worst path. A round routes every net again from its guide, which moved that path by 0.09 ns between two rounds. ``flow/common/eco_rounds.sh`` therefore runs another round while the routed result is under 0.01 ns at any corner, at most three, and keeps the best round. While the kept round has a pin over the slew limit (2.38 ns at the top, the Liberty's at the partition), up to two slew rounds (``flow/common/eco_slew.tcl``) step up only those pins' drivers on the routed extraction and route again; one is kept if it has fewer such pins and no negative slack of its own. These settings stand with the ECO's (``CHAN_ECO`` in the Makefile, ``TOP_ECO`` in ``flow/fde_top/top.mk``).

The specification asks of the final run that no endpoint which met its global-route margin misses sign-off. ``scripts/check_targets.py margins`` checks it with the level's own margin, and also prints the worst slack that the flow's metrics record for each stage.

The global-route margin follows from the spread of the fitted estimate, not from its mean. The repair lifts an endpoint to the margin, and sign-off then finds it at the margin less the endpoint's own difference, so the margin must cover the optimistic tail of global-route less signed-off slack. We timed release 1.0's partition at its fit of 0.82. Its 500 worst endpoints differ from sign-off by -316 to +238 ps around a mean of +8 ps (standard deviation 86 ps, 95th percentile +139 ps). Among all 824 endpoints under 1 ns at global route the largest optimistic difference is the same +238 ps, on ``u_eq.gram_product[2][14]``. The 13 endpoints above +150 ps are 6 Gram products, 4 link data registers, 2 response write addresses and one adjugate product. A margin of 0.15 ns leaves such an endpoint 88 ps short at sign-off. Run 031 did exactly that and missed on ``u_eq.gram_product[1][26]``. The partition's margin is the largest difference rounded up, 0.25 ns. Run 042 showed that a routed partition of new RTL can sit much further from its fitted global route than that: its slot copy's select into the adjugate products read -0.128 ns at global route and -0.70 ns on the routed extraction. The partition therefore keeps 0.25 ns on the full-length estimate, which is pessimistic on the whole (release 1.0: mean -228 ps on the 500 worst endpoints).

The top keeps its estimate at 1.0 (see the correlation record). Among its 142 endpoints under 1 ns at global route the largest optimistic difference is +54 ps, so it keeps the 0.15 ns that release 1.0 signed off with. No level takes less than that. The global-route margins stand in ``GRT_MARGIN_NS`` in ``flow/setup/wires.py``. The specification's 150 ps bound between global-route and signed-off slack is then a correlation target only, and no longer the repair's margin.

A new block
-----------

A new SG13G2 block takes ``flow/setup`` and ``flow/common`` as they are, with the Makefile's set-up rule, and includes ``common.mk`` and the generated files from its own configuration, as ``flow/fde_chan/config.mk`` does. It picks the level that it is (``chan`` for a block that another level places, ``top`` for the level that places blocks) and takes that level's layer limits and RC file. Everything that belongs to the design stays in its own folder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - The block sets
     - As in this design
   * - outline, core and level
     - ``DIE_AREA`` and ``CORE_AREA`` in ``config.mk``, with ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``, ``SUPPLY_LAYER``, ``DONT_USE_CELLS`` and ``LAYER_PARASITICS_FILE`` taken from the set-up
   * - pins, macros, rows and grid
     - hooks ``POST_FLOORPLAN_TCL``, ``MACRO_PLACEMENT_TCL``, ``TAPCELL_TCL`` and ``PDN_TCL`` (the top places its pins in ``POST_MACRO_PLACE_TCL``, after the partitions), each of which finds its objects by query
   * - scan
     - ``scan_replace`` and the scan pins' interim connections in the floorplan hook, ahead of the grid; ``SCAN_CHAINS``, ``SCAN_SYNC_STAGES`` and, at a level that places blocks, ``SCAN_BLOCK_CHAINS``
   * - clock tree
     - ``CLOCK_PORT``, ``EARLY_CLOCK_PINS``, ``LATE_CLOCK_CELLS`` and the tree builder's settings in ``cts.mk``
   * - repair margins
     - ``SLEW_MARGIN``, ``CAP_MARGIN`` and ``HOLD_SLACK_MARGIN``, each with the run that set it
   * - constraints
     - one SDC per mode, with port delays from the mean register clock arrival (``at_mean_arrival``) and the test controls held by case analysis only where sign-off sets ``SIGNOFF_MODE``
   * - sign-off
     - ``signoff/<block>.toml`` and its limits file

The shared scripts in ``flow/common`` find a design's objects by query. These are the exceptions, where a shared file assumes a name, and a new block must follow or change them:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Assumption
   * - ``common.mk``
     - names this design's two SRAM macros (``SRAM_STORE``, ``SRAM_BANK``) and the thread counts of its two levels (``CHAN_CORES``, ``TOP_CORES``)
   * - ``synth.mk``
     - reads ABC's period from the clock named ``clk`` in the level's SDC
   * - ``scan_stitch.tcl``
     - expects ports ``scan_in[k]``, ``scan_out[k]`` and ``scan_en``, and buffers each with ``sg13g2_buf_4``
   * - ``cts_post.tcl``
     - takes its root and delay buffers from ``flow/common/clock.mk``, and finds the tree's trunk by the tree builder's ``clkbuf_*`` names
   * - ``fastroute.tcl``
     - written for a partition on Metal2 to Metal4, where Metal3 is the only horizontal signal layer; the top has its own
   * - ``eco.tcl``, ``eco_lib.tcl``, ``place_repair.tcl``, ``cts_post.tcl``
     - comments cite nets, pins and partitions of this design (``net9555``, ``A_DIN[12]``, P3) as the runs that called for each workaround

Correlation record
------------------

Every figure names its run. Each level is judged against its own sign-off. Run 028 is the first on the present floorplan and on the refitted capacitance.

Per-layer RC against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_targets.py rc`` extracts the routed level with one resistor segment for every wire shape, sums the length, resistance and capacitance of every signal segment by layer, and compares the quotients with the set-up's values. The specification's bound is 5%. The error is the set-up's value against extraction, at nominal capacitance.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 12 18 18 16

   * - Layer
     - Level
     - Wire (um)
     - R error
     - C error, set-up of the run
     - C error, refitted set-up
     - Run 028
   * - Metal2
     - ``chan``
     - 660,891
     - -3.99%
     - -11.5%
     - -0.03%
     - R -3.80%, C +0.20%
   * - Metal3
     - ``chan``
     - 743,903
     - -2.49%
     - +2.0%
     - +0.01%
     - R -2.42%, C +1.57%
   * - Metal4
     - ``chan``
     - 493,697
     - +1.15%
     - +0.8%
     - +0.07%
     - R +0.94%, C -1.44%
   * - Metal2
     - ``top``
     - 427,511
     - -2.42%
     - +8.0%
     - -0.01%
     - R -2.89%, C +3.24%
   * - Metal3
     - ``top``
     - 600,127
     - -1.52%
     - +4.9%
     - +0.01%
     - R -1.52%, C +3.32%
   * - Metal4
     - ``top``
     - 250,788
     - -0.43%
     - +1.4%
     - -0.02%
     - R -0.45%, C +2.76%
   * - Metal5
     - ``top``
     - 483,384
     - -0.41%
     - +13.6%
     - -0.07%
     - R -0.34%, C -11.08%
   * - TopMetal1
     - ``top``
     - 301,052
     - -0.98%
     - +71.3%
     - +0.02%
     - R -0.65%, C +8.23%

The ``chan`` rows are run 019's partition and the ``top`` rows run 026's top. On the set-up that they were built with, four layers missed the bound: the partition's Metal2 and the top's Metal2, Metal5 and TopMetal1, which had no fit of its own. The refitted set-up matches these same extractions by construction, since each fit was taken from them, so its column shows only that the fits were entered right. Resistance comes straight from the rules and was within 4% on every layer. Run 028 is the first independent check of the refitted values: the partition's layers and the top's Metal2 to Metal4 hold within 3.3%, and the top's Metal5 (-11.1%) and TopMetal1 (+8.2%) do not, since the new floorplan uses half the Metal5 of run 026 and its TopMetal1 carries the crossings to P3. Release 1.0 (run 030, the same layout as run 029) gives the partition within 1.8% (C) and 3.8% (R), and the top Metal2 +4.2%, Metal3 +3.8%, Metal4 +5.1%, Metal5 -17.3% and TopMetal1 +8.7% (C), R within 3.0%. The top's fit from runs 028 and 029 (``ff0c913``) came after the release. Run 032 routed the first top on it: capacitance Metal2 -1.07%, Metal3 -0.29%, Metal4 -0.29%, Metal5 +1.67% and TopMetal1 -2.08%, resistance within 2.93% on every layer, by length of every signal wire, so both levels now meet the 5% bound. That is one run on a fit that two earlier runs of the same floorplan gave; a floorplan that moves Metal5 over the partitions will need a refit.

Global-route slack against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_targets.py grt`` times the level's global-route database at the slow corner on the set-up's RC and compares each of the 500 worst setup endpoints of sign-off with it. The difference is global-route slack less signed-off slack, so a positive difference means the global route was optimistic. The specification's bound is 150 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 16 26 10 12 16

   * - Level, run
     - Over 150 ps
     - Worst
     - Mean
     - Standard deviation
     - 5th to 95th percentile
   * - ``chan``, run 019
     - 49 of 500
     - -345 ps (``u_eq.newton2_product[29]``)
     - -2 ps
     - 90 ps
     - -186 to +126 ps
   * - ``top``, run 026
     - 427 of 500
     - +1,541 ps (``u_chan3/scan_in[0]``)
     - +21 ps
     - 506 ps
     - -671 to +866 ps
   * - ``chan``, run 028
     - 272 of 500
     - -637 ps (``u_eq.newton2_product[28]``)
     - -220 ps
     - not printed
     - not printed
   * - ``top``, run 028
     - 429 of 500
     - +3,818 ps (``u_chan3/rsp_data[43]``)
     - -265 ps
     - not printed
     - not printed

The partition's global route errs slightly on the safe side on average, and its largest differences are pessimistic ones on the equalizer's product registers. The top's global route is that of run 021. Runs 023 and 026 then repaired the routed database in two stages, so the top's sign-off times a design that its global route never saw. Its 92 port endpoints among the 500 carry most of the optimism (89 over the bound, mean +684 ps), and its 408 inner endpoints err the other way (mean -129 ps). Both runs timed the global route on the set-up that they were built with, not on the refitted one. In run 028 the partition's global route is pessimistic by 0.22 ns on average, most on the equalizer's product registers, and the top's worst endpoints are partition inputs that its ECO gave delay cells after global route. Release 1.0 (run 030) gives the partition 264 of 500 over (worst 640 ps, mean -228 ps) and the top 414 (worst 1,903 ps on ``u_chan3/scan_in[0]``, mean -371 ps), both pessimistic on the whole. The partition's excess is the length that global route gives short nets (see Per-layer RC). Timed at 0.82 of the wire RC, run 031's partition came to 73 over (mean +15 ps), but the stage then repaired too little and sign-off missed by 0.040 ns after the ECO. Run 032 (``026f7a5``, the same partition as run 030) gives the top 411 over (mean -236 ps), worst 2,813 ps on ``u_chan3/scan_in[0]``: its global route ends with hold repair, whose delay cells on that scan input into P3 it times at -0.828 ns, where sign-off gives +1.985 ns. The estimator's ``estimate_q`` registers follow, about 1.2 ns pessimistic. The target stays open after three attempts.

Fourth attempt
^^^^^^^^^^^^^^

The fourth attempt brings back the partition's length fit and repairs on it to a margin derived from its spread (see Stage margins). We derived the fit again on release 1.0's partition, timing its global-route database with the wire RC scaled and comparing the 500 worst endpoints with release 1.0's sign-off. A difference above zero is optimistic.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 22 26

   * - Fit
     - Over 150 ps
     - Mean
     - Standard deviation
     - 5th to 95th percentile
     - Largest difference each way
   * - 1.00
     - 264
     - -228 ps
     - 201 ps
     - -531 to +43 ps
     - -640, +114 ps
   * - 0.86
     - 67
     - -43 ps
     - 96 ps
     - -247 to +94 ps
     - -388, +177 ps
   * - 0.84
     - 54
     - -17 ps
     - 89 ps
     - -213 to +106 ps
     - -352, +200 ps
   * - 0.83
     - 50
     - -4 ps
     - 87 ps
     - -195 to +121 ps
     - -334, +219 ps
   * - 0.82
     - 42
     - +8 ps
     - 86 ps
     - -176 to +139 ps
     - -316, +238 ps
   * - 0.81
     - 51
     - +21 ps
     - 86 ps
     - -158 to +148 ps
     - -298, +257 ps
   * - 0.80
     - 59
     - +34 ps
     - 87 ps
     - -139 to +170 ps
     - -280, +276 ps
   * - 0.78
     - 86
     - +59 ps
     - 91 ps
     - -98 to +211 ps
     - -244, +314 ps

The fit of 0.82 leaves the fewest endpoints over the bound, and near it the spread barely changes while the whole distribution slides. Its pessimistic tail is the Newton and scale products (``u_eq.newton2_product[28]``, -316 ps), chains of short nets that global route still makes too long, and its optimistic tail the Gram products. With a standard deviation of 86 ps no single factor brings all 500 within 150 ps, so the fit lowers the count but cannot meet the bound alone.

The top's spread is four times wider and does not narrow with the factor. Its register groups err on opposite sides at every factor, the estimator's ``estimate_q`` by 0.3 to 1.0 ns pessimistic and the forward arbiter's slots by 0.3 to 0.8 ns optimistic, so a factor that brings one group in sends the other out. The top therefore keeps 1.0.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 18 44

   * - Top fit
     - Over 150 ps
     - Mean
     - Standard deviation
     - Group means (``estimate_q``, ``fwd_arb.slot0_q``)
   * - 1.00
     - 411
     - -236 ps
     - 410 ps
     - -1,022 ps, +337 ps
   * - 0.95
     - 347
     - -107 ps
     - 385 ps
     - -825 ps, +470 ps
   * - 0.90
     - 382
     - +21 ps
     - 370 ps
     - -629 ps, +600 ps
   * - 0.82
     - 375
     - +225 ps
     - 366 ps
     - -322 ps, +811 ps

We ran the partition's global-route stage alone on release 1.0's clock-tree database, on 8 threads, once with the fourth attempt's set-up and once with the fit at run 031's margin of 0.15 ns. The second run's setup repair matches run 031's (210 buffers, 169 resized cells), so the stage alone reproduces the flow. Until a full route and sign-off exist, we judge the new databases by two proxies. One times each at the fit against release 1.0's sign-off. The other predicts each endpoint's sign-off slack as its new fitted slack less the difference that the same endpoint had in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (1.0, 0.15 ns)
     - Fit 0.82, 0.15 ns (as run 031)
     - Fit 0.82, 0.25 ns
   * - setup repair: buffers, resized cells, swapped pins
     - 1,022, 869, 1,006
     - 210, 169, 163
     - 335, 249, 250
   * - slew and capacitance repair: buffers
     - 37
     - 13
     - 13
   * - hold buffers
     - 216
     - 214
     - 213
   * - endpoints under the margin when the setup repair stops
     - 24
     - 1
     - 3
   * - stage's end slack, on its own estimate
     - -0.044 ns
     - +0.123 ns
     - +0.118 ns
   * - end slack at the fit of 0.82
     - +0.181 ns
     - +0.123 ns
     - +0.118 ns
   * - endpoints under 0.25 ns at the fit
     - 2
     - 100
     - 21
   * - 500 worst against release 1.0's sign-off: over 150 ps, mean
     - 42, +8 ps
     - 258, -143 ps
     - 230, -108 ps
   * - predicted sign-off: worst, endpoints under 0.05 ns
     - +0.082 ns, 0 (measured)
     - -0.015 ns, 4
     - +0.068 ns, 0
   * - cells after the stage, area
     - 55,329, 1,087,004 um2
     - 54,494, 1,076,032 um2
     - 54,617, 1,077,464 um2

The comparison with release 1.0's sign-off mixes two things, since release 1.0 repaired the partition harder. On the 500 worst endpoints the new database's fitted slack lies 116 ps below release 1.0's at the same fit. Those rows therefore do not show the new correlation, which only the new design's own sign-off gives. The predicted sign-off shows the margin's effect. At 0.15 ns it puts ``u_eq.gram_product[5][27]`` at -0.015 ns, and run 031 missed on a Gram product at -0.040 ns after its ECO. At 0.25 ns the worst prediction is +0.068 ns on the same endpoint, against release 1.0's measured +0.082 ns.

Only a full route, ECO and sign-off give the real correlation and final slack. The prediction assumes that each endpoint keeps its release 1.0 difference, while the repair changes the paths. The margins check on the new database against release 1.0's sign-off (0 of 5,859 endpoints that met 0.25 ns miss) says nothing, because release 1.0 passes everywhere. The slew and capacitance repair also runs on the shorter estimate and found 5 slew and 5 capacitance violations where release 1.0 found 20 and 19. The ECO repairs whatever is left of these on extracted parasitics. If the endpoints keep their differences, the correlation count will lie near the 42 to 73 of the fit's earlier timings rather than at zero, so the target is likely to stay open on its count while the stage margins hold.

Run 038 built release 2.0's first base layout on this set-up. Its partition's global route ended at +0.090 ns on the fit, short of the 0.25 ns margin, and the 500 worst endpoints came to 144 over 150 ps, worst 331 ps, mean +68 ps, now optimistic: the fit was taken from release 1.0's layout, and the new RTL's routed partition sits further from its global route. Sign-off missed setup by 0.123 ns on a link input whose hold buffer the global route's repair had put 93 um from its pin. The top came to 331 over (worst 969 ps on ``u_est.product_rr_q[23]``, mean -323 ps), where the channel-routed scan chains took away run 032's 2,813 ps on ``u_chan3/scan_in[0]``. The stage margins held at both levels (0 misses). The target stays open after four attempts, with run 031's 73 of 500 as the partition's best count and run 038's 331 as the top's. Since run 043 the partition's global route is timed at the full length again (see Per-layer RC), which gives up the fourth attempt's correlation for a routed partition that meets setup.

Stage margins on the final run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Figure
     - Margin (ns)
     - ``chan``, run 019
     - ``top``, run 026
     - Run 028
   * - endpoints that met the global-route margin and miss sign-off
     - 0 allowed
     - 0 of 5,871
     - 0 of 3,151
     - partition 0 of 5,789; top 1 of 3,151 (``u_chan3/scan_in[1]``)
   * - floorplan, worst setup slack
     - 1.00
     - -5.433 ns
     - -0.073 ns
     - partition -5.433 ns; top -1.010 ns
   * - placement, worst setup slack
     - 0.85
     - -0.238 ns
     - +0.578 ns
     - partition -0.150 ns; top +0.547 ns
   * - clock tree, worst setup slack before its repair
     - 0.75
     - -3.487 ns
     - -0.034 ns
     - partition -3.332 ns; top +0.108 ns
   * - global route, worst setup slack
     - 0.15
     - -0.219 ns
     - -3.460 ns, before its repair
     - partition -0.044 ns; top -0.260 ns
   * - sign-off, worst setup slack at the slow corner
     - 0
     - +0.067 ns
     - +0.513 ns
     - partition -0.074 ns; top -0.024 ns

The specification's rule held in runs 019 and 026 and failed at the top in run 028 on one endpoint, a scan input into P3 that the ECO slowed with a delay cell after global route. The stage figures are the worst slack that the flow's metrics record. Two of them are taken before the stage's repair: the tree's before the repair in ``flow/common/cts_post.tcl``, and the top's global route before the repair in ``flow/fde_top/grt_post.tcl`` (run 028: +0.09 ns after it). A stage margin is therefore not yet shown to hold stage by stage. In release 1.0 (run 030) the rule holds at both levels: 0 of 5,789 partition endpoints and 0 of 3,162 top endpoints that met the global-route margin miss sign-off, with sign-off's worst setup slack +0.082 ns at the partition and +0.460 ns at the top. Run 032 gives 0 of 5,789 and 0 of 3,161, with +0.082 and +0.279 ns.

Timing abstract against the partition's own timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off times the partitions through their views. We compare the views with the partition's own sign-off in two ways: the mean register latency that the views write for each corner against the mean clock arrival that the partition's sign-off measures, and the top's sign-off on the views against flat timing of the whole design from both netlists and extractions (``scripts/flat_timing.sh``). Run 019's views were written from the nominal extraction. Run 028's are the first from each corner's scaled extraction.

.. list-table::
   :header-rows: 1
   :widths: 16 22 24 14 24

   * - Corner
     - View latency, run 019 (ns)
     - Partition sign-off mean, run 019 (ns)
     - Difference
     - Run 028: view, sign-off, difference
   * - slow
     - 2.085
     - 2.125
     - -40 ps
     - 2.083, 2.083, 0 ps
   * - typical
     - 1.378
     - 1.378
     - 0 ps
     - 1.320, 1.320, 0 ps
   * - fast
     - 0.979
     - 0.958
     - +21 ps
     - 0.893, 0.893, 0 ps

The slow and fast differences go the way that the unscaled capacitance predicts.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Check, run 026 on run 019
     - Top sign-off on the views
     - Flat timing
     - Run 028: top sign-off, flat timing
   * - setup, ``func``, slow
     - +0.513 ns
     - +0.067 ns, inside a partition (the partition's own sign-off: +0.067 ns)
     - -0.024 ns, -0.606 ns (both through the ECO's delay cell on ``scan_in[7]`` into P3)
   * - setup, ``shift``, slow
     - +2.776 ns
     - +0.855 ns
     - +3.155 ns, +1.268 ns
   * - hold, both modes, fast
     - +0.033 ns (``u_est.rsp_data[58]`` into P0)
     - +0.015 ns (``u_fwd_arb.slot1_q[112]`` to ``scan_out[9]``)
     - +0.024 ns, +0.042 ns

Flat timing passed in both modes at both corners, and where it finds a partition's path worst it agrees with the partition's own sign-off. The worst hold endpoints of the two differ, so these rows do not compare one path. In run 028 the views were no longer exact. ``scripts/abstract_compare.py`` times the partition's boundary paths in a session of its own on the view's own inputs, one corner at a time, and compares every arc of the view with them. Run 028's views differed by up to -0.311 ns at the slow corner, -0.177 ns at the typical and -0.110 ns at the fast (``rsp_data[46]`` hold, means -0.043, -0.026 and -0.017 ns), with the views optimistic for the top. Three causes were found: the SDC's driving cell at every input counted into the view's arcs, its 10 fF output load was counted again at the top, and the views carry no on-chip variation on their setup and hold arcs. The first two are fixed (``011b3ff``). On run 029's views, clock-to-output and latency agreed within 0.3 ps, and setup and hold stayed optimistic by the missing on-chip variation: a mean of 0.115 to 0.119 ns at the slow corner and 0.049 to 0.050 ns at the fast, worst -0.269 ns (``rst_n`` setup, slow). The latencies agree, since the partition's sign-off and the views both take the mean over the same registers.

OpenSTA's ``write_timing_model`` leaves the derates out altogether: the slow view came out byte for byte the same with them at 1.0. Since ``5bded51`` the view's session moves each input's setup and hold values by what the derates add to its worst check, counted from the pin, one data edge at a time. On run 029's partition the shifts reach 0.269 ns at the slow corner and 0.098 ns at the fast, and ``scripts/abstract_compare.py`` then passes at every corner, every arc within 0.3 ps. That comparison now shares its method with the correction, so it shows that the correction is applied as meant rather than that it is right. The top's sign-off on run 029's top with these views fails hold at the fast corner by 0.010 ns on ``u_est.rsp_data[26]`` into P3, where flat timing gives +0.036 ns on the same path. The view takes every input at a sharp edge, while the top drives that pin with a 0.171 ns slew, which slows the first gate inside the partition. The views with on-chip variation are therefore pessimistic for hold wherever the top's edge is slow, and the top that they are used for has to repair that margin. Run 032 is the first full run on these views: ``scripts/abstract_compare.py`` passes at every corner (every arc within 0.3 ps), the top's ECO found hold at -0.05 ns on the routed database and added 61 hold buffers (run 030: 34), and the top's sign-off on the views and flat timing agree on both worst paths: setup +0.279 ns on the same path inside the top, hold +0.039 ns on the views (``spec1_valid`` into P1, ``shift``) against +0.041 ns flat (the pilot SRAM's address, which sign-off also gives at +0.041 ns in ``func``).
