# Clock-tree settings of the channel partition

# Liberty's fanout limit of 8 holds on the tree too, so leaves take 8 sinks at most.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100

# Tree, root and branch buffers from the set-up's clock list
include $(ROOT)/flow/common/clock.mk

# SRAM clocks run 0.8 ns ahead of the registers, for A_DIN hold at the slow corner
export CLOCK_PORT = clk
export EARLY_CLOCK_PINS = RM_IHPSG13_1P_*/A_CLK/0.8
export PRE_CTS_TCL = $(ROOT)/flow/common/cts_pre.tcl

# Repair after the port budgets are read again against the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROOT)/flow/common/cts_post.tcl
export LEVEL_SDC
# 0.05 ns met on the flow's parasitics left the spectrum inputs 6 ps short at the
# fast corner in sign-off (run 010).
export HOLD_SLACK_MARGIN = 0.08
export HOLD_CELLS = $(SETUP_HOLD_CELLS)

# The equalized and forward ports' ready inputs open their output registers' clock
# gates, whose clocks come about 0.8 ns ahead of the mean register (run 007). The
# spec_ready register, which the spectrum link's kind and last inputs reach through
# four gates, sat on a leaf 0.2 to 0.25 ns ahead of the mean and missed setup by
# 0.074 ns in sign-off (run 012); two buffers bring it to the mean, and its output
# path to the port keeps about 0.5 ns of its budget.
#
# The adjugate products' gate takes four more: the slot copies' select into the
# adjugate multipliers was the partition's one outlier (+0.23 ns on the placement
# estimate where every other product had +0.78 or more, and -0.70 ns once routed in
# run 042), while every path out of the adjugate registers kept 1.17 ns or more.
export LATE_CLOCK_CELLS = u_out.u_gate_port.u_cell/3 u_link.u_gate_forward.u_cell/2 u_link.spec_ready*/2 \
  u_eq.u_gate_adjugate.u_cell/4
