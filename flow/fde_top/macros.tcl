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
# Lower-left corners in um. The copies on the bottom leg are mirrored, so that their link
# pins face the channel west of them. Each stands on a multiple of 0.42 um in y and, for
# MY, with its east edge on a multiple of 0.48 um, a little off the round figures, so that
# its Metal2 and Metal3 pins lie on the top's tracks and every channel stays at 30 um or
# less.
set partition_sites {
  u_chan0 {1309.60 79.80 MY}
  u_chan1 {2619.52 79.80 MY}
  u_chan2 {0 529.62 R0}
  u_chan3 {0 2203.32 R0}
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

# Partition pins on the top's tracks: Metal2 pins in x, Metal3 pins in y
set tech [ord::get_db_tech]
lassign [[$block findTrackGrid [$tech findLayer Metal2]] getGridPatternX 0] x_origin x_count x_step
lassign [[$block findTrackGrid [$tech findLayer Metal3]] getGridPatternY 0] y_origin y_count y_step
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    switch [$layer getName] {
      Metal2 {
        set offset [expr {([$box xMin] + [$box xMax]) / 2 - $x_origin}]
        set step $x_step
      }
      Metal3 {
        set offset [expr {([$box yMin] + [$box yMax]) / 2 - $y_origin}]
        set step $y_step
      }
      default {
        utl::error FLW 707 "pin [$inst getName]/[$mterm getName] is on [$layer getName], not Metal2 or Metal3"
      }
    }
    if {$offset % $step} {
      utl::error FLW 703 "pin [$inst getName]/[$mterm getName] is off the [$layer getName] tracks"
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
# Metal4, so that FastRoute keeps TopMetal1 open over the copies. The partition's own
# Metal5 shapes (its SRAM straps and the vias under its TopMetal1 straps), listed by
# its abstract, become the top's obstructions in each copy's place. The rest of Metal5
# over a partition is the top's, for wires that change column on their way across.
set metal5 [[ord::get_db_tech] findLayer Metal5]
source [file join [file dirname [info script]] metal5_listing.tcl]
set rects [read_metal5_listing $::env(TOP_CHAN_VIEWS)/fde_chan_metal5.txt]
foreach inst $partitions {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set y0 [expr {[$box yMin] + round($y0 * $dbu)}]
    set y1 [expr {[$box yMin] + round($y1 * $dbu)}]
    if {$orient eq "R0"} {
      set left [expr {[$box xMin] + round($x0 * $dbu)}]
      set right [expr {[$box xMin] + round($x1 * $dbu)}]
    } elseif {$orient eq "MY"} {
      set left [expr {[$box xMax] - round($x1 * $dbu)}]
      set right [expr {[$box xMax] - round($x0 * $dbu)}]
    } else {
      utl::error FLW 706 "partition [$inst getName] in $orient: only R0 and MY are placed"
    }
    odb::dbObstruction_create $block $metal5 $left $y0 $right $y1
  }
}
puts "Metal5 obstructions: [llength $rects] in each of [llength $partitions] partitions"
