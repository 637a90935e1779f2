# Clock-tree cells of both levels
# Every buffer that the tree builder or the hooks put on a clock net comes from the
# set-up's clock list (flow/setup/cells.tcl), which bars delay cells and the weakest
# buffer and inverter. The root and branch delays are strings of small buffers.
export CLOCK_BUFFERS = $(SETUP_CLOCK_BUFFERS)
export CLOCK_ROOT_BUFFER = sg13g2_buf_16
export CLOCK_DELAY_BUFFER = sg13g2_buf_2
CLOCK_TREE_BUFFER = sg13g2_buf_8
$(foreach cell,$(CLOCK_TREE_BUFFER) $(CLOCK_ROOT_BUFFER) $(CLOCK_DELAY_BUFFER),\
  $(if $(filter $(cell),$(SETUP_CLOCK_BUFFERS)),,$(error $(cell) is not on the set-up's clock list: $(SETUP_CLOCK_BUFFERS))))

# The tree builder characterizes wires with the largest buffer that it is given and
# then uses only that one: sg13g2_buf_16 alone, from the inferred list and from the
# set-up's whole clock list alike, 805 of them and 1.8 points of utilization in run
# 019's partition. sg13g2_buf_8 drives a leaf of eight sinks and 100 um between
# buffers well inside the clock slew limit.
export CTS_BUF_LIST = $(CLOCK_TREE_BUFFER)
