# The notch of the L-shaped die
# OpenROAD blocks the notch with obstructions that it reserves for itself, and the
# final report's clean-up for the DEF, which deletes every obstruction, stops on them.
# The clean-up leaves the reserved ones in place.
if {[info commands ::odb::dbObstruction_destroy_stock] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_stock
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::odb::dbObstruction_destroy_stock $obstruction
  }
}
