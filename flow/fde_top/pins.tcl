# Top-level pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pin centres sit this far inside the edge, so that the whole pin lies in the die
set inset 0.36

proc port_names {pattern} {
  lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set name
  }]
}

proc on_track {layer value axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Corner, bottom edge
# Front-end ports at the west, clock and reset in the middle, test ports at the east.
set corner_groups [list \
  200 [concat [port_names fe_clk] [port_names fe_rst_n] [port_names fe_rpt_*]] \
  620 [concat [port_names clk] [port_names rst_n]] \
  760 [concat [port_names scan_en] [port_names test_mode] [port_names scan_in*] [port_names scan_out*]]]
set pitch 4.8
foreach {start names} $corner_groups {
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list [on_track Metal2 $x x] $inset]
    set x [expr {$x + $pitch}]
  }
}

# Link pins and the partition pins that they feed
# Each entry: top-level port, partition pin centre x and y in um
proc link_pins {channel} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst u_chan$channel]
  set result {}
  foreach name [concat [port_names spec${channel}_*] [port_names eq${channel}_*]] {
    regsub {^(spec|eq)[0-9]_} $name {\1_} pin
    set box [[$inst findITerm $pin] getBBox]
    lappend result [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $result
}

set notch_x 1300.0
set notch_y 1744.0

# Links 2 and 3, vertical notch edge
# The partitions' link pins face the strip along the edge, so each top-level pin
# stands at its partition pin's height, across the 20 um strip.
foreach channel {2 3} {
  foreach entry [link_pins $channel] {
    lassign $entry name x y
    if {$y <= $notch_y} {
      utl::error FLW 710 "link pin $name at y = $y um does not face the vertical notch edge"
    }
    place_pin -pin_name $name -layer Metal3 -location [list [expr {$notch_x - $inset}] [on_track Metal3 $y y]]
  }
}

# Links 0 and 1, horizontal notch edge
# The mirrored partitions' link pins face the channel west of each. The top-level pins
# start at the channel's mouth, two Metal2 tracks apart, and run east over the
# partition's corner, and the wires run down the channel. The highest partition pin
# gets the westmost place, so the wires nest.
set pitch 0.96
foreach channel {0 1} {
  set inst [$block findInst u_chan$channel]
  set box [$inst getBBox]
  set mouth [expr {[$box xMin] / double($dbu) - 29.0}]
  set order [lsort -real -decreasing -index 2 [link_pins $channel]]
  set x [expr {max($mouth, $notch_x + 1.0)}]
  foreach entry $order {
    place_pin -pin_name [lindex $entry 0] -layer Metal2 -location [list [on_track Metal2 $x x] [expr {$notch_y - $inset}]]
    set x [expr {$x + $pitch}]
  }
}
