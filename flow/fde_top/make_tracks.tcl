# Routing tracks of the top level
# Metal1 to Metal5 sit on the standard cells' grid, as in the partition. TopMetal1
# carries the top's wires over the partitions, and its wires are 1.64 um wide with
# 1.64 um spacing, so its tracks stand 3.28 um apart. The technology LEF's pitch of
# 2.28 um lets the router put neighbours on adjacent tracks, which left thousands of
# TopMetal1 shorts over P0 (run 010).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
