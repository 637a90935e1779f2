# Hand-off SDC of one level and mode, with every port delay resolved on the final database

set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)_$corner.spef
}

# Constraints as sign-off reads them
# Sign-off sources the mode's SDC after its parasitics, with the mode in SIGNOFF_MODE and
# the tree built, so that the port-budget procedures give each delay the register
# nearest the mean clock arrival as its reference pin. With three corners loaded that
# register is the nearest at every corner, which suits one file for all of them.
# Sign-off picks one for each corner in its own session, so its port slacks can differ
# from this file's by a few picoseconds.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

set out $::env(HANDOFF_OUT)
write_sdc -no_timestamp -digits 6 $out.raw
set input [open $out.raw]
set output [open $out w]
puts $output "# Written by scripts/handoff_sdc.tcl from $::env(HANDOFF_SDC), $::env(HANDOFF_MODE) mode,\
  resolved on [file tail $::env(HANDOFF_ODB)] at the slow, typ and fast corners"
fcopy $input $output
close $input
close $output
file delete $out.raw
puts "Wrote $out"

# Timing of the original constraints, for the read-back to compare with
if {[info exists ::env(HANDOFF_TIMING)]} {
  source [file join [file dirname [info script]] handoff_timing.tcl]
  write_timing $::env(HANDOFF_TIMING) $corners
}
