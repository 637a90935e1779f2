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

# The round's worst setup and hold slack over every corner, in ns at four digits, and
# its count of pins over the slew limit, for flow/common/eco_rounds.sh, which runs
# another round while either slack is under its target and a slew round while any pin
# is over the limit
proc eco_worst {kind} {
  sta::redirect_string_begin
  report_worst_slack -$kind -digits 4
  set text [sta::redirect_string_end]
  if {![regexp "worst slack $kind (\\S+)" $text -> value] || ![string is double -strict $value]} {
    error "ECO: no worst $kind slack in '$text'"
  }
  return $value
}
# Pins over the slew limit: ECO_SLEW_LIMIT_NS where the level sets it, below the
# Liberty's, else the Liberty's own; pins over the Liberty's capacitance limit; and
# register clock pins over ECO_CLOCK_SLEW_NS
if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT_NS]} {
  set_max_transition $::env(ECO_SLEW_LIMIT_NS) [current_design]
}
set slew_pins [concat [eco_electrical_violators] [eco_clock_slew_violators]]
puts "ECO $::eco_stem: [llength $slew_pins] pins over the slew or capacitance limit (clock pins at the clock limit): $slew_pins"

set slack_file $::env(RESULTS_DIR)/${::eco_stem}_slack.txt
set stream [open $slack_file w]
puts $stream "setup [eco_worst max]"
puts $stream "hold [eco_worst min]"
puts $stream "slew_pins [llength $slew_pins]"
close $stream
puts "ECO $::eco_stem: worst slack written to $slack_file"
