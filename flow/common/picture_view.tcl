# Display settings of the picture, run inside the viewer
# Standard cells are drawn only above a few pixels, so the resolution stays at or
# below 2.5 um a pixel for a partition.
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::fit
# PICTURE_HIGHLIGHT (a name pattern) highlights those cells and nets
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  foreach layer {Metal2 Metal3 Metal4} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  select -type Net -name $::env(PICTURE_HIGHLIGHT) -highlight 1
}
# PICTURE_AREA (x1 y1 x2 y2 in um) draws a window of the layout instead of all of it
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} else {
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
