# The notch of the L-shaped die
# OpenROAD blocks the notch with obstructions that it reserves for itself, and the
# final report's clean-up for the DEF, which deletes every obstruction, stops on them.
# The clean-up leaves the reserved ones in place.
if {[info commands ::odb::dbObstruction_destroy_stock] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_stock
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::odb::dbObstruction_destroy_stock $obstruction
  }
}

# Narrow TopMetal2 pieces
# Besides the 6 um stripes, the grid generator leaves 2 to 3 um TopMetal2 pieces, with
# supply pin shapes on them, in the channel under P3 and along the notch and the die's
# top edge, 4.0 to 4.9 um from a full stripe (TopMetal2 runs horizontally, so their
# height is what is narrow). That breaks the layer's wide-line spacing
# (TM2.bR in run 014). They duplicate the stripe beside them, so they go with their vias
# and pin shapes before the layout is written.
set block [ord::get_db_block]
set narrow [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set pieces {}
    set vias {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias $sbox
      } elseif {[[$sbox getTechLayer] getName] eq "TopMetal2" && [$sbox getDY] < $narrow} {
        lappend pieces $sbox
      }
    }
    foreach piece $pieces {
      foreach via $vias {
        if {[$via xMin] >= [$piece xMin] && [$via xMax] <= [$piece xMax] &&
            [$via yMin] >= [$piece yMin] && [$via yMax] <= [$piece yMax]} {
          odb::dbSBox_destroy $via
        }
      }
      odb::dbSBox_destroy $piece
      incr removed
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      set kept [llength $boxes]
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
        if {[$box getDY] >= $narrow} continue
        odb::dbBox_destroy $box
        incr kept -1
        incr removed
      }
      if {$kept == 0} { odb::dbBPin_destroy $bpin }
    }
  }
}
puts "Narrow TopMetal2 stripe and pin shapes removed: $removed"
