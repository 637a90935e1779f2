# Synthesis settings and libraries of the channel partition

export DESIGN_NAME = fde_chan
export DESIGN_NICKNAME = fde_chan
export PLATFORM

# Synthesis
export VERILOG_FILES = $(addprefix $(ROOT)/,$(CHAN_VERILOG_FILES))
export SDC_FILE = $(ROOT)/constraints/fde_chan.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
# Yosys's own ABC pass ahead of the mapping ran for over 12 minutes on the
# partition without finishing, so only the mapping's ABC runs. Booth encoding
# takes the multiplier pools from about 56,000 to about 30,000 logic cells.
export SYNTH_ARGS = -noabc -booth
export REMOVE_ABC_BUFFERS = 1

# ABC sees neither wires nor derates and recovers area up to its delay target,
# which left 34-bit ripple adders at 8.5 ns. It maps to the period less the
# synthesis margin instead.
CHAN_PERIOD_NS := $(shell sed -nE 's/^create_clock .*-period ([0-9.]+).*/\1/p' $(ROOT)/constraints/fde_chan.func.sdc)
export ABC_CLOCK_PERIOD_IN_PS := $(shell python3 -c 'print(round(($(CHAN_PERIOD_NS) - $(SETUP_MARGIN_SYNTH)) * 1000))')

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
