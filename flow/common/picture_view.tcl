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
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
