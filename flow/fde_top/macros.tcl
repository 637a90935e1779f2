# Partition copies and the pilot-table SRAM

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fde_chan"} {
    lappend partitions $inst
  } elseif {[string match RM_IHPSG13_* $master]} {
    lappend srams $inst
  }
}
if {[llength $partitions] != 4 || [llength $srams] != 1} {
  utl::error FLW 701 "expected 4 partitions and 1 SRAM, found [llength $partitions] and [llength $srams]"
}

# Partitions
# Lower-left corners in um. The copies on the bottom leg are mirrored, so that their pins
# face the corner. They stand a little west of the round figures, which puts their pins on
# the Metal2 tracks and keeps every channel between partitions at 30 um or less.
set partition_sites {
  u_chan0 {1309.60 80 MY}
  u_chan1 {2619.52 80 MY}
  u_chan2 {0 530 R0}
  u_chan3 {0 2160 R0}
}
foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $partition_sites $name]} {
    utl::error FLW 702 "partition instance $name has no site in the floorplan"
  }
  lassign [dict get $partition_sites $name] x y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Partition pins on the top's Metal2 tracks
set metal2 [$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
lassign [$metal2 getGridPatternX 0] track_origin track_count track_step
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($x - $track_origin) % $track_step} {
      utl::error FLW 703 "pin [$inst getName]/[[$iterm getMTerm] getName] is off the Metal2 tracks"
    }
  }
}

# Pilot-table SRAM
# It sits at the west end of the corner, on a row boundary, with its top 20 um below the
# channel under P2, and faces its pin row south into the estimator. The halo is a hard
# placement blockage, which the placer and legalizer both respect.
set sram [lindex $srams 0]
set sram_top [expr {round(480 * $dbu)}]
set sram_y [expr {(($sram_top - [[$sram getMaster] getHeight]) / $site_height) * $site_height}]
$sram setOrient R0
$sram setLocation 0 $sram_y
$sram setPlacementStatus FIRM

set halo [expr {round(20 * $dbu)}]
set box [$sram getBBox]
set die [$block getDieArea]
odb::dbBlockage_create $block \
  [expr {max([$box xMin] - $halo, [$die xMin])}] [expr {max([$box yMin] - $halo, [$die yMin])}] \
  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]

# Metal5 over the partitions
# The top's router reads the partition's run-time LEF, whose obstructions stop at
# Metal4, so that FastRoute keeps TopMetal1 open over the copies. Metal5 belongs to the
# partition's SRAM grid and stays closed by this obstruction in its place.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst $partitions {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
