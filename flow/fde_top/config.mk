# ORFS configuration of the top level

include $(dir $(DESIGN_CONFIG))../common/common.mk
include $(SETUP_DIR)/cells.mk $(SETUP_DIR)/layers.mk $(SETUP_DIR)/margins.mk

TOP_FLOW := $(ROOT)/flow/fde_top
TOP_CHAN_VIEWS ?= $(ROOT)/build/fde_chan/abstract
export TOP_CHAN_VIEWS
PILOT_SRAM := $(SRAM_STORE)

export DESIGN_NAME = fde_top
export DESIGN_NICKNAME = fde_top
export PLATFORM

# Synthesis
# The partition is a hard macro here, black-boxed by its Liberty view.
export VERILOG_FILES = $(addprefix $(ROOT)/,$(TOP_VERILOG_FILES))
export SDC_FILE = $(ROOT)/constraints/fde_top.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
LEVEL_SDC := $(ROOT)/constraints/fde_top.func.sdc
include $(ROOT)/flow/common/synth.mk

# Libraries and corners
# The partition comes as its run-time LEF (see flow/fde_top/macros.tcl)
export ADDITIONAL_LEFS = $(call sram_lefs,$(PILOT_SRAM)) $(TOP_CHAN_VIEWS)/fde_chan.route.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(PILOT_SRAM).gds
export ADDITIONAL_LIBS = $(call sram_libs,$(PILOT_SRAM),$(SRAM_SLOW)) $(TOP_CHAN_VIEWS)/fde_chan_slow.lib
export SLOW_LIB_FILES = $(STDCELL_LIB_SLOW) $(call sram_libs,$(PILOT_SRAM),$(SRAM_SLOW)) $(TOP_CHAN_VIEWS)/fde_chan_slow.lib
export TYP_LIB_FILES = $(STDCELL_LIB_TYP) $(call sram_libs,$(PILOT_SRAM),$(SRAM_TYP)) $(TOP_CHAN_VIEWS)/fde_chan_typ.lib
export FAST_LIB_FILES = $(STDCELL_LIB_FAST) $(call sram_libs,$(PILOT_SRAM),$(SRAM_FAST)) $(TOP_CHAN_VIEWS)/fde_chan_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS ?= slow fast
export DONT_USE_CELLS = $(SETUP_DONT_USE)
export LAYER_PARASITICS_FILE = $(SETUP_DIR)/layer_rc_top.tcl

# Floorplan
# The die is an L on a 3,900 x 3,868 um rectangle, sized for partitions of 1,280 x 1,644 um.
# Its upper-right quarter is the notch for the transform engine, which OpenROAD blocks
# for placement and on every layer when it builds a polygon die. The core fills the
# outline but starts one row up, so that the lowest rail and the straps' vias stay
# inside the die.
export DIE_AREA = 0 0 3900 0 3900 1744 1300 1744 1300 3868 0 3868
export CORE_AREA = 0 3.78 3900 3.78 3900 1744 1300 1744 1300 3868 0 3868
export MAKE_TRACKS = $(TOP_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = $(SETUP_TOP_MIN_LAYER)
export MAX_ROUTING_LAYER = $(SETUP_TOP_MAX_LAYER)
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_unblock.tcl
export SUPPLY_LAYER = $(SETUP_TOP_SUPPLY_LAYER)

# Placement
export PLACE_DENSITY = 0.60
# Hold at the fast corner was +0.01 ns at global route in run 015 and -0.184 ns in
# sign-off, on the configuration wires into P3, so the top repairs hold to 0.1 ns.
export HOLD_SLACK_MARGIN = 0.10
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_buffers.tcl
# Spare cells go in on the global placement, ahead of the first repair
export PRE_RESIZE_TCL = $(ROOT)/flow/common/spares.tcl
export POST_RESIZE_TCL = $(ROOT)/flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/common/detail_place.tcl

# Scan chains
# Chain 2c + k runs through partition c as its chain k. fde_sync and fde_rst_sync
# name their first stage stage1.
export SCAN_CHAINS = clk:8 clk:9 fe_clk:10
export SCAN_BLOCK_CHAINS = u_chan0:0:0 u_chan0:1:1 u_chan1:0:2 u_chan1:1:3 u_chan2:0:4 u_chan2:1:5 u_chan3:0:6 u_chan3:1:7
export SCAN_SYNC_STAGES = *.stage1*

# Repair margins of the stages that repair setup
ifneq ($(filter do-4_1_cts,$(MAKECMDGOALS)),)
  export SETUP_SLACK_MARGIN = $(SETUP_MARGIN_CTS)
endif
# Global route is timed and repaired on the level's length fit (flow/setup/wires.py)
ifneq ($(filter do-5_1_grt,$(MAKECMDGOALS)),)
  export SETUP_SLACK_MARGIN = $(SETUP_MARGIN_GRT_TOP)
  export LAYER_PARASITICS_FILE = $(SETUP_DIR)/layer_rc_top_grt.tcl
endif

# Later stages
include $(TOP_FLOW)/cts.mk $(TOP_FLOW)/route.mk
