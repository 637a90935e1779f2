# Link registers beside the link pins, after the macros and rows are final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Link registers next to the link pins
# The registers that capture the spectrum inputs and drive the equalized outputs have
# 1.5 ns of their port budgets for the wire from the pin, while their other inputs come
# from registers with a whole cycle. Left to wirelength, the placer put them beside
# the forward port on the south edge, 900 um from the pins, and spec_ready missed setup
# by 0.21 ns after the tree. Each is set down in the rows beside its pin and held FIRM
# through global placement, so that the logic in front of it follows it there, and
# released afterwards (flow/fde_chan/place_release.tcl). A fence did the same, but
# global placement then ran its timing-driven repair early and kept 8,400 more
# buffers than without it.

# Registers (cells with a CLK pin) reached through logic from a port, forward from an
# input or backward from an output, each with the height of the port that reached it
proc link_registers {port_names direction} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach name $port_names {
    set bterm [$block findBTerm $name]
    set height [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set seen [dict create]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[dict exists $seen [$inst getName]]} continue
          dict set seen [$inst getName] 1
          if {[$inst findITerm CLK] ne "NULL"} {
            if {![dict exists $found [$inst getName]]} {
              dict set found [$inst getName] [list $inst $height]
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            if {[$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

set anchored [dict merge \
  [link_registers [lmap port [get_ports {spec_valid spec_kind* spec_last spec_data*}] { get_name $port }] forward] \
  [link_registers [lmap port [get_ports {spec_ready eq_valid eq_last eq_sel eq_err eq_bin* eq_data*}] { get_name $port }] backward]]
if {![dict size $anchored]} {
  error "no registers found behind the link pins"
}

# Rows from the east edge of the core inwards, each register in the row nearest its
# pin's height, or the next free row below
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_y0 [$core yMin]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set band_rows [expr {int(round(120.0 * $dbu / $row_height))}]
set next_x [dict create]
set entries [lsort -integer -decreasing -index 1 [lmap {name entry} $anchored { set entry }]]
foreach entry $entries {
  lassign $entry inst height
  set width [[$inst getMaster] getWidth]
  set row [expr {int(round(double($height - $core_y0) / $row_height))}]
  for {set tries 0} {$tries < $band_rows} {incr tries} {
    if {![dict exists $next_x $row]} {
      dict set next_x $row [$core xMax]
    }
    set right [dict get $next_x $row]
    set left [expr {(($right - $width) / $site_width) * $site_width}]
    if {$left - [$core xMax] > -40 * $dbu} break
    incr row -1
  }
  if {$tries == $band_rows} {
    error "no room in the rows beside the link pins for [$inst getName]"
  }
  dict set next_x $row $left
  set y [expr {$core_y0 + $row * $row_height}]
  $inst setOrient [dict get $row_orients $y]
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
  odb::dbIntProperty_create $inst link_anchor 1
}
puts "Link registers: [dict size $anchored] set down beside the east pins and held through global placement"
