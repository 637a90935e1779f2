# Settings shared by the partition and top flows

ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM := ihp-sg13g2
KIT_PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)

# Threads, pinned for each level so that a run repeats exactly. The two levels run
# side by side once the partition's tree is built, within the machine's 15 cores.
CHAN_CORES := 8
TOP_CORES := 6

# Kit views
TECH_LEF_FILE := $(KIT_PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LIB_SLOW := $(KIT_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_TYP := $(KIT_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_FAST := $(KIT_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
RCX_RULES_FILE := $(KIT_PLATFORM_DIR)/IHP_rcx_patterns.rules

# SRAM macros, all from the kit's SRAM library (the 512x32 is only there)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_STORE := RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_BANK := RM_IHPSG13_1P_512x64_c2_bm_bist
sram_lefs = $(foreach macro,$(1),$(SRAM_DIR)/lef/$(macro).lef)
sram_libs = $(foreach macro,$(1),$(SRAM_DIR)/lib/$(macro)_$(2).lib)
SRAM_SLOW := slow_1p08V_125C
SRAM_TYP := typ_1p20V_25C
SRAM_FAST := fast_1p32V_m55C

# Generated kit set-up
SETUP_DIR := $(ROOT)/build/setup
SETUP_OUTPUTS := $(SETUP_DIR)/cells.mk $(SETUP_DIR)/layers.mk $(SETUP_DIR)/margins.mk \
  $(SETUP_DIR)/layer_rc_chan.tcl $(SETUP_DIR)/layer_rc_top.tcl \
  $(SETUP_DIR)/layer_rc_chan_grt.tcl $(SETUP_DIR)/layer_rc_top_grt.tcl
# What each level's stages read of it: a refit of one level's RC reruns only that level
# (the top follows the partition's views in any case)
SETUP_SHARED := $(SETUP_DIR)/cells.mk $(SETUP_DIR)/layers.mk $(SETUP_DIR)/margins.mk
SETUP_CHAN := $(SETUP_SHARED) $(SETUP_DIR)/layer_rc_chan.tcl $(SETUP_DIR)/layer_rc_chan_grt.tcl
SETUP_TOP := $(SETUP_SHARED) $(SETUP_DIR)/layer_rc_top.tcl $(SETUP_DIR)/layer_rc_top_grt.tcl

# A level's ORFS make, from the project's root
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(3) WORK_HOME=$(ROOT)/$(1) DESIGN_CONFIG=$(ROOT)/$(2)

# Rewrite a checksum file of files and settings only when the content changed, so
# that make sees dates move only with content
# (paths are written from the checkout's root, so that a checkout laid anew elsewhere
# keeps its build folder's stages)
# (the temporary file is unique, since parallel makes may check the same stamp)
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's| $(ROOT)/| |'; echo "$(2)"; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; echo "changed: $@"; fi
endef
