# Antenna diodes at the partitions' edges
source [file join [file dirname [info script]] edge_diodes.tcl]
edge_diodes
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
