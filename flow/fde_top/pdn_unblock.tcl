# Lift the grid's TopMetal1 blockage over the partitions

set block [ord::get_db_block]
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fde_chan"} continue
  $inst getBBox
}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
  foreach partition $partitions {
    if {[$box xMin] == [$partition xMin] && [$box yMin] == [$partition yMin] &&
        [$box xMax] == [$partition xMax] && [$box yMax] == [$partition yMax]} {
      odb::dbObstruction_destroy $obstruction
      break
    }
  }
}

# Narrow TopMetal2 pieces
# Besides the 6 um stripes, the grid generator leaves narrower TopMetal2 pieces in the
# channel under P3 and along the die's top edge, 4.0 to 4.9 um from a full stripe,
# which breaks the layer's wide-line spacing (TM2.bR in run 014). They duplicate the
# stripe beside them, so they go, with the vias that land on them.
set dbu [$block getDbUnitsPerMicron]
set stripe_width [expr {round(6.0 * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set pieces {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} continue
      set width [expr {min([$sbox getDX], [$sbox getDY])}]
      if {$width < $stripe_width} { lappend pieces $sbox }
    }
    foreach piece $pieces {
      set x0 [$piece xMin]; set y0 [$piece yMin]; set x1 [$piece xMax]; set y1 [$piece yMax]
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
          odb::dbSBox_destroy $sbox
        }
      }
      puts [format "Narrow TopMetal2 piece of %s removed: %.2f %.2f %.2f %.2f" $net_name \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
      odb::dbSBox_destroy $piece
      incr removed
    }
  }
}
puts "Narrow TopMetal2 pieces removed: $removed"
