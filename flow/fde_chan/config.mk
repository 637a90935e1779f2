# ORFS configuration of the channel partition

include $(dir $(DESIGN_CONFIG))../common/common.mk
include $(SETUP_DIR)/cells.mk $(SETUP_DIR)/layers.mk $(SETUP_DIR)/margins.mk

CHAN_FLOW := $(ROOT)/flow/fde_chan

include $(CHAN_FLOW)/synth.mk

# Floorplan
# The first placement held 664,600 um2 of cells beside 379,900 um2 of macros, 51.8%
# of a core 1,600 um tall. The routed partition of run 019 reached 54.35% there, so
# the outline takes the 1,644 um that the outline goal allows, with 431 rows.
export DIE_AREA = 0 0 1280 1644
export CORE_AREA = 5.28 3.78 1274.40 1632.96
export MAKE_TRACKS = $(ROOT)/flow/common/make_tracks.tcl
export FASTROUTE_TCL = $(ROOT)/flow/common/fastroute.tcl
export MIN_ROUTING_LAYER = $(SETUP_CHAN_MIN_LAYER)
export MAX_ROUTING_LAYER = $(SETUP_CHAN_MAX_LAYER)
export POST_FLOORPLAN_TCL = $(CHAN_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CHAN_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(CHAN_FLOW)/rows.tcl
export PDN_TCL = $(CHAN_FLOW)/pdn.tcl
export SUPPLY_LAYER = $(SETUP_CHAN_SUPPLY_LAYER)

# Placement
export POST_GLOBAL_PLACE_TCL = $(CHAN_FLOW)/place_release.tcl
# Spare cells go in on the global placement, ahead of the first repair
export PRE_RESIZE_TCL = $(ROOT)/flow/common/spares.tcl
export POST_RESIZE_TCL = $(ROOT)/flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/common/detail_place.tcl

# Scan chains
# fde_sync and fde_rst_sync name their first stage stage1.
export SCAN_CHAINS = clk:0 clk:1
export SCAN_SYNC_STAGES = *.stage1*

# Electrical repair margins, in percent of Liberty's limits
# On the routed partition of run 010, bank 1's A_MEN and A_DIN pins reached 0.751 ns
# of slew against the macro's 0.595 ns, and bank 0's A_DOUT drove 77 fF against
# 64 fF, where every stage's estimate had stayed under the limits.
export SLEW_MARGIN = 30
export CAP_MARGIN = 25

# Repair margins of the stages that repair setup
ifneq ($(filter do-4_1_cts,$(MAKECMDGOALS)),)
  export SETUP_SLACK_MARGIN = $(SETUP_MARGIN_CTS)
endif
# Global route is timed and repaired on the level's length fit (flow/setup/wires.py)
ifneq ($(filter do-5_1_grt,$(MAKECMDGOALS)),)
  export SETUP_SLACK_MARGIN = $(SETUP_MARGIN_GRT_CHAN)
  export LAYER_PARASITICS_FILE = $(SETUP_DIR)/layer_rc_chan_grt.tcl
endif

# Later stages
include $(CHAN_FLOW)/cts.mk $(CHAN_FLOW)/route.mk
