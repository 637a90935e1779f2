# Routing settings of the top level

# Decap cells break Metal1 rules next to some cells, so the gaps take fillers only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Antenna diodes at the partitions' pins before global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl

# The partitions' layout joins the top's at the merge
CHAN_GDS ?= $(ROOT)/build/fde_chan/results/$(PLATFORM)/fde_chan/base/6_final.gds
export ADDITIONAL_GDS += $(CHAN_GDS)

# Global and detailed route
# Runs 011 to 015 routed a floorplan whose wires over P0 and P2 could change column
# only on the partition's Metal5, and FastRoute never converged there (run 013). With
# the partition's signals on Metal2 to Metal4, the top has Metal5 over the partitions'
# logic. The route stays bounded in time: 30 rounds of negotiation with any residual
# overflow passed on (the routing checks of sign-off count what remains) and 20
# detailed passes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 20

# Antennas
# The stock repair at global route would run before flow/fde_top/grt_post.tcl repairs
# and routes again, so that script repairs antennas last. After detailed routing the
# stock repair runs as usual.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# The stock repair at global route is followed by incremental routes, which did not
# finish on the residual overflow (runs 009 and 011). flow/fde_top/grt_post.tcl repairs
# instead and routes every net again.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl
export SLEW_MARGIN = 30
export CAP_MARGIN = 25

# The routed-database ECO holds its repairs to 2.38 ns of slew, 95% of the Liberty's
# 2.507 ns, for the difference between its extraction and sign-off's on long nets
# into the partitions (run 039: an antenna diode 1.7 mm into P3 at 2.574 ns)
export ECO_SLEW_LIMIT_NS = 2.38
