# ECO on the routed database: the last slew, setup and hold misses, every unchanged cell locked

# A round reads ECO_INPUT_ODB (the route stage's 5_3_fillcell.odb in the first round,
# the last round's database after it) and names its files by ECO_STEM (5_4_eco,
# 5_4_eco2, ...); every round writes 5_route.odb. flow/common/eco_rounds.sh runs the
# rounds.
foreach setting {ECO_INPUT_ODB ECO_STEM} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    error "ECO: $setting is not set"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_ODB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]
set ::eco_stem $::env(ECO_STEM)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
foreach setting {ECO_HOLD_MARGIN ECO_MAX_MOVE} {
  if {![env_var_exists_and_non_empty $setting]} {
    error "ECO: $setting is not set"
  }
}

# Timing as sign-off sees it
# Each corner reads the extraction with its capacitance scaled as sign-off scales it,
# and the level's SDC is read again on the routed tree.
eco_extract before
eco_constraints before
eco_report "before the repair, on extracted parasitics"

set before [eco_net_signatures $block]
set cells_before [eco_cell_places $block]

# Slew limit of the ECO's own checks
# The ECO reads its own extraction, which differs a little from sign-off's. An antenna
# diode at the far end of a 1.7 mm net into P3 kept 2.574 ns of slew against the
# Liberty's 2.507 ns in sign-off (run 039), where the ECO had seen it under the limit.
# ECO_SLEW_LIMIT_NS, below the Liberty's, holds every pin of the ECO's repairs to it.
if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT_NS]} {
  set_max_transition $::env(ECO_SLEW_LIMIT_NS) [current_design]
}
set slew_pins [eco_slew_violators]

remove_fillers
global_route -start_incremental

# Nets with a pin over the limit get wide wires (eco_wide_nets in eco_lib.tcl)
eco_wide_nets $block $slew_pins

# Unchanged nets keep their extracted values, and the nets that the repair makes get
# the placement's estimate. The global route's estimate stops on a routed database
# whose guides the detailed route has left behind (RSZ-0074).
estimate_parasitics -placement
read_extracted before

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Drivers of the pins that repair_design leaves over the limit go up in size
# (eco_slew_drivers in eco_lib.tcl)
eco_slew_drivers $block

# Weak drivers on long nets (ECO_TIMING_SLEW_NS)
# repair_timing resizes a path's cells, and a cell with no larger size on a long net is
# left as it is: in run 043's partition an sg13g2_o21ai_1, the kit's only size, drove
# 97 fF with 1.47 ns of slew and 1.18 ns of delay in the worst setup path, and two ECO
# rounds resized around it. repair_design buffers every net over ECO_TIMING_SLEW_NS,
# far below the Liberty's limit, ahead of the setup repair; the slew limit then returns
# to ECO_SLEW_LIMIT_NS or, without it, to the Liberty's own, under a design limit of
# 1,000 ns (on run 043's partition: 183 pins over 1.0 ns, none over the Liberty's
# limits with either no design limit or 1,000 ns).
if {[env_var_exists_and_non_empty ECO_TIMING_SLEW_NS]} {
  set_max_transition $::env(ECO_TIMING_SLEW_NS) [current_design]
  repair_design -slew_margin 0 -cap_margin $::env(CAP_MARGIN)
  if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT_NS]} {
    set_max_transition $::env(ECO_SLEW_LIMIT_NS) [current_design]
  } else {
    set_max_transition 1000 [current_design]
  }
}

# Setup at every corner of the stage
# Hold buffers that an input path got at the fast corner can cost it setup at the slow
# one: run 028's partition missed by 0.074 ns from spec_data[20] behind three
# sg13g2_buf_1 that the route stage's repair had put there.
# No buffer is removed. Removing one joins two routed nets, whose wiring the incremental
# global route cannot take over, and it stopped with GRT-0703 on the first such move
# (run 038, a hold buffer on spec_data[16]); resizing mended the same paths.
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -max_utilization 80
}

# Hold at every corner of the stage
proc eco_repair_hold {} {
  if {[env_var_exists_and_non_empty HOLD_CELLS]} {
    unset_dont_use $::env(HOLD_CELLS)
  }
  set hold_args [list -hold_margin $::env(ECO_HOLD_MARGIN)]
  if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
    lappend hold_args -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  repair_timing -hold {*}$hold_args -max_utilization 80
  if {[env_var_exists_and_non_empty HOLD_CELLS]} {
    set_dont_use $::env(HOLD_CELLS)
  }
}
eco_repair_hold

# Slew and capacitance behind the hold cells, then hold again
# A hold cell can land at the driver of a long net and drive all of it: in run 028's
# top, hold7243 (sg13g2_dlygate4sd3_1) drove 0.59 pF with 3.74 ns of slew against
# 2.51 ns. The net is buffered again, which shortens its delay, so hold is repaired once
# more on the buffered nets.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
eco_slew_drivers $block
eco_repair_hold

# The level's own step after the repair (ECO_POST_REPAIR_TCL), such as cells that a
# split net needs
if {[env_var_exists_and_non_empty ECO_POST_REPAIR_TCL]} {
  source $::env(ECO_POST_REPAIR_TCL)
}
eco_report "after the repair, before legalization (new nets on placement estimates)"

# Legalization of the changed cells, every unchanged cell locked
eco_legalize $block $cells_before $::env(ECO_MAX_MOVE)
eco_count_changes $block $before $cells_before

# Route
# No -allow_congestion: with the other cells in place, congestion here means a new
# cell in a crowded spot, and the detailed router would stop on the guides (run 022).
eco_route_and_finish $block $results/5_route.odb {}

# The stage's figures come from a session of its own (eco_report.tcl): here the same
# report crashed with signal 11 after the route (run 025).
