# Top level fde_top, included by the Makefile

TOP_WORK ?= build/fde_top
TOP_VARIANT ?= base
TOP_RESULTS := $(TOP_WORK)/results/$(PLATFORM)/fde_top/$(TOP_VARIANT)
TOP_LOGS := $(TOP_WORK)/logs/$(PLATFORM)/fde_top/$(TOP_VARIANT)
TOP_REPORTS := $(TOP_WORK)/reports/$(PLATFORM)/fde_top/$(TOP_VARIANT)
TOP_STAMPS := $(TOP_WORK)/stamps/$(TOP_VARIANT)
TOP_SDC := constraints/fde_top.func.sdc
TOP_CHAN_VIEWS ?= $(CHAN_WORK)/abstract
TOP_CHAN_LEF = $(TOP_CHAN_VIEWS)/fde_chan.route.lef
TOP_CHAN_FILES = $(TOP_CHAN_LEF) $(foreach corner,slow typ fast,$(TOP_CHAN_VIEWS)/fde_chan_$(corner).lib) \
  $(TOP_CHAN_VIEWS)/fde_chan_clock_slow.txt $(TOP_CHAN_VIEWS)/fde_chan_metal5.txt

# Sources as the design file lists them, less the partition, which comes as a macro
TOP_VERILOG_FILES ?= $(filter-out rtl/fde_chan%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

# Timing views of the routed partition for the clock tree and later stages
# The tree's views gave a lower clock latency than the routed partition's, and the top
# balanced to them missed hold at the fast corner by 0.25 ns on the partitions' inputs
# (run 011). The placement keeps the tree's views, so that the top can start early.
TOP_CHAN_TIMING ?= $(CHAN_WORK)/views
TOP_CHAN_TIMING_FILES = $(foreach corner,slow typ fast,$(TOP_CHAN_TIMING)/fde_chan_$(corner).lib) \
  $(TOP_CHAN_TIMING)/fde_chan_clock_slow.txt $(TOP_CHAN_TIMING)/fde_chan.route.lef

top_orfs = $(call orfs,$(TOP_WORK),flow/fde_top/config.mk,$(TOP_CORES)) -j1 ROOT=$(ROOT) FLOW_VARIANT=$(TOP_VARIANT) \
  TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)" TOP_CHAN_VIEWS=$(abspath $(1)) CHAN_GDS=$(abspath $(CHAN_RESULTS)/6_final.gds)
TOP_ORFS = $(call top_orfs,$(TOP_CHAN_VIEWS))
TOP_ORFS_ROUTED = $(call top_orfs,$(TOP_CHAN_TIMING))
TOP_SETTINGS := flow/common/common.mk flow/common/synth.mk flow/fde_top/config.mk $(SETUP_TOP)
TOP_SLOW_LIBS = $(STDCELL_LIB_SLOW) $(call sram_libs,$(SRAM_STORE),$(SRAM_SLOW)) $(TOP_CHAN_VIEWS)/fde_chan_slow.lib

.PHONY: top-picture top-synth top-floorplan top-place top-dplace top-cts top-grt top-route top-eco top-final top-check top-check-selftest clean-top

# The partition's views are built first: each views folder has a stamp of its name
$(TOP_STAMPS)/synth.sha: $(SETUP_OUTPUTS) $(CHAN_STAMPS)/$(notdir $(TOP_CHAN_VIEWS)).done FORCE
	@for file in $(TOP_CHAN_FILES); do test -f $$file || { echo "missing partition view $$file"; exit 1; }; done
	$(call checksum,$(TOP_VERILOG_FILES) $(TOP_SDC) $(TOP_SETTINGS) $(TOP_CHAN_LEF))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sha
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	grep -A3 "Chip area\|Number of cells" $(TOP_REPORTS)/synth_stat.txt | tail -8
	touch $@

$(TOP_STAMPS)/floorplan.sha: $(TOP_STAMPS)/synth.done FORCE
	$(call checksum,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_SETTINGS) $(TOP_CHAN_LEF) $(TOP_CHAN_VIEWS)/fde_chan_metal5.txt \
	  flow/fde_top/floorplan.tcl flow/fde_top/macros.tcl flow/fde_top/metal5_listing.tcl flow/fde_top/pins.tcl flow/fde_top/pdn.tcl flow/fde_top/pdn_unblock.tcl \
	  flow/fde_top/make_tracks.tcl flow/fde_top/fastroute.tcl)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sha
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_STAMPS)/place.sha: $(TOP_STAMPS)/floorplan.done FORCE
	$(call checksum,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_SETTINGS) $(TOP_CHAN_FILES) \
	  flow/fde_top/port_buffers.tcl flow/common/supply.tcl)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sha
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP_STAMPS)/dplace.sha: $(TOP_STAMPS)/place.done FORCE
	$(call checksum,$(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_SETTINGS) flow/common/supply.tcl flow/common/spares.tcl flow/common/place_repair.tcl \
	  flow/common/detail_place.tcl flow/common/scan_stitch.tcl flow/fde_top/report_place.tcl)

$(TOP_STAMPS)/dplace.done: $(TOP_STAMPS)/dplace.sha
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	REPORT_ODB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(TOP_SDC) REPORT_LIBERTY="$(TOP_SLOW_LIBS)" \
	  REPORT_RC=$(SETUP_DIR)/layer_rc_top.tcl REPORT_MARGINS=$(SETUP_DIR)/margins.mk \
	  REPORT_FASTROUTE=flow/fde_top/fastroute.tcl REPORT_CONGESTION=$(TOP_REPORTS)/3_place_congestion.rpt \
	  MIN_ROUTING_LAYER=$$(sed -n 's/^SETUP_TOP_MIN_LAYER := //p' $(SETUP_DIR)/layers.mk) \
	  MAX_ROUTING_LAYER=$$(sed -n 's/^SETUP_TOP_MAX_LAYER := //p' $(SETUP_DIR)/layers.mk) \
	  openroad -no_init -threads $(TOP_CORES) -exit flow/fde_top/report_place.tcl 2>&1 | tee $(TOP_LOGS)/report_place.log
	touch $@

