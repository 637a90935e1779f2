# Hornpipe-FDE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := handoff

include flow/common/common.mk

# ECO rounds on each level's routed database (flow/common/eco_rounds.sh): another round
# follows while the worst setup or hold slack on the round's own extraction is under the
# target, which leaves room for the difference to sign-off's extraction (4 ps on run 043's
# partition) and for the top's wiring over a copy (5.5 ps on P2 in run 043's flat timing)
ECO_ROUNDS := 3
ECO_ROUND_TARGET_NS := 0.01

# RC corners of the set-up (flow/setup/wires.py), as pairs of corner and capacitance
# factor, for the ECO's extraction
ECO_RC_SCALE := $(shell cd flow/setup && python3 -c 'import wires; print(" ".join(f"{c} {s}" for c, s in wires.CORNER_CAPACITANCE.items()))')

.PHONY: help handoff signoff chan-signoff ci link-wait setup chan-synth chan-floorplan chan-place chan-dplace chan-cts chan-grt chan-route chan-eco chan-final chan-abstract-placed chan-views chan-abstract abstract-compare chan-trials chan-picture clean-chan FORCE

help:
	@echo "make                  both levels to GDS, and the hand-off views in build/handoff"
	@echo "make signoff          everything from a clean checkout, then signoff and the project's own target scripts"
	@echo "make ci               checks of every landing (function, partition placement, early sign-off)"
	@echo "make link-wait        B bin latency behind a short pilot and after a cut packet, at C = 6 and 4"
	@echo "make setup            kit set-up in build/setup"
	@echo "make chan-synth       synthesis of fde_chan"
	@echo "make chan-floorplan   floorplan, pins, macros and power grid of fde_chan"
	@echo "make chan-place       fde_chan through global placement, with its checks"
	@echo "make chan-dplace      fde_chan through detailed placement, with its report"
	@echo "make chan-abstract    placed LEF and Liberty of fde_chan"
	@echo "make abstract-compare fde_chan's routed views against its own timing at each corner"
	@echo "make top-route        fde_top through detailed routing and fill"
	@echo "make top-eco          ECO on the routed top: the last slew and hold misses, every other cell locked"
	@echo "make top-final        fde_top's final database, reports and GDS"
	@echo "make eco              the patches in eco/ as an ECO on the routed partition, and the top's GDS merged again"
	@echo "make eco-handoff      the ECO's hand-off views in build/eco/handoff"

# Checks of every landing, as .ci/run calls them
ci:
	bash scripts/ci.sh

# B bin latency behind a short pilot and after a cut packet, at C = 6 and 4
link-wait:
	bash scripts/link_wait.sh

# Kit set-up

SETUP_INPUTS := $(STDCELL_LIB_SLOW) $(KIT_PLATFORM_DIR)/config.mk $(TECH_LEF_FILE) $(RCX_RULES_FILE) \
  flow/setup/cells.tcl flow/setup/wires.py

$(SETUP_DIR)/inputs.sha: FORCE
	$(call checksum,$(SETUP_INPUTS))

$(SETUP_OUTPUTS) &: $(SETUP_DIR)/inputs.sha
	SETUP_LIBERTY=$(STDCELL_LIB_SLOW) SETUP_PLATFORM_CONFIG=$(KIT_PLATFORM_DIR)/config.mk \
	  SETUP_OUT=$(SETUP_DIR)/cells.mk openroad -no_init -exit flow/setup/cells.tcl
	python3 flow/setup/wires.py --tech-lef $(TECH_LEF_FILE) --rules $(RCX_RULES_FILE) --out $(SETUP_DIR)
	touch $(SETUP_OUTPUTS)

setup: $(SETUP_OUTPUTS)

# Channel partition

CHAN_WORK ?= build/fde_chan
CHAN_VARIANT ?= base
CHAN_RESULTS := $(CHAN_WORK)/results/$(PLATFORM)/fde_chan/$(CHAN_VARIANT)
CHAN_LOGS := $(CHAN_WORK)/logs/$(PLATFORM)/fde_chan/$(CHAN_VARIANT)
CHAN_STAMPS := $(CHAN_WORK)/stamps/$(CHAN_VARIANT)
CHAN_SDC := constraints/fde_chan.func.sdc

