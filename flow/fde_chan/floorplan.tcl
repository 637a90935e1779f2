# Scan flops and signal pins of the channel partition

# Scan flops
# scan_replace crashes once the power grid exists, so it runs here.
scan_replace

# Scan pins until the chains are stitched
# Each scan flop shifts its own output back in, and its enable is the scan_en port,
# so that no scan pin floats.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL"} continue
  $enable connect $scan_enable
  $data connect [[$inst findITerm Q] getNet]
  incr scan_flops
}
puts "Scan flops: $scan_flops"

# Signal pins
# Each interface faces its source. The link pins stand on the east edge below the
# north row, which faces the notch strip in P2 and P3 and, mirrored, the channel west
# of P0 and P1. Everything that comes from the corner stands on the south edge east of
# bank 1, grouped from west to east: response writes next to the banks, then
# configuration, frame events and the forward port, then clock, reset and test.
set south_groups {
  {rsp_valid rsp_last rsp_bad rsp_addr* rsp_data*}
  {cfg_ack cfg_enable cfg_noise*}
  {frm_valid frm_drop frm_resync frm_number*}
  {fwd_valid fwd_ready fwd_last fwd_kind* fwd_data*}
  {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set east_groups {
  {spec_valid spec_ready spec_last spec_kind* spec_data*}
  {eq_valid eq_ready eq_last eq_sel eq_err eq_bin* eq_data*}
}

proc pin_names {groups} {
  set result {}
  foreach group $groups {
    set names {}
    foreach pattern $group {
      set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
      if {![llength $matched]} {
        error "pin group pattern $pattern matches no port"
      }
      lappend names {*}$matched
    }
    lappend result $names
  }
  return $result
}

set south [pin_names $south_groups]
set east [pin_names $east_groups]
set placed [llength [concat {*}$south {*}$east]]
set total [llength [get_ports *]]
if {$placed != $total} {
  error "pin groups cover $placed of $total ports"
}

# Pitch in whole tracks between two bounds, with four tracks between groups
proc pin_pitch {groups low high track} {
  set count [llength [concat {*}$groups]]
  set gaps [expr {4 * $track * ([llength $groups] - 1)}]
  set tracks_per_pin [expr {int(($high - $low - $gaps) / ($count - 1) / $track)}]
  if {$tracks_per_pin < 2} {
    error "$count pins do not fit between $low and $high um"
  }
  return [expr {$tracks_per_pin * $track}]
}

# South edge, Metal2
# The row starts east of bank 1 and its halo, and ends 5 um short of the corner.
set bank1 [lindex [lmap inst [[ord::get_db_block] getInsts] {
  if {![string match *u_bank1* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  set inst
}] 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set track 0.48
set row_start [expr {ceil((([$core xMin] + [[$bank1 getMaster] getWidth]) / double($dbu) + $halo) / $track) * $track}]
set row_end [expr {$die_x1 - 5.0}]
set pitch [pin_pitch $south $row_start $row_end $track]

set x $row_start
foreach names $south {
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x + 4 * $track}]
}
puts [format "South edge: %d pins at a pitch of %.2f um from %.2f to %.2f um" \
  [llength [concat {*}$south]] $pitch $row_start [expr {$x - $pitch - 4 * $track}]]

# East edge, Metal3
# The band must stay above y = 1,214 um, where P2's east edge leaves the channel west
# of P0 for the notch strip, and below the north row's halo.
set track 0.42
set band_low [expr {ceil(1270.0 / $track) * $track}]
set band_high 1410.0
set pitch [pin_pitch $east $band_low $band_high $track]

set y $band_low
foreach names $east {
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $die_x1 $y] -pin_size {0.8 0.2} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  set y [expr {$y + 4 * $track}]
}
puts [format "East edge: %d pins at a pitch of %.2f um from %.2f to %.2f um" \
  [llength [concat {*}$east]] $pitch $band_low [expr {$y - $pitch - 4 * $track}]]
