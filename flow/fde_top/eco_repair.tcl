# The ECO's step after its repair: diodes for the nets that it split at the partitions' edges,
# and for each gate that a partition output drives with no diode of its net beside it
source [file join [file dirname [info script]] edge_diodes.tcl]
edge_diodes 1
