# Scan flops of the top level

# Scan flops
# The swap has to come before the power grid, because scan_replace crashes on a database
# that has one.
scan_replace

# Scan pins until the chains are stitched
# Each scan flop shifts its own output back in, and its enable is the scan_en port,
# so that no scan pin floats.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL"} continue
  $enable connect $scan_enable
  $data connect [[$inst findITerm Q] getNet]
}
