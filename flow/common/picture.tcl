# Small picture of a placed or routed database for runs/ and the README

read_db $::env(PICTURE_ODB)
gui::show "source [file dirname [info script]]/picture_view.tcl" false
