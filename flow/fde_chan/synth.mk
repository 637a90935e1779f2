# Synthesis settings and libraries of the channel partition

export DESIGN_NAME = fde_chan
export DESIGN_NICKNAME = fde_chan
export PLATFORM

# Synthesis
export VERILOG_FILES = $(addprefix $(ROOT)/,$(CHAN_VERILOG_FILES))
export SDC_FILE = $(ROOT)/constraints/fde_chan.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
LEVEL_SDC := $(ROOT)/constraints/fde_chan.func.sdc
include $(ROOT)/flow/common/synth.mk

# Libraries and corners
export ADDITIONAL_LEFS = $(call sram_lefs,$(SRAM_STORE) $(SRAM_BANK))
export ADDITIONAL_LIBS = $(call sram_libs,$(SRAM_STORE) $(SRAM_BANK),$(SRAM_SLOW))
export SLOW_LIB_FILES = $(STDCELL_LIB_SLOW) $(call sram_libs,$(SRAM_STORE) $(SRAM_BANK),$(SRAM_SLOW))
export TYP_LIB_FILES = $(STDCELL_LIB_TYP) $(call sram_libs,$(SRAM_STORE) $(SRAM_BANK),$(SRAM_TYP))
export FAST_LIB_FILES = $(STDCELL_LIB_FAST) $(call sram_libs,$(SRAM_STORE) $(SRAM_BANK),$(SRAM_FAST))
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS ?= slow fast
export DONT_USE_CELLS = $(SETUP_DONT_USE)
export LAYER_PARASITICS_FILE = $(SETUP_DIR)/layer_rc_chan.tcl
