# Repair on the global route's parasitics, then a full global route
# The stage's incremental routes after repair did not finish on the floorplan's
# residual overflow (run 011), so the repair runs here, with them off, and every net
# is routed again. Without it, buffers of one cell drove up to 1 pF of link wire.
# Constraints as sign-off reads them
# Port budgets count from the registers' mean clock arrival, which the tree stage's
# repair has moved since it wrote the flow's SDC.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -global_routing
repair_design_helper
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper
set_dont_use $::env(HOLD_CELLS)

# Diodes for the nets that the repair split at the partitions' edges
source [file join [file dirname [info script]] edge_diodes.tcl]
edge_diodes
detailed_placement
global_connect
check_placement -verbose

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Antennas on the final global route
# A ratio margin of 30% leaves room for the detailed router's longer wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
