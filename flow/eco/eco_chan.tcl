# Release 1.1's saturation change on release 1.0's routed partition

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set_propagated_clock [all_clocks]

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. common eco_lib.tcl]
source [file join $flow_dir eco_apply.tcl]
set ::eco_stem 6_0_eco

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach setting {ECO_EDITS_FILE ECO_SIGNAL_LAYERS ECO_FILLER_WINDOW} {
  if {![env_var_exists_and_non_empty $setting]} {
    error "ECO: $setting is not set"
  }
}

# Release 1.0's timing
eco_extract before
eco_constraints before
eco_report "release 1.0, on extracted parasitics"

set nets_before [eco_net_signatures $block]
set cells_before [eco_cell_places $block]

# New wiring stays below Metal5, which the top routes over the partition
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
global_route -start_incremental

# Cones of the patched synthesis
set changes [eco_apply_edits $block $::env(ECO_EDITS_FILE)]
set added [dict get $changes added]
set removed [concat [dict get $changes removed] [dict get $changes diodes]]
puts "ECO: [llength $added] cells added, [llength $removed] cells removed"

# Placement of the new cells
# Each new cell starts at the median of the cells that share its nets, placed ones
# first. Fillers in a window around that point make room, and every other cell is
# locked, so that only the new cells move.
proc eco_neighbour_median {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

set unplaced $added
while {[llength $unplaced]} {
  set left {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set point [eco_neighbour_median $inst]
    if {![llength $point]} {
      lappend left $name
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    error "ECO: no placed neighbour for $left"
  }
  set unplaced $left
}

set window [expr {round($::env(ECO_FILLER_WINDOW) * $dbu)}]
set fill_masters $::env(FILL_CELLS)
set fillers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    lappend fillers $inst
  }
}
set freed {}
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set x0 [expr {$x - $window}]
  set x1 [expr {$x + [[$inst getMaster] getWidth] + $window}]
  set y0 [expr {$y - $window}]
  set y1 [expr {$y + [[$inst getMaster] getHeight] + $window}]
  foreach filler $fillers {
    if {[lsearch -exact $freed [$filler getName]] >= 0} continue
    set box [$filler getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend freed [$filler getName]
    }
  }
}
foreach name $freed {
  odb::dbInst_destroy [$block findInst $name]
}
puts "ECO: [llength $freed] fillers taken out around the new cells: [lsort $freed]"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] >= 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "ECO: %-24s %-24s at %9.2f %9.2f um" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Timing with the new nets on the placement's estimate
estimate_parasitics -placement
read_extracted before
eco_report "after the edits, new nets on placement estimates"

# Incremental route of the touched nets
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} continue
  lappend touched $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] nets routed again: [lsort $touched]"

# The detailed router can't read back its own wires that end in an explicit extension
# (DRT-1010, 'Unsupported non-orthogonal wire', on untouched nets at the ports and SRAM
# pins of release 1.0's partition), so those nets are routed again as well.
proc eco_extension_nets {block} {
  set names {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}
set extended [eco_extension_nets $block]
foreach name $extended {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts "ECO: [llength $extended] more nets routed again, whose wires end in an explicit extension: [lsort $extended]"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/${::eco_stem}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/${::eco_stem}_maze.log -verbose 1]
detailed_route {*}$route_args

set iterations 0
while {[check_antennas] && $iterations < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr iterations
}
check_antennas -report_file $::env(REPORTS_DIR)/${::eco_stem}_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Fill, supplies and the database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_count_changes $block $nets_before $cells_before
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
