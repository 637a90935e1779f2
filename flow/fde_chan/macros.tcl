# Macro placement of the channel partition
# Bank 0 and the store sit along the north edge in R0, so their pins (on the bottom
# edge in R0) face south into the logic. Bank 1 sits at the south-west corner in MX,
# so its pins face north. The datapath fills the band between them.

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_um {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Snap down or up to a multiple of a grid, from an origin
proc snap {value origin grid direction} {
  set steps [expr {($value - $origin) / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  format %.3f [expr {$origin + $steps * $grid}]
}

set bank0 [find_macro *u_bank0*]
set bank1 [find_macro *u_bank1*]
set store [find_macro *u_store*]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set spacing 30.0

# North row, flush with the core's top edge and aligned to the rows below
lassign [size_um $bank0] bank_width bank_height
lassign [size_um $store] store_width store_height
set north_y [snap [expr {$core_y1 - $bank_height}] $core_y0 $row_height down]
set store_x [snap [expr {$core_x0 + $bank_width + $spacing}] $core_x0 $site_width up]
place_macro -macro_name [$bank0 getName] -location [list $core_x0 $north_y] -orientation R0 -exact
place_macro -macro_name [$store getName] -location [list $store_x $north_y] -orientation R0 -exact

# Bank 1 in the south-west corner
place_macro -macro_name [$bank1 getName] -location [list $core_x0 $core_y0] -orientation MX -exact

# Pocket east of the store
# The strip between the store's halo and the core's east edge is too narrow for
# useful logic and would trap cells against the edge, so it is blocked.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set pocket_x [expr {$store_x + $store_width + $halo_x}]
if {$pocket_x < $core_x1} {
  create_blockage -region [list $pocket_x $north_y $core_x1 $core_y1]
}

foreach inst [list $bank0 $store $bank1] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts "Macro [$inst getName] [$inst getOrient] at [$box xMin] [$box yMin] (dbu)"
}
