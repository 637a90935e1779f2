# Early clock pins leave the register tree
# EARLY_CLOCK_PINS lists MASTER/PIN/ADVANCE: every instance of a matching master has
# that clock pin fed by its own branch after the tree is built, ADVANCE ns (slow corner)
# ahead of the mean register arrival.
set ::early_clock_pins {}
foreach entry $::env(EARLY_CLOCK_PINS) {
  lassign [split $entry /] pattern pin_name advance
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm $pin_name]
    lappend ::early_clock_pins [list [$inst getName] $pin_name $advance]
    $pin disconnect
  }
}
if {![llength $::early_clock_pins]} {
  error "EARLY_CLOCK_PINS matches no instance"
}
puts "Clock pins taken off the tree: [llength $::early_clock_pins]"