# Sources as the design file lists them
CHAN_VERILOG_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fde_chan.json)

# The flow's own targets of one stage run in order, also under make -j
CHAN_ORFS = $(call orfs,$(CHAN_WORK),flow/fde_chan/config.mk,$(CHAN_CORES)) -j1 ROOT=$(ROOT) \
  FLOW_VARIANT=$(CHAN_VARIANT) CHAN_VERILOG_FILES="$(CHAN_VERILOG_FILES)"
CHAN_SYNTH_SETTINGS := flow/common/common.mk flow/common/synth.mk flow/fde_chan/synth.mk $(SETUP_DIR)/cells.mk $(SETUP_DIR)/margins.mk
CHAN_SETTINGS := $(CHAN_SYNTH_SETTINGS) flow/fde_chan/config.mk $(SETUP_CHAN)
CHAN_SLOW_LIBS := $(STDCELL_LIB_SLOW) $(call sram_libs,$(SRAM_STORE) $(SRAM_BANK),$(SRAM_SLOW))

clock_cells_check = CHECK_ODB=$(1) CHECK_LIBERTY="$(2)" \
  CHECK_CLOCK_BUFFERS="$$(sed -n 's/^SETUP_CLOCK_BUFFERS := //p' $(SETUP_DIR)/cells.mk)" \
  openroad -no_init -exit flow/common/check_clock_cells.tcl

chan_check = CHECK_STAGE=$(1) CHECK_ASYNC_PORTS=rst_n CHECK_ODB=$(CHAN_RESULTS)/$(2) CHECK_SDC=$(CHAN_SDC) \
  CHECK_LIBERTY="$(CHAN_SLOW_LIBS)" openroad -no_init -exit flow/common/check_stage.tcl \
  2>&1 | tee $(CHAN_LOGS)/check_$(1).log

$(CHAN_STAMPS)/synth.sha: $(SETUP_OUTPUTS) FORCE
	@test -n "$(CHAN_VERILOG_FILES)" || { echo "no sources for fde_chan"; exit 1; }
	$(call checksum,$(CHAN_VERILOG_FILES) $(CHAN_SYNTH_SETTINGS),$(shell grep -- -period $(CHAN_SDC)))

