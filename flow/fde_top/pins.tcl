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

# Links 0 and 1, horizontal notch edge
# The links run down over the partition on TopMetal1 and jog to their pins in the bottom
# strip, since no horizontal layer is free over a partition. The partition's pins stand
# 1.92 um apart, closer than TopMetal1's 2.28 um pitch, so pins straight above them left
# the global router more vertical wires per gcell than TopMetal1 holds. The notch-edge
# pins keep the partition pins' order, two TopMetal1 tracks apart, centred on them as far
# as the partition's width allows.
set notch_y 1700.0
set pitch 4.56
# Half of link 2 stands on this edge from the inner corner on (below), 45 um in all
set link2_end 1345.0
foreach channel {0 1} {
  set inst [$block findInst u_chan$channel]
  set order {}
  foreach name [concat [port_names spec${channel}_*] [port_names eq${channel}_*]] {
    regsub {^(spec|eq)[0-9]_} $name {\1_} pin
    set box [[$inst findITerm $pin] getBBox]
    lappend order [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  }
  set order [lsort -real -index 1 $order]
  set centre [expr {([lindex $order 0 1] + [lindex $order end 1]) / 2.0}]
  set span [expr {([llength $order] - 1) * $pitch}]
  set box [$inst getBBox]
  set lowest [expr {max([$box xMin] / double($dbu) + 5.0, $link2_end)}]
  set highest [expr {[$box xMax] / double($dbu) - 5.0 - $span}]
  set x [expr {min(max($centre - $span / 2.0, $lowest), $highest)}]
  foreach entry $order {
    place_pin -pin_name [lindex $entry 0] -layer Metal2 -location [list [on_track Metal2 $x x] [expr {$notch_y - $inset}]]
    set x [expr {$x + $pitch}]
  }
}

# Links 2 and 3, at the notch's inner corner
# Wires cannot cross a partition sideways, so link 2 runs down the channel between P2 and
# P0 to the channel under P2, and link 3 runs along the channel between P2 and P3. Link 3
# starts at the foot of its channel on the vertical notch edge, two Metal3 tracks apart,
# ordered by the partition pin's distance from the notch. Link 2 starts at the inner
# corner. The strip between P2 and the vertical notch edge is only 20 um wide, too narrow
# for all of link 2 to turn down in it, so half its pins stand on the vertical edge and
# half on the horizontal edge, two Metal2 tracks apart, whose wires turn down in the strip
# above P0.
set notch_x 1300.0
proc link_order {channel} {
  set inst [[ord::get_db_block] findInst u_chan$channel]
  set order {}
  foreach name [concat [port_names spec${channel}_*] [port_names eq${channel}_*]] {
    regsub {^(spec|eq)[0-9]_} $name {\1_} pin
    set box [[$inst findITerm $pin] getBBox]
    lappend order [list $name [$box xMin]]
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $order] { lindex $entry 0 }]
}

set names [link_order 3]
set y 2131.0
foreach name $names {
  place_pin -pin_name $name -layer Metal3 -location [list [expr {$notch_x - $inset}] [on_track Metal3 $y y]]
  set y [expr {$y + 0.84}]
}

set names [link_order 2]
set half [expr {[llength $names] / 2}]
set y 1701.0
foreach name [lrange $names 0 [expr {$half - 1}]] {
  place_pin -pin_name $name -layer Metal3 -location [list [expr {$notch_x - $inset}] [on_track Metal3 $y y]]
  set y [expr {$y + 0.84}]
}
set x 1301.0
foreach name [lrange $names $half end] {
  place_pin -pin_name $name -layer Metal2 -location [list [on_track Metal2 $x x] [expr {$notch_y - $inset}]]
  set x [expr {$x + 0.96}]
}
