# Routing settings of the top level

# Decap cells break Metal1 rules next to some cells, so the gaps take fillers only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Antenna diodes at the partitions' pins before global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl

# The partitions' layout joins the top's at the merge
CHAN_GDS ?= $(ROOT)/build/fde_chan/results/$(PLATFORM)/fde_chan/base/6_final.gds
export ADDITIONAL_GDS += $(CHAN_GDS)

# Global route
# The trial routes left a few dozen overflowing gcells where link 2 turns into the
# channel between P2 and P0 (run 009). Longer negotiation goes first, and what is
# left goes to the detailed router, whose DRC count judges it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -allow_congestion -verbose

# Repair happens at the clock-tree stage only. The global route's incremental passes,
# which follow its repairs, take no residual overflow, and on the trial they stopped on
# the antenna diodes' extra loads near the link 2 corner (run 009).
export SKIP_INCREMENTAL_REPAIR = 1
