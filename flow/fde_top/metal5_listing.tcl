# The partition's Metal5 obstruction as its abstract lists it (fde_chan_metal5.txt,
# written by flow/fde_chan/abstract.tcl): rectangles in um, x0 y0 x1 y1 in the
# partition's frame. Sourced by macros.tcl, which puts them over each copy as the top's
# obstructions, and by final_pre.tcl, which moves them into the partition's master.
proc read_metal5_listing {listing} {
  set file [open $listing]
  set rects {}
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 4} {
      close $file
      utl::error FLW 704 "unreadable line in $listing: $line"
    }
    lappend rects $line
  }
  close $file
  if {![llength $rects]} {
    utl::error FLW 705 "$listing lists no Metal5 shapes"
  }
  return $rects
}
