# Supply connections and setup repair after the placement's resizing
source [file join [file dirname [info script]] supply.tcl]

# Setup repair at placement
# ABC's area mapping leaves weak gates on some long paths (an o21ai_1 with 1 ns of slew
# on the bank select ahead of a Gram multiplier), and the placement's resizing fixes only
# slew and capacitance. Repairing the misses here keeps the placed slack a measure of the
# logic rather than of the first sizing.
repair_timing -setup -setup_margin 0 -skip_last_gasp
