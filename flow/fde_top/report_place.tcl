# Placement report of the top level at the slow corner

foreach lib $::env(REPORT_LIBERTY) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cells and area
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
puts [format "Placed cells: %d, area %.0f um2" $cells [expr {$cell_area / $dbu / $dbu}]]
report_design_area

# Setup
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Endpoints under this stage's margin
set margins [open $::env(REPORT_MARGINS)]
regexp -line {SETUP_MARGIN_PLACE := (\S+)} [read $margins] -> margin
close $margins
set short [llength [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
puts "Endpoints under the placement margin of $margin ns: $short"

# Wires to and from the partitions
foreach partition [get_cells -filter "ref_name == fde_chan"] {
  set name [get_full_name $partition]
  puts "\n$name"
  report_checks -path_delay max -to [get_pins $name/*] -format end
  report_checks -path_delay max -from [get_pins $name/*] -format end
}

# Congestion of the corner region
# The estimator, the pilot table and every bus to the partitions meet in the corner, so we
# route the placed design globally and count the overflowing gcells there, over the
# partitions, and in the channels and strips.
source $::env(REPORT_FASTROUTE)
set report $::env(REPORT_CONGESTION)
file delete $report
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $report

set regions [dict create corner [lmap value {0 0 1280 500} {expr {round($value * $dbu)}}]]
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "fde_chan"} continue
  set box [$partition getBBox]
  dict set regions [$partition getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set counts [dict create]
if {[file exists $report]} {
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> ax ay bx by]} continue
    set x [expr {($ax + $bx) / 2.0 * $dbu}]
    set y [expr {($ay + $by) / 2.0 * $dbu}]
    set where "channels and strips"
    dict for {name box} $regions {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set where $name
        break
      }
    }
    dict incr counts $where
  }
  close $file
}
puts "Overflowing gcells by region: [expr {[dict size $counts] ? $counts : {none}}]"
