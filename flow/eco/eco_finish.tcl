# Partition ECO after its scratch route (eco_route.py): checks of the routed database,
# fill, supplies, the counts against the released partition, and timing on the ECO's
# own extraction.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_routed.odb 6_0_release.sdc

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. common eco_lib.tcl]
set ::eco_stem 6_0_eco
set block [ord::get_db_block]
source $::env(RESULTS_DIR)/6_0_eco_before.tcl

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Antenna rule on every net; a fault here would need diodes, which this stage doesn't
# place, so it stops
set antenna_report $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {[check_antennas -report_file $antenna_report]} {
  error "ECO: antenna faults after the route ($antenna_report)"
}

# The router's own design-rule check over the whole partition, the held wires with the
# new ones
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
  error "ECO: the router's check wrote no report"
}
set handle [open $drc_report]
set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle
puts "ECO: $violations routing violations over the whole partition ($drc_report)"
if {$violations != 0} {
  error "ECO: $violations routing violations ($drc_report)"
}

# Fill, supplies and the database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_count_changes $block $nets_before $cells_before
# Written before the extraction, which drops the wires' patches (eco_lib.tcl)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

set_propagated_clock [all_clocks]
eco_extract after
eco_constraints after
eco_report "partition, on extracted parasitics"
