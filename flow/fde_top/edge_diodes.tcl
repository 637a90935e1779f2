# Antenna diodes at the partitions' edges
# The partition's abstract carries no antenna figures, so the top's router sees neither
# the gate area behind an input pin nor the diffusion behind an output pin. A diode
# stands just outside each copy beside each of its inputs, and beside each top-level
# gate that a partition output drives. A net that already has a diode gets none, so
# the procedure can run again after a repair has split nets: in run 026 a hold buffer
# put ahead of a partition input left the diode on the buffer's input, and the input
# reached an antenna ratio of 1,533 in the strict deck.
#
# With each_gate set (the routed ECO's step), a gate that a partition output drives gets
# a diode unless one on its net stands within 20 um of it, whether or not the net has
# one elsewhere: in run 046 the ECO's hold cell hold7806, on fwd_data[83] a few um from
# the net's diodes but joined to them only through upper metal, reached a ratio of 490.9
# on Metal2 in the strict deck.
proc edge_diodes {{each_gate 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set diode_pin [lindex [lmap mterm [$diode getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }] 0]

  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fde_chan"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {(!$each_gate || [$iterm isInputSignal]) && [net_has_diode $net $diode]} continue
      if {[$iterm isInputSignal]} {
        lassign [edge_place $box [$iterm getBBox] $dbu [$diode getWidth]] x y
        add_edge_diode $block $diode $diode_pin $net $x $y
        incr added
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] gate_x gate_y
        if {$each_gate && [diode_near $net $diode $gate_x $gate_y [expr {20 * $dbu}]]} continue
        add_edge_diode $block $diode $diode_pin $net $gate_x $gate_y
        incr added
      }
    }
  }
  puts "Antenna diodes at the partition edges: $added added"
  global_connect
}

proc net_has_diode {net diode} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $diode} {
      return 1
    }
  }
  return 0
}

# A diode on the net within distance (database units, on both axes) of a point
proc diode_near {net diode x y distance} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] ne $diode} continue
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) <= $distance && abs($dy - $y) <= $distance} {
      return 1
    }
  }
  return 0
}

# 8 um outside the edge of the copy that the pin stands on
proc edge_place {box pin dbu width} {
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin yMin] <= [$box yMin]} {
    set y [expr {[$box yMin] - 8 * $dbu}]
  } elseif {[$pin xMax] >= [$box xMax]} {
    set x [expr {[$box xMax] + 8 * $dbu}]
  } elseif {[$pin xMin] <= [$box xMin]} {
    set x [expr {[$box xMin] - 8 * $dbu - $width}]
  } else {
    utl::error FLW 711 "a partition pin at ($x, $y) is on no edge of its copy"
  }
  return [list $x $y]
}

proc add_edge_diode {block diode diode_pin net x y} {
  set index 0
  while {[$block findInst "antenna_diode_$index"] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $diode "antenna_diode_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm [$diode_pin getName]] connect $net
}