$(TOP_STAMPS)/cts.sha: $(TOP_STAMPS)/dplace.done $(CHAN_STAMPS)/views.done FORCE
	$(call checksum,$(TOP_RESULTS)/3_place.odb $(TOP_SETTINGS) $(TOP_CHAN_TIMING_FILES) flow/fde_top/cts.mk \
	  flow/common/clock.mk flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/check_clock_cells.tcl)

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sha
	$(TOP_ORFS_ROUTED) do-4_1_cts do-4_cts
	$(call clock_cells_check,$(TOP_RESULTS)/4_cts.odb,$(TOP_SLOW_LIBS)) 2>&1 | tee $(TOP_LOGS)/check_clock_cells.log
	touch $@

$(TOP_STAMPS)/grt.sha: $(TOP_STAMPS)/cts.done FORCE
	$(call checksum,$(TOP_RESULTS)/4_cts.odb $(TOP_SETTINGS) $(TOP_CHAN_TIMING_FILES) flow/fde_top/route.mk flow/fde_top/grt_pre.tcl flow/fde_top/grt_post.tcl flow/fde_top/edge_diodes.tcl flow/fde_top/fastroute.tcl)

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sha
	$(TOP_ORFS_ROUTED) do-5_1_grt
	touch $@

$(TOP_STAMPS)/route.sha: $(TOP_STAMPS)/grt.done FORCE
	$(call checksum,$(TOP_RESULTS)/5_1_grt.odb $(TOP_SETTINGS) flow/fde_top/route.mk)

# The route stage ends with the fillers (5_3_fillcell.odb); the ECO writes 5_route.odb
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sha
	$(TOP_ORFS_ROUTED) do-5_2_route do-5_3_fillcell do-5_route.sdc
	touch $@

# ECO on the routed database (flow/common/eco.tcl): the last slew and hold misses, on the
# extraction with each corner's capacitance scaled by the set-up's RC corners
# (flow/setup/wires.py), as sign-off's corners scale theirs, and with every unchanged
# cell locked. The hold margin covers the difference between the repair's estimate and
# the routed result; the stage's report runs in a session of its own.
TOP_ECO = CORNERS="slow typ fast" ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.06 ECO_MAX_MOVE=250 ECO_CAPACITANCE_SCALE="$(ECO_RC_SCALE)" \
  ECO_CLOCK_SLEW_NS=0.145 ECO_CLOCK_SLEW_SCENE=typ \
  ECO_POST_REPAIR_TCL=$(ROOT)/flow/fde_top/eco_repair.tcl

# The settings' paths are keyed from the checkout's root, as the files' are, so that a
# checkout laid anew at another path keeps the stage (run 035 found them absolute)
$(TOP_STAMPS)/eco.sha: $(TOP_STAMPS)/route.done FORCE
	$(call checksum,$(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_SETTINGS) $(TOP_CHAN_TIMING_FILES) \
	  flow/fde_top/route.mk flow/common/eco.tcl flow/common/eco_lib.tcl flow/common/eco_report.tcl flow/common/eco_slew.tcl \
	  flow/fde_top/eco_repair.tcl flow/fde_top/edge_diodes.tcl flow/common/eco_rounds.sh,$(subst $(ROOT)/,,$(TOP_ECO)) $(ECO_ROUNDS) $(ECO_ROUND_TARGET_NS))

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sha
	@test -n "$(ECO_RC_SCALE)" || { echo "no RC corners from flow/setup/wires.py"; exit 1; }
	bash flow/common/eco_rounds.sh $(TOP_RESULTS) $(ECO_ROUNDS) $(ECO_ROUND_TARGET_NS) $(TOP_ORFS_ROUTED) $(TOP_ECO)
	touch $@

# The partitions' GDS comes in at the merge
$(TOP_STAMPS)/final.sha: $(TOP_STAMPS)/eco.done $(CHAN_STAMPS)/final.done FORCE
	$(call checksum,$(TOP_RESULTS)/5_route.odb $(TOP_SETTINGS) flow/fde_top/route.mk flow/fde_top/final_pre.tcl flow/fde_top/metal5_listing.tcl \
	  $(CHAN_RESULTS)/6_final.gds)

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sha
	$(TOP_ORFS_ROUTED) PRE_FINAL_REPORT_TCL=$(ROOT)/flow/fde_top/final_pre.tcl do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-eco: $(TOP_STAMPS)/eco.done
top-final: $(TOP_STAMPS)/final.done
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-dplace: $(TOP_STAMPS)/dplace.done

# Floorplan and scan targets of the placed top
top-check: $(TOP_STAMPS)/dplace.done
	python3 scripts/check_floorplan.py --level top --odb $(TOP_RESULTS)/3_place.odb

# The check must fail on a damaged copy of the floorplan
top-check-selftest: $(TOP_STAMPS)/floorplan.done
	python3 scripts/check_floorplan.py --level top --odb $(TOP_RESULTS)/2_floorplan.odb \
	  --selftest $(TOP_WORK)/selftest

clean-top:
	rm -rf $(TOP_WORK)

top-picture: $(TOP_STAMPS)/final.done
	$(call picture,$(TOP_RESULTS)/6_final.odb,runs/fde_top_routed.png,12)
