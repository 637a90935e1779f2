# Supply pins, then the link registers released after global placement
source [file join $::env(ROOT) flow/common/supply.tcl]

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbIntProperty_find $inst link_anchor] eq "NULL"} continue
  $inst setPlacementStatus PLACED
  incr released
}
puts "Link registers released: $released"
