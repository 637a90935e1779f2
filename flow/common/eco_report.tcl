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

# The round's worst setup and hold slack over every corner, in ns at four digits, for
# flow/common/eco_rounds.sh, which runs another round while either is under its target
proc eco_worst {kind} {
  sta::redirect_string_begin
  report_worst_slack -$kind -digits 4
  set text [sta::redirect_string_end]
  if {![regexp "worst slack $kind (\\S+)" $text -> value] || ![string is double -strict $value]} {
    error "ECO: no worst $kind slack in '$text'"
  }
  return $value
}
set slack_file $::env(RESULTS_DIR)/${::eco_stem}_slack.txt
set stream [open $slack_file w]
puts $stream "setup [eco_worst max]"
puts $stream "hold [eco_worst min]"
close $stream
puts "ECO $::eco_stem: worst slack written to $slack_file"
