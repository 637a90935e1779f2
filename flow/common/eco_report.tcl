# Timing report of the ECO's routed database, in a session of its own
# In the stage's own session this report crashed after the route (signal 11 in run 025,
# after the database was written), and in a fresh session it did not.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]
set ::eco_stem $::env(ECO_STEM)

eco_extract after
eco_constraints after
eco_report "$::eco_stem: after the route, on extracted parasitics"
foreach corner $::env(CORNERS) {
  puts "Hold at the $corner corner, 10 worst endpoints"
  report_checks -path_delay min -group_path_count 10 -format end -scenes $corner
}
