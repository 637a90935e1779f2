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

# The partition's Metal5 obstruction, back in its master
# The top routed with the partition's run-time LEF, which stops its obstruction at
# Metal4 (FastRoute takes a block's Metal5 obstruction as blocking TopMetal1 too), and
# with the same Metal5 rectangles as the top's own obstructions over each copy
# (macros.tcl). Here they move into the master, so that the final database holds the
# partition as its hand-off LEF states it: the same rectangles, now the partition's.
set master [[ord::get_db] findMaster fde_chan]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] metal5_listing.tcl]
set rects {}
foreach rect [read_metal5_listing $::env(TOP_CHAN_VIEWS)/fde_chan_metal5.txt] {
  lappend rects [lmap value $rect {expr {round($value * $dbu)}}]
}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $metal5} {
    utl::error FLW 708 "the partition's master already has Metal5 obstructions"
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lappend partitions [$inst getBBox]
  }
}
set moved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $metal5} continue
  foreach partition $partitions {
    if {[$box xMin] >= [$partition xMin] && [$box xMax] <= [$partition xMax] &&
        [$box yMin] >= [$partition yMin] && [$box yMax] <= [$partition yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr moved
      break
    }
  }
}
if {$moved != [llength $rects] * [llength $partitions]} {
  utl::error FLW 709 "found $moved Metal5 obstructions over the partitions, expected [llength $rects] in each of [llength $partitions]"
}
foreach rect $rects {
  odb::dbBox_create $master $metal5 {*}$rect
}
puts "Metal5 obstruction: [llength $rects] rectangles moved from each of [llength $partitions] copies into the master"
