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
  set lowest [expr {[$box xMin] / double($dbu) + 5.0}]
  set highest [expr {[$box xMax] / double($dbu) - 5.0 - $span}]
  set x [expr {min(max($centre - $span / 2.0, $lowest), $highest)}]
  foreach entry $order {
    place_pin -pin_name [lindex $entry 0] -layer Metal2 -location [list [on_track Metal2 $x x] [expr {$notch_y - $inset}]]
    set x [expr {$x + $pitch}]
  }
}

# Links 2 and 3, vertical notch edge
# Wires cannot cross a partition sideways, so link 2 runs down the channel between P2 and
# P0 to the channel under P2, and link 3 runs along the channel between P2 and P3. Link 2
# therefore starts at the notch's inner corner and link 3 at the foot of its channel, two
# Metal3 tracks apart, ordered by the partition pin's distance from the strip.
set notch_x 1300.0
set pitch 0.84
foreach {channel start} {2 1701.0 3 2131.0} {
  set inst [$block findInst u_chan$channel]
  set order {}
  foreach name [concat [port_names spec${channel}_*] [port_names eq${channel}_*]] {
    regsub {^(spec|eq)[0-9]_} $name {\1_} pin
    set box [[$inst findITerm $pin] getBBox]
    lappend order [list $name [$box xMin]]
  }
  set y $start
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    place_pin -pin_name [lindex $entry 0] -layer Metal3 -location [list [expr {$notch_x - $inset}] [on_track Metal3 $y y]]
    set y [expr {$y + $pitch}]
  }
}
