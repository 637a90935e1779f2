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
# All pins sit on the south edge east of bank 1, grouped by interface from west to
# east: response writes next to the banks, then configuration, frame events and the
# forward port, clock, reset and test in the middle, then the spectrum and
# equalized links.
set pin_groups {
  {rsp_valid rsp_last rsp_bad rsp_addr* rsp_data*}
  {cfg_ack cfg_enable cfg_noise*}
  {frm_valid frm_drop frm_resync frm_number*}
  {fwd_valid fwd_ready fwd_last fwd_kind* fwd_data*}
  {clk rst_n scan_en test_mode scan_in* scan_out*}
  {spec_valid spec_ready spec_last spec_kind* spec_data*}
  {eq_valid eq_ready eq_last eq_sel eq_err eq_bin* eq_data*}
}

set ports {}
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    if {![llength $matched]} {
      error "pin group pattern $pattern matches no port"
    }
    lappend names {*}$matched
  }
  lappend ports $names
}

set placed [llength [concat {*}$ports]]
set total [llength [get_ports *]]
if {$placed != $total} {
  error "pin groups cover $placed of $total ports"
}

# The row starts east of bank 1 and its halo, and ends 5 um short of the corner
set bank1 [lindex [lmap inst [[ord::get_db_block] getInsts] {
  if {![string match *u_bank1* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  set inst
}] 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set track 0.48
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set row_start [expr {([$core xMin] + [[$bank1 getMaster] getWidth]) / double($dbu) + $halo}]
set row_end [expr {[$die xMax] / double($dbu) - 5.0}]

# Pitch in whole tracks, with four tracks between groups
set gaps [expr {4 * $track * ([llength $ports] - 1)}]
set tracks_per_pin [expr {int(($row_end - $row_start - $gaps) / $placed / $track)}]
if {$tracks_per_pin < 2} {
  error "$placed pins do not fit between $row_start and $row_end um"
}
set pitch [expr {$tracks_per_pin * $track}]

set x [expr {ceil($row_start / $track) * $track}]
foreach names $ports {
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x + 4 * $track}]
}
puts "Placed $placed pins at a pitch of $pitch um from $row_start to $x um"
