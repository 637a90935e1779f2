# Spare cells for metal-only fixes

# One group of spares: master and count
set spare_mix {
  sg13g2_inv_2     2
  sg13g2_buf_4     1
  sg13g2_nand2_2   2
  sg13g2_nor2_2    2
  sg13g2_mux2_2    1
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_sdfrbpq_1 1
}
# Spare cells per placed cell
set spare_fraction 0.01
set tie_master sg13g2_tielo
set tie_pin L_LO
# Liberty's default fanout limit
set tie_loads 8
set group_rows 2

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# Group size and count
set group_size 0
foreach {name count} $spare_mix {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare master $name is not in the libraries"
  }
  incr group_size $count
}
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
set groups [expr {max(1, round($spare_fraction * $cells / $group_size))}]

# Region of the level's registers
# A spare flop joins the clock tree, so one far outside this region would stretch the
# tree's sink region and delay every register's clock. Groups more than one group
# spacing outside it have no flop.
set register_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
  lassign [$inst getLocation] x y
  if {![llength $register_box]} {
    set register_box [list $x $y $x $y]
  }
  lassign $register_box x0 y0 x1 y1
  set register_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

# Group layout
# Cells go to the group's rows largest first, each to the shortest row, ties last.
set spare_cells {}
foreach {name count} $spare_mix {
  set kind [regsub {^sg13g2_(.*)_[0-9]+$} $name {\1}]
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells [list ${kind}_$index $name]
  }
}
set tie_inputs 0
foreach cell $spare_cells {
  foreach mterm [[$db findMaster [lindex $cell 1]] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "CLK"} {
      incr tie_inputs
    }
  }
}
set ties [expr {($tie_inputs + $tie_loads - 1) / $tie_loads}]
set layout_cells $spare_cells
for {set index 0} {$index < $ties} {incr index} {
  lappend layout_cells [list tie_$index $tie_master]
}
set by_width [lsort -decreasing -integer -index 2 [lmap cell $layout_cells {
  list {*}$cell [[$db findMaster [lindex $cell 1]] getWidth]
}]]
set row_cells [lrepeat $group_rows {}]
set row_widths [lrepeat $group_rows 0]
foreach cell $by_width {
  set shortest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $cell]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $cell 2]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# Free row intervals
