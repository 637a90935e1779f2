# Placement report of the channel partition at the slow corner

foreach lib $::env(REPORT_LIBERTY) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Utilization of the rows, which end at the macros' halos
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  incr cells
}
set square [expr {double($dbu) * $dbu}]
puts [format "Placed cells: %d, area %.0f um2 on %.0f um2 of rows, utilization %.1f%%" \
  $cells [expr {$cell_area / $square}] [expr {$row_area / $square}] [expr {100.0 * $cell_area / $row_area}]]
report_design_area

# Setup
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Endpoints under this stage's margin
set margins [open $::env(REPORT_MARGINS)]
regexp -line {SETUP_MARGIN_PLACE := (\S+)} [read $margins] -> margin
close $margins
set short [llength [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
puts "Endpoints under the placement margin of $margin ns: $short"

# SRAM reads and writes
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  set name [get_full_name $macro]
  puts "\n$name ([get_property $macro ref_name])"
  puts "read"
  report_checks -path_delay max -from $macro -format end
  puts "write, setup"
  report_checks -path_delay max -to [get_pins $name/A_*] -format end
  puts "write, hold"
  report_checks -path_delay min -to [get_pins $name/A_*] -format end
}
