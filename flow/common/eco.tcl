# ECO on the routed database
#
# Runs through ORFS's 'run' target (RUN_SCRIPT), so the level's configuration is in the
# environment. It reads the routed database with its fillers (5_3_fillcell.odb), times
# it on parasitics extracted from its own wires, repairs slew, capacitance and hold
# there, legalizes the new and resized cells, routes the design again from the global
# route (see below), repairs antennas as the route stage does, fills the gaps and
# writes 5_route.odb.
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

# Parasitics from the routed wires, the same extraction as the final report's, read
# for every corner of the flow
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  read_extracted $name
}

proc read_extracted {name} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc eco_report {title} {
  puts "ECO $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

# What each net connects to: its pins, with their cells' masters and places. A net
# whose list changes in the ECO gets new wires.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}

eco_extract before
eco_report "before the repair, on extracted parasitics"

set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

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
# Locking every unchanged cell kept those nets, but then the antenna repair's own
# global route left congested guides, and the detailed router stopped on them
# ('DRT-0352 Input route guides are congested', run 022). (A few buffers that the
# repair puts over a partition are moved up to 545 um to a channel, locked or not.)
detailed_placement
check_placement -verbose

set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr new_cells
  }
}

# Every signal net is routed again from its guide
# Routing only the nets whose pins changed failed twice on run 017's database. The
# detailed router stopped on wires of its own that it could not read back ('DRT-1010
# Unsupported non-orthogonal wire', 134 untouched nets at off-grid partition and port
# pins), and with those nets' wires removed as well it routed every net with a guide
# again over the wires already there (158,777 violations, shorts on Metal2 to
# TopMetal1, after the first pass). The router therefore starts from the global route,
# as in the route stage: the guides of unchanged nets stay as they were, and the new
# and changed nets get theirs from the incremental global route.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    incr changed
  }
}
puts "ECO: $new_cells new cells, $changed nets with new or moved pins"

global_route -end_incremental -allow_congestion
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "ECO: wires of $wires nets removed"

# Detailed route with the route stage's settings
set route_args [list -output_drc $reports/5_4_eco_drc.rpt -output_maze $results/eco_maze.log -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set_propagated_clock [all_clocks]
detailed_route {*}$route_args

set iterations 0
set limit [expr {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 1}]
while {[check_antennas] && $iterations < $limit} {
  repair_antennas
  detailed_route {*}$route_args
  incr iterations
}
check_antennas -report_file $reports/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

# The database is written before the last extraction, which drops the wires' patches:
# written after it, run 021's top lost its minimum-area patches (8,439 Metal2, 1,226
# Metal3 and 236 Metal4 faults in sign-off's routing check)
orfs_write_db $results/5_route.odb

eco_extract after
eco_report "after the repair, on extracted parasitics"
