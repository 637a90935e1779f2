# Hand-off views of both levels, included by the Makefile after the partition and top

HANDOFF_WORK ?= $(HANDOFF).work
HANDOFF_JOBS ?= 2
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS := slow typ fast
HANDOFF_SIGNOFF_SDC := /opt/signoff/sdc.tcl

handoff_upper = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))

# Kit views of each level, the Liberty by corner
HANDOFF_KIT_LEFS_fde_chan := $(KIT_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lefs,$(SRAM_STORE) $(SRAM_BANK))
HANDOFF_KIT_LEFS_fde_top := $(KIT_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lefs,$(SRAM_STORE))
handoff_kit_libs_fde_chan = $(STDCELL_LIB_$(call handoff_upper,$(1))) \
  $(call sram_libs,$(SRAM_STORE) $(SRAM_BANK),$(SRAM_$(call handoff_upper,$(1))))
handoff_kit_libs_fde_top = $(STDCELL_LIB_$(call handoff_upper,$(1))) \
  $(call sram_libs,$(SRAM_STORE),$(SRAM_$(call handoff_upper,$(1))))

# Every level's Liberty at every corner, for the OpenROAD sessions
# The top's include the partition's view as it is handed off.
handoff_libs_fde_chan = $(call handoff_kit_libs_fde_chan,$(1))
handoff_libs_fde_top = $(call handoff_kit_libs_fde_top,$(1)) $(HANDOFF)/fde_chan/fde_chan_$(1).lib
handoff_liberty_env = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_$(2)LIBERTY_$(call handoff_upper,$(corner))="$(call $(3)_$(1),$(corner))")

HANDOFF_PARTITION_VIEWS := $(HANDOFF)/fde_chan/fde_chan.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fde_chan/fde_chan_$(corner).lib)

# $(1) level, $(2) its results folder
define handoff_level
HANDOFF_VIEWS += $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(HANDOFF)/$(1)/$(1).func.sdc $(HANDOFF)/$(1)/$(1).shift.sdc

$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v &: $(2)/6_final.odb scripts/handoff_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(2)/6_final.odb HANDOFF_OUT=$(HANDOFF)/$(1)/$(1) \
	  openroad -no_init -exit scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/$(1).netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).netlist.log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: $(2)/6_final.spef flow/common/corner_spef.py flow/setup/wires.py
	@mkdir -p $$(@D)
	python3 flow/common/corner_spef.py $(2)/6_final.spef --out $(HANDOFF)/$(1)/$(1)

# The written SDC, and the timing of the original constraints that the check compares it with
$(HANDOFF)/$(1)/$(1).%.sdc $(HANDOFF_WORK)/$(1).%.timing: constraints/$(1).%.sdc $(2)/6_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) $(if $(filter fde_top,$(1)),$(HANDOFF_PARTITION_VIEWS)) \
  $(HANDOFF_SIGNOFF_SDC) scripts/handoff_sdc.tcl scripts/handoff_timing.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	$(call handoff_liberty_env,$(1),,handoff_libs) HANDOFF_ODB=$(2)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1) HANDOFF_MODE=$$* HANDOFF_SDC=constraints/$(1).$$*.sdc \
	  HANDOFF_OUT=$(HANDOFF)/$(1)/$(1).$$*.sdc HANDOFF_TIMING=$(HANDOFF_WORK)/$(1).$$*.timing \
	  openroad -no_init -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1).$$*.sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).$$*.sdc.log; exit 1; }
endef

$(eval $(call handoff_level,fde_chan,$(CHAN_RESULTS)))
$(eval $(call handoff_level,fde_top,$(TOP_RESULTS)))

# Partition abstract, as the partition's views stage wrote it
HANDOFF_VIEWS += $(HANDOFF_PARTITION_VIEWS)
$(HANDOFF_PARTITION_VIEWS): $(HANDOFF)/fde_chan/%: $(CHAN_WORK)/views/%
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff-views handoff-check
handoff-views: $(HANDOFF_VIEWS)

# Fails on a view that is missing, empty or unreadable, or on an SDC that times
# differently from the constraints it was written from
handoff-check:
	HANDOFF_TECH_LEF=$(TECH_LEF_FILE) \
	  HANDOFF_KIT_LEFS_fde_chan="$(HANDOFF_KIT_LEFS_fde_chan)" HANDOFF_KIT_LEFS_fde_top="$(HANDOFF_KIT_LEFS_fde_top)" \
	  $(call handoff_liberty_env,fde_chan,KIT_fde_chan_,handoff_kit_libs) \
	  $(call handoff_liberty_env,fde_top,KIT_fde_top_,handoff_kit_libs) \
	  $(HANDOFF_PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --jobs $(HANDOFF_JOBS)
