# Clock-tree settings of the top level

# Liberty's fanout limit of 8 holds on the tree too, so leaves take 8 sinks at most.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100

# Tree, root and branch buffers from the set-up's clock list
include $(ROOT)/flow/common/clock.mk

# Early clock pins
# The pilot-table SRAM runs 0.8 ns ahead of the registers, as in the partition, and
# each partition's clock pin runs ahead by the partition's own mean register latency,
# so that registers on both sides of a partition port see the clock together.
export CLOCK_PORT = clk
CHAN_CLOCK_LATENCY = $(shell cat $(TOP_CHAN_VIEWS)/fde_chan_clock_slow.txt 2>/dev/null)
export EARLY_CLOCK_PINS = RM_IHPSG13_1P_*/A_CLK/0.8 fde_chan/clk/$(CHAN_CLOCK_LATENCY)
export PRE_CTS_TCL = $(ROOT)/flow/common/cts_pre.tcl

# Repair after the port budgets are read again against the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROOT)/flow/common/cts_post.tcl
export LEVEL_SDC
export HOLD_CELLS = $(SETUP_HOLD_CELLS)
