# Routing settings of the top level

# Decap cells break Metal1 rules next to some cells, so the gaps take fillers only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Antenna diodes at the partitions' pins before global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl

# The partitions' layout joins the top's at the merge
CHAN_GDS ?= $(ROOT)/build/fde_chan/results/$(PLATFORM)/fde_chan/base/6_final.gds
export ADDITIONAL_GDS += $(CHAN_GDS)

# Global and detailed route
# The floorplan leaves too few tracks where link 2 runs down the channel between P2
# and P0 and where P3's wires cross P2 near its west edge, and with TopMetal1 on its
# true pitch about 1,100 gcells still overflowed after 40 rounds of negotiation (run
# 011). Until the pins and channels are reworked, the top is routed with what is left
# and bounded in time: 30 rounds, residual overflow to the detailed router, 8
# detailed passes, and the antenna repairs left out (at global route, the repair's
# incremental route over the residual overflow ran 15 minutes without output). The
# DRC, antenna and routing checks of sign-off count what remains.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 8
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_ANTENNA_REPAIR = 1

# The stock repair at global route is followed by incremental routes, which did not
# finish on the residual overflow (runs 009 and 011). flow/fde_top/grt_post.tcl repairs
# instead and routes every net again.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl
export SLEW_MARGIN = 30
export CAP_MARGIN = 25