# Rows already end at the macro halos. Placement blockages, macros with their halos
# and fixed cells are taken out as well, and so is every interval too short for a
# group.
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  set macro [[$inst getMaster] isBlock]
  if {!$macro && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  set left 0
  set bottom 0
  set right 0
  set top 0
  set halo [$inst getHalo]
  if {$macro && $halo ne "NULL"} {
    set left [$halo xMin]
    set bottom [$halo yMin]
    set right [$halo xMax]
    set top [$halo yMax]
  }
  lappend obstacles [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}

proc interval_subtract {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval x0 x1 origin
    if {$high <= $x0 || $low >= $x1} {
      lappend result $interval
      continue
    }
    if {$low > $x0} {
      lappend result [list $x0 $low $origin]
    }
    if {$high < $x1} {
      lappend result [list $high $x1 $origin]
    }
  }
  return $result
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set free [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set intervals [list [list [$box xMin] [$box xMax] [$box xMin]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < $y + $row_height && $y1 > $y} {
      set intervals [interval_subtract $intervals $x0 $x1]
    }
  }
  set wide [lmap interval $intervals {
    lassign $interval x0 x1
    if {$x1 - $x0 < $group_width} continue
    set interval
  }]
  dict lappend free $y {*}$wide
  dict set orients $y [$row getOrient]
}
set area 0.0
dict for {y intervals} $free {
  foreach interval $intervals {
    lassign $interval x0 x1
    set area [expr {$area + double($x1 - $x0) * $row_height}]
  }
}
set row_ys [lsort -integer [dict keys $free]]
set y_min [lindex $row_ys 0]

# Whether a group fits with its lowest row at y: free rows over its width, clear of
# the groups already placed
proc group_fits {free placed y left width rows row_height} {
  for {set row 0} {$row < $rows} {incr row} {
    set row_y [expr {$y + $row * $row_height}]
    if {![dict exists $free $row_y]} {
      return 0
    }
    set inside 0
    foreach interval [dict get $free $row_y] {
      lassign $interval x0 x1
      if {$x0 <= $left && $left + $width <= $x1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  set top [expr {$y + $rows * $row_height}]
  foreach box $placed {
    lassign $box x0 y0 x1 y1
    if {$left < $x1 && $x0 < $left + $width && $y < $y1 && $y0 < $top} {
      return 0
    }
  }
  return 1
}

# Group positions
# The free area is cut into bands about as tall as the spacing of the groups, and
# the bands are walked in a serpentine. Each group stands at the middle of an equal
# share of the free area along that walk, so narrow strips and channels get groups
# in proportion to their area.
set band [expr {max(1, round(sqrt($area / $groups) / $row_height)) * $row_height}]
set bands [dict create]
foreach y $row_ys {
  dict lappend bands [expr {($y - $y_min) / $band}] $y
}
set share [expr {$area / $groups}]
set targets {}
for {set index 0} {$index < $groups} {incr index} {
  lappend targets [expr {($index + 0.5) * $share}]
}

set positions {}
set walked 0.0
foreach band_index [lsort -integer [dict keys $bands]] {
  set ys [dict get $bands $band_index]
  set points {}
  set pieces {}
  foreach y $ys {
    foreach interval [dict get $free $y] {
      lassign $interval x0 x1
      lappend points $x0 $x1
      lappend pieces [list $x0 $x1]
    }
  }
  set points [lsort -integer -unique $points]
  set spans {}
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set depth 0
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x0 <= $middle && $middle < $x1} {
        incr depth $row_height
      }
    }
    lappend spans [list $low $high $depth]
  }
  if {$band_index % 2} {
    set spans [lreverse $spans]
  }
  set band_y [expr {$y_min + $band_index * $band + $band / 2}]
  foreach span $spans {
    lassign $span low high depth
    set span_area [expr {double($high - $low) * $depth}]
    while {[llength $targets] && [lindex $targets 0] < $walked + $span_area} {
      set along [expr {([lindex $targets 0] - $walked) / $depth}]
      set x [expr {$band_index % 2 ? $high - $along : $low + $along}]
      lappend positions [list [expr {round($x)}] $band_y]
      set targets [lrange $targets 1 end]
    }
    set walked [expr {$walked + $span_area}]
  }
}
if {[llength $positions] != $groups} {
  error "spares: [llength $positions] of $groups group positions found"
}

# Each group takes the free rows nearest its position
set placed {}
set group_places {}
foreach position $positions {
  lassign $position x y
  set best {}
  foreach row_y $row_ys {
    set distance_y [expr {abs($row_y + $group_rows * $row_height / 2 - $y)}]
    if {[llength $best] && $distance_y >= [lindex $best 2]} continue
    foreach interval [dict get $free $row_y] {
      lassign $interval x0 x1 origin
      set left [expr {min(max($x - $group_width / 2, $x0), $x1 - $group_width)}]
      set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
      if {![group_fits $free $placed $row_y $left $group_width $group_rows $row_height]} continue
      set distance [expr {abs($left + $group_width / 2 - $x) + $distance_y}]
      if {![llength $best] || $distance < [lindex $best 2]} {
        set best [list $left $row_y $distance]
      }
    }
  }
  if {![llength $best]} {
    error "spares: no free rows for a group near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
  }
  lassign $best left row_y
  lappend placed [list $left $row_y [expr {$left + $group_width}] [expr {$row_y + $group_rows * $row_height}]]
  lappend group_places [list $left $row_y]
}

# Cells and their connections
# Every input but a flop's clock is tied low, so a flop is held in reset. Flops take
# the tree's clock, so that a fix finds a balanced clock at each one, and they stay
# out of the scan chains. A flop with a tied clock would leave its data pin an
# unconstrained endpoint.
set listing {}
set counts [dict create]
set group 0
foreach place $group_places {
  lassign $place left bottom
  set tie_nets {}
  for {set index 0} {$index < $ties} {incr index} {
    lappend tie_nets [odb::dbNet_create $block spare_${group}_low_$index]
  }
  lassign $register_box x0 y0 x1 y1
  set clocked [expr {$x0 - $band <= $left && $left <= $x1 + $band && $y0 - $band <= $bottom && $bottom <= $y1 + $band}]
  set row 0
  foreach members $row_cells {
    set y [expr {$bottom + $row * $row_height}]
    set x $left
    foreach cell $members {
      lassign $cell suffix name width
      if {!$clocked && [[$db findMaster $name] findMTerm CLK] ne "NULL"} {
        set x [expr {$x + $width}]
        continue
      }
      set inst [odb::dbInst_create $block [$db findMaster $name] spare_${group}_$suffix]
      $inst setOrient [dict get $orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend listing [list [$inst getName] $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set x [expr {$x + $width}]
    }
    incr row
  }
  set pins {}
  foreach cell $spare_cells {
    lassign $cell suffix name
    set inst [$block findInst spare_${group}_$suffix]
    if {$inst eq "NULL"} continue
    dict incr counts $name
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        lappend pins $iterm
      }
    }
  }
  for {set index 0} {$index < $ties} {incr index} {
    set tie [$block findInst spare_${group}_tie_$index]
    [$tie findITerm $tie_pin] connect [lindex $tie_nets $index]
  }
  set index 0
  foreach iterm $pins {
    $iterm connect [lindex $tie_nets [expr {$index / $tie_loads}]]
    incr index
  }
  incr group
}
global_connect

# Sizing and repair leave the spares' gates, ties and tie nets alone. Flops stay
# free of dont_touch, which would stop the tree builder (ODB-0370).
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] ne "NULL"} continue
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Counts and listing
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "Spare cells: $total in $groups groups of up to $group_size, [expr {$groups * $ties}] tie cells, on $cells cells"
dict for {name count} $counts {
  puts [format "  %-18s %5d" $name $count]
}
set file [open [file join $::env(REPORTS_DIR) spares.txt] w]
puts $file [format "%-28s %-18s %10s %10s" instance master x_um y_um]
foreach entry $listing {
  puts $file [format "%-28s %-18s %10.2f %10.2f" {*}$entry]
}
close $file
