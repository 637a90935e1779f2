# Link port buffers into the notch-edge strips
# The placer is free to slide a port buffer anywhere along its 1.1 mm wire to the partition,
# and it tends to pull it into the corner. We move each link's port buffers next to their
# pins, so that the wire behind them gets repeaters. Detailed placement legalizes them.

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]

set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(spec|eq)[0-9]_} [$bterm getName]]} continue
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set width [[$inst getMaster] getWidth]
    # Pins on the horizontal notch edge stand above the buffer, those on the vertical edge beside it
    if {[$pin xMax] - [$pin xMin] < [$pin yMax] - [$pin yMin]} {
      set left [expr {($x - $width / 2) / $site_width * $site_width}]
      set bottom [expr {(($y - $row_origin) / $row_height - 1) * $row_height + $row_origin}]
    } else {
      set left [expr {($x - $width) / $site_width * $site_width - $site_width}]
      set bottom [expr {($y - $row_origin) / $row_height * $row_height + $row_origin}]
    }
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "Moved $moved link port buffers next to their pins"

# Supply pins of the cells added by this step
global_connect
