# Slew round on a routed ECO result: the drivers of the pins over the slew limit, and
# nothing else, change
#
# A round of flow/common/eco.tcl splits and buffers nets on the placement's estimate,
# and the route can then leave a split net's far end over the limit: in run 044's top,
# fanout7896 (an sg13g2_buf_1 that the repair added and legalization moved 36 um) and
# two antenna diodes on its net kept 2.58 ns of slew against 2.507 ns behind an
# sg13g2_buf_2. A full round judged on slew repairs timing again and moves other nets:
# run 044's second round left 14 pins over 2.38 ns. This round reads the routed result
# (ECO_INPUT_ODB), times it on its own extraction, and steps each violating pin's driver
# up one size at a time (eco_slew_drivers) with the routed wires still in the timing,
# then legalizes the resized cells, every other cell locked, and routes. It writes
# 5_route.odb; flow/common/eco_rounds.sh keeps it only if its report is better. Pins
# over the Liberty's capacitance limit (run 046's top: hold7943, a delay cell that
# legalization had moved 391.5 um, at 308.7 fF against 300 fF) are handled alike. Register
# clock pins over ECO_CLOCK_SLEW_NS at ECO_CLOCK_SLEW_SCENE count as well, and their tree
# buffers grow the same way.
foreach setting {ECO_INPUT_ODB ECO_STEM ECO_MAX_MOVE} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    error "ECO slew round: $setting is not set"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_ODB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]
set ::eco_stem $::env(ECO_STEM)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

eco_extract before
eco_constraints before
eco_report "slew round, before, on extracted parasitics"

# The limit that flow/common/eco_report.tcl counts against
if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT_NS]} {
  set_max_transition $::env(ECO_SLEW_LIMIT_NS) [current_design]
}
set pins [concat [eco_electrical_violators] [eco_clock_slew_violators]]
if {![llength $pins]} {
  error "ECO slew round: no pin over the slew limit on $::env(ECO_INPUT_ODB)"
}
puts "ECO slew round: [llength $pins] pins over the limit: $pins"

set before [eco_net_signatures $block]
set cells_before [eco_cell_places $block]

remove_fillers
global_route -start_incremental

# Every net keeps its extracted wire while its driver grows: data pins first, then
# register clock pins at the clock limit
eco_slew_drivers $block eco_electrical_violators
eco_slew_drivers $block eco_clock_slew_violators
eco_report "slew round, after resizing (extracted wires, new drivers)"

eco_legalize $block $cells_before $::env(ECO_MAX_MOVE)
eco_count_changes $block $before $cells_before
eco_route_and_finish $block $results/5_route.odb {}
