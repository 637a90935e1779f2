# Display settings of the picture, run inside the viewer
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::fit
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
