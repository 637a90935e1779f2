# The ECO's step after its repair: diodes for the nets that it split at the partitions' edges
source [file join [file dirname [info script]] edge_diodes.tcl]
edge_diodes
