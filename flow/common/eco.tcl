# ECO on the routed database
#
# Runs through ORFS's 'run' target (RUN_SCRIPT), so the level's configuration is in the
# environment. It reads the routed database with its fillers (5_3_fillcell.odb), times
# it on parasitics extracted from its own wires, repairs slew, capacitance and hold
# there, legalizes the new and resized cells, routes the design again from the global
# route (see below), repairs antennas as the route stage does, fills the gaps and
# writes 5_4_eco.odb, which the patch stage (eco_patch.tcl) takes up.
#
# The extraction is read at its nominal values at every corner, on the flow's SDC. With
# the capacitance scaled for each corner and the level's SDC read again, as the patch
# stage reads them, the rebuilt top started its hold repair from -0.311 ns on 222
# endpoints, and the resizer's own incremental global route stopped on congestion
# (GRT-0232, run 024). The patch stage then closes what that difference leaves.
#
# Why: the repair at global route meets hold on the global router's parasitics, and
# every later step (the full global route, the detailed route) changes the wires and
# the clock nets' delays under it. At the top, hold into P3 read +0.10 ns at the repair
# and -0.18 ns in sign-off (run 017).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set hold_margin $::env(HOLD_SLACK_MARGIN)

source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]
set ::eco_stem 5_4_eco

eco_extract before
eco_report "before the repair, on extracted parasitics"

set before [eco_net_signatures $block]
set cells_before [eco_cell_places $block]

remove_fillers
global_route -start_incremental

# The repair's own parasitics
# Nets that the repair makes or changes have no extracted values. Without a source for
# them the resizer took wire-load models (EST-0027), and on run 017's database it then
# split 1.4 mm nets with sg13g2_buf_1 and left setup at -1.84 ns after the ECO. So it
# estimates every net from its global route, and the extracted values are then read
# again over them: unchanged nets keep the extraction, changed nets get the global
# route's estimate.
estimate_parasitics -global_routing
read_extracted before

# Slew and capacitance, then hold, with the flow's margins
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {[env_var_exists_and_non_empty HOLD_CELLS]} {
  unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
if {[env_var_exists_and_non_empty HOLD_CELLS]} {
  set_dont_use $::env(HOLD_CELLS)
}

eco_report "after the repair, before legalization (changed nets on global-route estimates)"

# New and resized cells are legalized as in the flow's repairs, and neighbours may
# move. A moved cell's nets are routed again by the incremental global route, so an
# unchanged net can change: in run 021 a P3 input net (u_est.rsp_addr[7]) lost a
# detour of 0.3 pF, and hold went from +0.147 ns at the repair to -0.117 ns after it.
# Locking every unchanged cell kept those nets, but then the legalizer moved some new
# buffers up to 484 um from where the repair had put them (over a partition), the
# incremental global route finished with congestion (GRT-0115), and after the antenna
# repair the detailed router stopped on the congested guides ('DRT-0352 Input route
# guides are congested', run 022). The patch stage (eco_patch.tcl) locks them, on a
# repair that is small enough to place near its drivers.
detailed_placement
check_placement -verbose

eco_count_changes $block $before $cells_before
eco_route_and_finish $block $results/5_4_eco.odb -allow_congestion

eco_extract after
eco_report "after the repair, on extracted parasitics"