$(CHAN_STAMPS)/synth.done: $(CHAN_STAMPS)/synth.sha
	$(CHAN_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	grep -A3 "Chip area\|Number of cells" $(CHAN_WORK)/reports/$(PLATFORM)/fde_chan/$(CHAN_VARIANT)/synth_stat.txt | tail -8
	touch $@

$(CHAN_STAMPS)/floorplan.sha: $(CHAN_STAMPS)/synth.done FORCE
	$(call checksum,$(CHAN_RESULTS)/1_2_yosys.v $(CHAN_SDC) $(CHAN_SETTINGS) flow/fde_chan/floorplan.tcl \
	  flow/fde_chan/macros.tcl flow/fde_chan/rows.tcl flow/fde_chan/link_anchors.tcl flow/fde_chan/pdn.tcl \
	  flow/common/make_tracks.tcl flow/common/fastroute.tcl flow/common/check_stage.tcl)

# Synthesis only needs the clock period, so later stages take the constraints afresh
$(CHAN_STAMPS)/floorplan.done: $(CHAN_STAMPS)/floorplan.sha
	cp $(CHAN_SDC) $(CHAN_RESULTS)/1_synth.sdc
	$(CHAN_ORFS) do-floorplan
	$(call chan_check,floorplan,2_floorplan.odb)
	touch $@

$(CHAN_STAMPS)/place.sha: $(CHAN_STAMPS)/floorplan.done FORCE
	$(call checksum,$(CHAN_RESULTS)/2_floorplan.odb $(CHAN_SETTINGS) flow/common/supply.tcl flow/fde_chan/place_release.tcl)

$(CHAN_STAMPS)/place.done: $(CHAN_STAMPS)/place.sha
	$(CHAN_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call chan_check,place,3_3_place_gp.odb)
	touch $@

$(CHAN_STAMPS)/dplace.sha: $(CHAN_STAMPS)/place.done FORCE
	$(call checksum,$(CHAN_RESULTS)/3_3_place_gp.odb $(CHAN_SETTINGS) flow/common/supply.tcl \
	  flow/common/spares.tcl flow/common/place_repair.tcl flow/common/detail_place.tcl flow/common/scan_stitch.tcl flow/fde_chan/report_place.tcl)

$(CHAN_STAMPS)/dplace.done: $(CHAN_STAMPS)/dplace.sha
	$(CHAN_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call chan_check,dplace,3_place.odb)
	REPORT_ODB=$(CHAN_RESULTS)/3_place.odb REPORT_SDC=$(CHAN_SDC) REPORT_LIBERTY="$(CHAN_SLOW_LIBS)" \
	  REPORT_RC=$(SETUP_DIR)/layer_rc_chan.tcl REPORT_MARGINS=$(SETUP_DIR)/margins.mk \
	  openroad -no_init -threads $(CHAN_CORES) -exit flow/fde_chan/report_place.tcl 2>&1 | tee $(CHAN_LOGS)/report_place.log
	touch $@

$(CHAN_STAMPS)/cts.sha: $(CHAN_STAMPS)/dplace.done FORCE
	$(call checksum,$(CHAN_RESULTS)/3_place.odb $(CHAN_SETTINGS) flow/fde_chan/cts.mk flow/common/clock.mk \
	  flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/check_clock_cells.tcl)

$(CHAN_STAMPS)/cts.done: $(CHAN_STAMPS)/cts.sha
	$(CHAN_ORFS) do-4_1_cts do-4_cts
	$(call chan_check,cts,4_cts.odb)
	$(call clock_cells_check,$(CHAN_RESULTS)/4_cts.odb,$(CHAN_SLOW_LIBS)) 2>&1 | tee $(CHAN_LOGS)/check_clock_cells.log
	touch $@

$(CHAN_STAMPS)/grt.sha: $(CHAN_STAMPS)/cts.done FORCE
	$(call checksum,$(CHAN_RESULTS)/4_cts.odb $(CHAN_SETTINGS) flow/fde_chan/route.mk flow/common/fastroute.tcl)

$(CHAN_STAMPS)/grt.done: $(CHAN_STAMPS)/grt.sha
	$(CHAN_ORFS) do-5_1_grt
	touch $@

$(CHAN_STAMPS)/route.sha: $(CHAN_STAMPS)/grt.done FORCE
	$(call checksum,$(CHAN_RESULTS)/5_1_grt.odb $(CHAN_SETTINGS) flow/fde_chan/route.mk)

# The route stage ends with the fillers (5_3_fillcell.odb); the ECO writes 5_route.odb
$(CHAN_STAMPS)/route.done: $(CHAN_STAMPS)/route.sha
	$(CHAN_ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc
	touch $@

# ECO on the routed database (flow/common/eco.tcl), as at the top: the last slew, setup
# and hold misses on the extraction scaled for each corner, every unchanged cell locked.
# Each round routes every net again, and two rounds on run 043's partition moved its
# worst path by 0.09 ns, so the setup repair aims at 0.1 ns; nets over 1.0 ns of slew
# are buffered ahead of it (a one-size cell drove 97 fF in that path). Register clock
# pins are held to 145 ps at the typical corner, under sign-off's 150 ps, in the slew rounds.
CHAN_ECO = CORNERS="slow typ fast" ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.06 ECO_MAX_MOVE=100 ECO_CLOCK_SLEW_NS=0.145 ECO_CLOCK_SLEW_SCENE=typ \
  ECO_TIMING_SLEW_NS=1.0 ECO_CAPACITANCE_SCALE="$(ECO_RC_SCALE)"

$(CHAN_STAMPS)/eco.sha: $(CHAN_STAMPS)/route.done FORCE
	$(call checksum,$(CHAN_RESULTS)/5_3_fillcell.odb $(CHAN_RESULTS)/5_1_grt.sdc $(CHAN_SETTINGS) flow/fde_chan/route.mk \
	  flow/common/eco.tcl flow/common/eco_lib.tcl flow/common/eco_report.tcl flow/common/eco_slew.tcl flow/common/eco_rounds.sh,$(CHAN_ECO) $(ECO_ROUNDS) $(ECO_ROUND_TARGET_NS))

$(CHAN_STAMPS)/eco.done: $(CHAN_STAMPS)/eco.sha
	@test -n "$(ECO_RC_SCALE)" || { echo "no RC corners from flow/setup/wires.py"; exit 1; }
	bash flow/common/eco_rounds.sh $(CHAN_RESULTS) $(ECO_ROUNDS) $(ECO_ROUND_TARGET_NS) $(CHAN_ORFS) $(CHAN_ECO)
	touch $@

$(CHAN_STAMPS)/final.sha: $(CHAN_STAMPS)/eco.done FORCE
	$(call checksum,$(CHAN_RESULTS)/5_route.odb $(CHAN_SETTINGS))

# The SRAMs' layout joins the partition's at the merge
$(CHAN_STAMPS)/final.done: $(CHAN_STAMPS)/final.sha
	$(CHAN_ORFS) ADDITIONAL_GDS="$(foreach macro,$(SRAM_STORE) $(SRAM_BANK),$(SRAM_DIR)/gds/$(macro).gds)" \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

chan-synth: $(CHAN_STAMPS)/synth.done
chan-floorplan: $(CHAN_STAMPS)/floorplan.done
chan-place: $(CHAN_STAMPS)/place.done
chan-dplace: $(CHAN_STAMPS)/dplace.done
chan-cts: $(CHAN_STAMPS)/cts.done
chan-grt: $(CHAN_STAMPS)/grt.done
chan-route: $(CHAN_STAMPS)/route.done
chan-eco: $(CHAN_STAMPS)/eco.done
chan-final: $(CHAN_STAMPS)/final.done

# Partition views for the top level, one session for each corner
# abstract_placed comes from the legal placement (CI's top synthesis), abstract from
# the built tree (the top's layout), and views from the routed partition with its
# extracted parasitics (sign-off, flat timing and hand-off).
ABSTRACT_CORNERS := slow typ fast
abstract_libs = $(if $(filter slow,$(1)),$(CHAN_SLOW_LIBS),$(if $(filter typ,$(1)),$(STDCELL_LIB_TYP) \
  $(call sram_libs,$(SRAM_STORE) $(SRAM_BANK),$(SRAM_TYP)),$(STDCELL_LIB_FAST) $(call sram_libs,$(SRAM_STORE) $(SRAM_BANK),$(SRAM_FAST))))

# $(1) views name, $(2) stamp it follows, $(3) database, $(4) parasitics (empty: estimated)
# Each corner's view reads the extraction with its capacitance scaled as sign-off
# scales it at that corner (flow/common/corner_spef.py).
define chan_views
$$(CHAN_STAMPS)/$(1).sha: $$(CHAN_STAMPS)/$(2).done FORCE
	$$(call checksum,$$(CHAN_RESULTS)/$(3) $(if $(4),$$(CHAN_RESULTS)/$(4)) $$(CHAN_SDC) $$(SETUP_DIR)/layer_rc_chan.tcl \
	  flow/fde_chan/abstract.tcl flow/common/corner_spef.py)

$$(CHAN_STAMPS)/$(1).done: $$(CHAN_STAMPS)/$(1).sha
	mkdir -p $$(CHAN_WORK)/$(1)
	$(if $(4),python3 flow/common/corner_spef.py $$(CHAN_RESULTS)/$(4) --out $$(CHAN_WORK)/$(1)/fde_chan)
	$$(foreach corner,$$(ABSTRACT_CORNERS),ABSTRACT_CORNER=$$(corner) ABSTRACT_LIBERTY="$$(call abstract_libs,$$(corner))" \
	  ABSTRACT_ODB=$$(CHAN_RESULTS)/$(3) ABSTRACT_SPEF=$(if $(4),$$(CHAN_WORK)/$(1)/fde_chan_$$(corner).spef) ABSTRACT_SDC=$$(CHAN_SDC) \
	  ABSTRACT_RC=$$(SETUP_DIR)/layer_rc_chan.tcl ABSTRACT_OUT=$$(CHAN_WORK)/$(1) \
	  openroad -no_init -threads $$(CHAN_CORES) -exit flow/fde_chan/abstract.tcl 2>&1 | tee $$(CHAN_LOGS)/$(1)_$$(corner).log;)
	touch $$@
endef

# An ECO's partition takes its views from the ECO's final stage (flow/eco/eco.mk)
ifneq ($(CHAN_VARIANT),eco)
$(eval $(call chan_views,abstract_placed,dplace,3_place.odb,))
$(eval $(call chan_views,abstract,cts,4_cts.odb,))
$(eval $(call chan_views,views,final,6_final.odb,6_final.spef))
else
$(eval $(call chan_views,views,eco_final,6_final.odb,6_final.spef))
endif

chan-abstract-placed: $(CHAN_STAMPS)/abstract_placed.done
chan-abstract: $(CHAN_STAMPS)/abstract.done
chan-views: $(CHAN_STAMPS)/views.done

# Routed views against the partition's own timing, one session for each corner on the
# inputs that wrote the view. It reads the built views and builds nothing itself.
ABSTRACT_COMPARE_WORK ?= $(CHAN_WORK)/abstract_compare
abstract-compare:
	python3 scripts/abstract_compare.py --odb $(CHAN_RESULTS)/6_final.odb --views $(CHAN_WORK)/views --sdc $(CHAN_SDC) \
	  $(foreach corner,$(ABSTRACT_CORNERS),--liberty $(corner) $(call abstract_libs,$(corner))) --work $(ABSTRACT_COMPARE_WORK)

# Size trials of CYCLES_PER_BIN: the package is copied with the value changed,
# and each value is synthesized as its own variant
CHAN_TRIAL_VALUES := 4 5 6
CHAN_TRIAL_DIR := build/trials

chan-trials: setup
	for value in $(CHAN_TRIAL_VALUES); do \
	  mkdir -p $(CHAN_TRIAL_DIR)/c$$value; \
	  sed -E "s/(CYCLES_PER_BIN = )[0-9]+/\1$$value/" rtl/fde_pkg.sv > $(CHAN_TRIAL_DIR)/c$$value/fde_pkg.sv; \
	  $(MAKE) --no-print-directory chan-synth CHAN_VARIANT=trial_c$$value \
	    CHAN_VERILOG_FILES="$(subst rtl/fde_pkg.sv,$(CHAN_TRIAL_DIR)/c$$value/fde_pkg.sv,$(CHAN_VERILOG_FILES))" \
	    > $(CHAN_TRIAL_DIR)/c$$value/synth.log 2>&1 & \
	done; \
	wait
	for value in $(CHAN_TRIAL_VALUES); do \
	  echo "CYCLES_PER_BIN $$value"; \
	  grep -E "^ +[0-9]+ .* cells$$|sg13g2_buf_|Chip area" \
	    $(CHAN_WORK)/reports/$(PLATFORM)/fde_chan/trial_c$$value/synth_stat.txt; \
	done

# Pictures for runs/, from a database of the flow
picture = PICTURE_ODB=$(abspath $(1)) PICTURE_PNG=$(abspath $(2)) PICTURE_RESOLUTION=$(3) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit flow/common/picture.tcl

chan-picture: $(CHAN_STAMPS)/final.done
	$(call picture,$(CHAN_RESULTS)/6_final.odb,runs/fde_chan_routed.png,2.5)

clean-chan:
	rm -rf $(CHAN_WORK)

FORCE:

# Top level
include flow/fde_top/top.mk

# ECO from the patches in eco/, run only by its own targets
include flow/eco/eco.mk

# Hand-off views of both levels (flow/handoff.mk): GDS, netlists, SPEF at each corner and
# SDC of each mode, and the partition's LEF and Liberty, each read back before it passes
HANDOFF ?= build/handoff
include flow/handoff.mk

handoff: $(CHAN_STAMPS)/views.done $(TOP_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

# Sign-off of both levels and the project's own target scripts; failures are listed
# in build/signoff/summary.txt and fail the target. The partition's route runs beside
# the top's placement, and its sign-off beside the top's later stages, so the
# partition's stages take 8 threads and the top's 6 at once.
chan-signoff: $(CHAN_STAMPS)/views.done
	bash scripts/signoff_all.sh chan

signoff:
	$(MAKE) --no-print-directory -j 3 chan-signoff top-final
	$(MAKE) --no-print-directory handoff
	bash scripts/signoff_all.sh top
