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

