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

# The round's worst setup and hold slack over every corner, in ns at four digits, and its
# slew and capacitance violators, for flow/common/eco_rounds.sh, which runs another round
# while a slack is under its target or a pin is over its limit
proc eco_worst {kind} {
  sta::redirect_string_begin
  report_worst_slack -$kind -digits 4
  set text [sta::redirect_string_end]
  if {![regexp "worst slack $kind (\\S+)" $text -> value] || ![string is double -strict $value]} {
    error "ECO: no worst $kind slack in '$text'"
  }
  return $value
}
# Pins over their slew or capacitance limit after the route, against ECO_SLEW_LIMIT_NS where the
# level sets it: run 044's top ended its first round with three antenna diodes at 2.58 ns behind
# a net that the repair had split on the placement's estimate
proc eco_violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators -no_line_splits
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)$} $text]
}
if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT_NS]} {
  set_max_transition $::env(ECO_SLEW_LIMIT_NS) [current_design]
}
set slack_file $::env(RESULTS_DIR)/${::eco_stem}_slack.txt
set stream [open $slack_file w]
puts $stream "setup [eco_worst max]"
puts $stream "hold [eco_worst min]"
puts $stream "slew [eco_violators max_slew]"
puts $stream "capacitance [eco_violators max_capacitance]"
close $stream
puts "ECO $::eco_stem: worst slack written to $slack_file"
