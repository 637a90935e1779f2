# Supply pins, then the scan chains on the legal placement
source [file join [file dirname [info script]] supply.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Legal places for the chains' port buffers
detailed_placement
global_connect
