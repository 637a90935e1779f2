# Antenna diodes at the partitions' edges
# The partition's abstract carries no antenna figures, so the top's router sees neither
# the gate area behind an input pin nor the diffusion behind an output pin. A diode
# goes beside each partition input, just outside the copy, and beside each top-level
# gate that a partition output drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin [lindex [lmap mterm [$diode getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set mterm
}] 0]

proc add_diode {block diode diode_pin net x y} {
  set name "antenna_diode_$::antenna_diodes"
  incr ::antenna_diodes
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm [$diode_pin getName]] connect $net
}
set ::antenna_diodes 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fde_chan"} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # 8 um outside the edge that the pin stands on
    if {[$pin yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - 8 * $dbu}]
    } elseif {[$pin xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + 8 * $dbu}]
    } elseif {[$pin xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] - 8 * $dbu - [$diode getWidth]}]
    } else {
      utl::error FLW 711 "pin [$inst getName]/[[$iterm getMTerm] getName] is on no edge of the copy"
    }
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $diode_pin $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set gate [$load getInst]
      if {[[$gate getMaster] getName] eq "fde_chan"} continue
      lassign [$gate getLocation] gate_x gate_y
      add_diode $block $diode $diode_pin $net $gate_x $gate_y
    }
  }
}
puts "Antenna diodes at the partition edges: $::antenna_diodes"

global_connect
detailed_placement

# Residual overflow through the incremental passes
# The stage's incremental routes after repair and power recovery take no
# -allow_congestion of their own, so with overflow left by design (see
# flow/fde_top/route.mk) they would stop the stage. They get it here.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::global_route_stock {*}$args]
  }
}
