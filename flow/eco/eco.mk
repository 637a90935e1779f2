# Functional ECO on the released routed partition, from the patches in eco/, included by the Makefile

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl model tests tb
ECO_VARIANT := eco
ECO_CHAN_WORK := $(ECO_DIR)/fde_chan
ECO_TOP_WORK := $(ECO_DIR)/fde_top
ECO_CHAN_RESULTS := $(ECO_CHAN_WORK)/results/$(PLATFORM)/fde_chan/$(ECO_VARIANT)
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/$(PLATFORM)/fde_top/$(ECO_VARIANT)

# Released base layout, as this checkout builds it
RELEASE_CHAN_WORK ?= build/fde_chan
RELEASE_TOP_WORK ?= build/fde_top
RELEASE_CHAN_RESULTS := $(RELEASE_CHAN_WORK)/results/$(PLATFORM)/fde_chan/base
RELEASE_TOP_RESULTS := $(RELEASE_TOP_WORK)/results/$(PLATFORM)/fde_top/base

ECO_GOALS := eco-src eco-chan-synth eco-edits eco-chan eco-chan-views eco-top eco-top-gds eco eco-handoff eco-picture
.PHONY: $(ECO_GOALS)

# No patch, no ECO
# The check runs before any prerequisite, since the edits' stage would otherwise first
# bring the released layout up to date.
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ifeq ($(ECO_PATCHES),)
$(error no ECO to build: eco/ holds no patch (eco/*.patch))
endif
endif

# Patched copy of the released sources
# The checkout's own rtl/, model/, tests/ and tb/ stay as released, so that make still
# rebuilds the released layout unchanged.
$(ECO_DIR)/src.sha: FORCE
	$(call checksum,$(ECO_PATCHES) $(shell git ls-files $(ECO_TREES) 2>/dev/null || find $(ECO_TREES) -type f))

$(ECO_DIR)/src.done: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(patch);)
	touch $@

eco-src: $(ECO_DIR)/src.done

# Every ECO stage runs in a make of its own, with the partition and the top on their
# ECO work folders and the patched sources
ECO_CHAN_FILES = $(foreach file,$(CHAN_VERILOG_FILES),$(if $(filter rtl/%,$(file)),$(ECO_SRC)/$(file),$(file)))
eco_make = $(MAKE) --no-print-directory CHAN_WORK=$(ECO_CHAN_WORK) CHAN_VARIANT=$(ECO_VARIANT) \
  TOP_WORK=$(ECO_TOP_WORK) TOP_VARIANT=$(ECO_VARIANT) CHAN_VERILOG_FILES="$(ECO_CHAN_FILES)"

# Partition synthesis of the patched RTL, with the released layout's settings
eco-chan-synth: $(ECO_DIR)/src.done
	$(eco_make) chan-synth

# Cells to add and endpoints to move: the changed registers' fan-in cones of the patched
# synthesis, cut at every net that the released partition already carries
ECO_EDITS := $(ECO_DIR)/edits
ECO_CHAN_LEFS := $(TECH_LEF_FILE) $(KIT_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lefs,$(SRAM_STORE) $(SRAM_BANK))

$(ECO_EDITS)/edits.sha: $(CHAN_STAMPS)/final.done eco-chan-synth FORCE
	$(call checksum,$(RELEASE_CHAN_RESULTS)/6_final.odb $(ECO_CHAN_RESULTS)/1_2_yosys.v $(STDCELL_LIB_SLOW) \
	  flow/eco/netlist_dump.tcl flow/eco/eco_apply.tcl flow/eco/eco_cones.py)

$(ECO_EDITS)/edits.done: $(ECO_EDITS)/edits.sha
	NETLIST_INPUT=$(RELEASE_CHAN_RESULTS)/6_final.odb NETLIST_DUMP=$(ECO_EDITS)/release.dump \
	  openroad -no_init -exit flow/eco/netlist_dump.tcl > $(ECO_EDITS)/release_dump.log 2>&1
	NETLIST_INPUT=$(ECO_CHAN_RESULTS)/1_2_yosys.v NETLIST_LEFS="$(ECO_CHAN_LEFS)" NETLIST_TOP=fde_chan \
	  NETLIST_DUMP=$(ECO_EDITS)/patched.dump openroad -no_init -exit flow/eco/netlist_dump.tcl > $(ECO_EDITS)/patched_dump.log 2>&1
	python3 flow/eco/eco_cones.py --old $(ECO_EDITS)/release.dump --new $(ECO_EDITS)/patched.dump \
	  --liberty $(STDCELL_LIB_SLOW) --edits $(ECO_EDITS)/edits.json 2>&1 | tee $(ECO_EDITS)/edits.log
	touch $@

eco-edits: $(ECO_EDITS)/edits.done

# Partition ECO on the released routed database: the cones placed with every other cell
# locked (eco_chan.tcl), only the touched nets routed again, on the partition's signal
# layers Metal2 to Metal4, with every other wire held (eco_route.py), then checked and
# filled (eco_finish.tcl)
ECO_CHAN = CORNERS="slow typ fast" ECO_CAPACITANCE_SCALE="$(ECO_RC_SCALE)" ECO_EDITS_FILE=$(ROOT)/$(ECO_EDITS)/edits.json \
  ECO_FILLER_WINDOW=1 ECO_MAX_FANOUT=$$(sed -nE 's/^ *default_max_fanout *: *([0-9]+) *;.*/\1/p' $(STDCELL_LIB_SLOW)) \
  ECO_FANOUT_BUFFER=sg13g2_buf_2

# The ECO'd partition's LEF (pins and obstructions) and its Metal5 listing must equal
# the released ones, since the top's database stays the released one and reads them
ECO_SAME_VIEWS := fde_chan.lef fde_chan_metal5.txt

eco-chan: eco-edits
	$(eco_make) eco-chan-views
	for view in $(ECO_SAME_VIEWS); do \
	  if cmp -s $(RELEASE_CHAN_WORK)/views/$$view $(ECO_CHAN_WORK)/views/$$view; then \
	    echo "same as released: $$view"; \
	  else \
	    echo "differs from released: $$view"; diff $(RELEASE_CHAN_WORK)/views/$$view $(ECO_CHAN_WORK)/views/$$view | head -20; \
	  fi; \
	done | tee $(ECO_DIR)/views_compare.txt
	! grep -q '^differs' $(ECO_DIR)/views_compare.txt

ifeq ($(CHAN_VARIANT),$(ECO_VARIANT))
# Edits and placement of the new cells (eco_chan.tcl), then the pin-access screen
# against the wires that stay (eco_access.py, first tried on a pin covered on purpose)
ECO_ACCESS = ECO_ACCESS_IN=$(CHAN_RESULTS)/6_0_eco_edited.odb ECO_ACCESS_ADDED=$(CHAN_RESULTS)/6_0_eco_added.txt \
  ECO_ACCESS_FILLERS="$$(sed -n 's/^export FILL_CELLS = //p' flow/fde_chan/route.mk)" ECO_ACCESS_OUT=$(CHAN_RESULTS)/6_0_eco_placed.odb \
  ECO_ACCESS_DEF=$(CHAN_RESULTS)/6_0_eco_placed.def

# The settings' paths are keyed from the checkout's root, as the files' are, so that a
# checkout laid anew at another path keeps the ECO's stages (run 035 found them absolute)
$(CHAN_STAMPS)/eco_place.sha: FORCE
	$(call checksum,$(ECO_EDITS)/edits.json $(RELEASE_CHAN_RESULTS)/6_final.odb $(RELEASE_CHAN_RESULTS)/6_final.sdc \
	  $(CHAN_SETTINGS) flow/eco/eco_chan.tcl flow/eco/eco_apply.tcl flow/common/eco_lib.tcl flow/eco/eco_access.py \
	  flow/eco/eco_route.py,$(subst $(ROOT)/,,$(ECO_CHAN) $(ECO_ACCESS)))

$(CHAN_STAMPS)/eco_place.done: $(CHAN_STAMPS)/eco_place.sha
	mkdir -p $(CHAN_RESULTS) $(CHAN_LOGS)
	cp $(RELEASE_CHAN_RESULTS)/6_final.odb $(CHAN_RESULTS)/6_0_release.odb
	cp $(RELEASE_CHAN_RESULTS)/6_final.sdc $(CHAN_RESULTS)/6_0_release.sdc
	$(CHAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco/eco_chan.tcl RUN_LOG_NAME_STEM=6_0_eco $(ECO_CHAN)
	$(ECO_ACCESS) ECO_ACCESS_SELFTEST=1 openroad -python -exit flow/eco/eco_access.py 2>&1 \
	  | tee $(CHAN_LOGS)/6_0_eco_access_selftest.log
	$(ECO_ACCESS) openroad -python -exit flow/eco/eco_access.py 2>&1 | tee $(CHAN_LOGS)/6_0_eco_access.log
	touch $@

# Route of the touched nets in a scratch session, every other wire held (eco_route.py).
# Its wire copy is first tried on every signal wire of the released partition.
eco_chan_layer = $$(sed -n 's/^SETUP_CHAN_$(1)_LAYER := //p' $(SETUP_DIR)/layers.mk)
ECO_ROUTE = ECO_ROUTE_LEFS="$(ECO_CHAN_LEFS)" ECO_ROUTE_DEF=$(CHAN_RESULTS)/6_0_eco_placed.def \
  ECO_ROUTE_ODB=$(CHAN_RESULTS)/6_0_eco_placed.odb ECO_ROUTE_NETS=$(CHAN_RESULTS)/6_0_eco_nets.txt \
  ECO_ROUTE_LAYERS=$(call eco_chan_layer,MIN)-$(call eco_chan_layer,MAX) ECO_ROUTE_TCL=flow/common/fastroute.tcl \
  MIN_ROUTING_LAYER=$(call eco_chan_layer,MIN) MAX_ROUTING_LAYER=$(call eco_chan_layer,MAX) \
  ECO_ROUTE_THREADS=$(CHAN_CORES) ECO_ROUTE_OUT=$(CHAN_RESULTS)/6_0_eco_routed.odb \
  ECO_ROUTE_REPORTS=$(CHAN_WORK)/reports/$(PLATFORM)/fde_chan/$(CHAN_VARIANT)/eco_route

$(CHAN_STAMPS)/eco_route.sha: $(CHAN_STAMPS)/eco_place.done FORCE
	$(call checksum,$(CHAN_RESULTS)/6_0_eco_placed.odb $(CHAN_RESULTS)/6_0_eco_placed.def $(CHAN_RESULTS)/6_0_eco_nets.txt \
	  $(ECO_CHAN_LEFS) flow/eco/eco_route.py flow/common/fastroute.tcl,$(ECO_ROUTE))

$(CHAN_STAMPS)/eco_route.done: $(CHAN_STAMPS)/eco_route.sha
	ECO_ROUTE_SELFTEST=$(RELEASE_CHAN_RESULTS)/6_final.odb openroad -python -exit flow/eco/eco_route.py 2>&1 \
	  | tee $(CHAN_LOGS)/6_0_eco_route_selftest.log
	$(ECO_ROUTE) openroad -python -exit flow/eco/eco_route.py 2>&1 | tee $(CHAN_LOGS)/6_0_eco_route.log
	touch $@

# Checks, fill and timing of the routed ECO (eco_finish.tcl)
$(CHAN_STAMPS)/eco_function.sha: $(CHAN_STAMPS)/eco_route.done FORCE
	$(call checksum,$(CHAN_RESULTS)/6_0_eco_routed.odb $(CHAN_RESULTS)/6_0_eco_before.tcl $(CHAN_SETTINGS) \
	  flow/eco/eco_finish.tcl flow/common/eco_lib.tcl,$(subst $(ROOT)/,,$(ECO_CHAN)))

$(CHAN_STAMPS)/eco_function.done: $(CHAN_STAMPS)/eco_function.sha
	$(CHAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish $(ECO_CHAN)
	cp $(CHAN_RESULTS)/6_0_release.sdc $(CHAN_RESULTS)/6_1_fill.sdc
	touch $@

$(CHAN_STAMPS)/eco_final.sha: $(CHAN_STAMPS)/eco_function.done FORCE
	$(call checksum,$(CHAN_RESULTS)/6_1_fill.odb $(CHAN_RESULTS)/6_1_fill.sdc $(CHAN_SETTINGS))

# Final report and GDS as in the released partition's final stage, then the timing report
$(CHAN_STAMPS)/eco_final.done: $(CHAN_STAMPS)/eco_final.sha
	cp $(CHAN_RESULTS)/6_1_fill.sdc $(CHAN_RESULTS)/5_route.sdc
	$(CHAN_ORFS) ADDITIONAL_GDS="$(foreach macro,$(SRAM_STORE) $(SRAM_BANK),$(SRAM_DIR)/gds/$(macro).gds)" \
	  do-6_final.sdc do-6_report do-gds
	cp $(CHAN_RESULTS)/6_final.sdc $(CHAN_RESULTS)/5_1_grt.sdc
	$(CHAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/eco_report.tcl RUN_LOG_NAME_STEM=6_2_eco_report \
	  ECO_ODB=6_final.odb ECO_STEM=6_2_eco $(ECO_CHAN)
	touch $@

eco-chan-views: $(CHAN_STAMPS)/views.done
endif

# The ECO changes the partition alone. The top's database stays the released one: its
# final files are copied, and its GDS is merged again with the ECO'd partition's.
eco-top: eco-chan $(TOP_STAMPS)/final.done
	$(eco_make) eco-top-gds

ifeq ($(TOP_VARIANT),$(ECO_VARIANT))
ECO_TOP_FINAL := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

$(TOP_STAMPS)/eco_gds.sha: FORCE
	$(call checksum,$(addprefix $(RELEASE_TOP_RESULTS)/,$(ECO_TOP_FINAL)) $(CHAN_RESULTS)/6_final.gds $(TOP_SETTINGS) \
	  flow/fde_top/route.mk $(TOP_CHAN_TIMING_FILES))

$(TOP_STAMPS)/eco_gds.done: $(TOP_STAMPS)/eco_gds.sha
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	cp $(addprefix $(RELEASE_TOP_RESULTS)/,$(ECO_TOP_FINAL)) $(TOP_RESULTS)/
	$(TOP_ORFS_ROUTED) do-gds
	touch $@

eco-top-gds: $(TOP_STAMPS)/eco_gds.done
endif

# The ECO's databases and views of both levels
eco: eco-top

# Picture of the partition ECO's window: the new cells and their new nets highlighted,
# the other wires hidden. The window is given in um as x0 y0 x1 y1.
ECO_PICTURE ?= $(ECO_DIR)/fde_chan_eco_window.png
eco-picture:
	@test -n "$(ECO_PICTURE_AREA)" || { echo "ECO_PICTURE_AREA is not set (x0 y0 x1 y1 in um)"; exit 1; }
	PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_HIGHLIGHT="eco_*" $(call picture,$(ECO_CHAN_RESULTS)/6_final.odb,$(ECO_PICTURE),0.1)

# The ECO's hand-off views beside the released ones, each read back in the same way
ECO_HANDOFF ?= $(ECO_DIR)/handoff

eco-handoff: eco
	$(eco_make) HANDOFF=$(ECO_HANDOFF) handoff-views
	$(eco_make) HANDOFF=$(ECO_HANDOFF) handoff-check
