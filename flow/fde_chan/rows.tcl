# Rows around the macros
# Rows end at each macro's halo, which keeps cells out of it.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

source [file join [file dirname [info script]] link_anchors.tcl]
