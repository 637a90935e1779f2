# Routing settings of the channel partition

# Decap cells break Metal1 rules next to some cells, so the gaps take fillers only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Antenna diodes at the inputs before global routing
export PRE_GLOBAL_ROUTE_TCL = $(CHAN_FLOW)/grt_pre.tcl
