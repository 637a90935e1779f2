# Antenna diodes at the partition's inputs
# The partition's abstract carries no antenna figures, so the top's router can hang
# millimetres of wire on an input pin, and the top's hold repair can leave its own
# diode on the far side of a new buffer. In run 026 two inputs reached antenna ratios
# of 1,533 and 370 in the strict deck of the top's GDS. A diode beside each input pin,
# inside the partition, holds whatever the top connects.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin [lindex [lmap mterm [$diode getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set mterm
}] 0]
set core [$block getCoreArea]

set added 0
foreach bterm [$block getBTerms] {
  # The clock pin keeps the tree as it was built
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] eq $::env(CLOCK_PORT)} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  # Just inside the core, beside the edge that the pin stands on
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$diode getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$diode getHeight]))}]
  set inst [odb::dbInst_create $block $diode "input_diode_$added"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm [$diode_pin getName]] connect $net
  incr added
}
puts "Antenna diodes at the partition's inputs: $added"

global_connect
detailed_placement
