# Abstract of the channel partition: the Liberty view of one corner, and the LEFs
# Each corner gets a session of its own. With several corners loaded, every view
# takes the slow corner's clock-to-output, which hides hold misses at the top.

set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)

foreach lib $::env(ABSTRACT_LIBERTY) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
set clock_net [[ord::get_db_block] findNet clk]
set clock_sinks [llength [$clock_net getITerms]]
set ::clock_tree_built [expr {$clock_sinks <= 8}]
# Port drivers and loads
# The top times its own drivers and loads at the pins, so the view leaves out the SDC's.
# Kept, the SDC's sg13g2_buf_2 added up to 0.25 ns to an input's arcs (rsp_data[46],
# run 028), and its 10 fF output load was counted again at the top. set_drive 0 does
# not take a driving cell off a port, so the two commands are skipped while the SDC is
# read.
rename set_driving_cell sdc_set_driving_cell
rename set_load sdc_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
source $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename set_load {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_load set_load
source $::env(ABSTRACT_RC)
if {$::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# Mean register latency, which the top's tree allows for at the clock pin
set latency [expr {$::clock_tree_built ? [mean_clock_arrival clk] : 0.0}]
set file [open $out/fde_chan_clock_$corner.txt w]
puts $file [format %.3f $latency]
close $file
puts [format "Mean register latency at the %s corner: %.3f ns" $corner $latency]

set source [file tail $::env(ABSTRACT_ODB)]
write_timing_model -library_name fde_chan_$corner -cell_name fde_chan $out/fde_chan_$corner.lib.raw
set file [open $out/fde_chan_$corner.lib.raw]
set text [read $file]
close $file
file delete $out/fde_chan_$corner.lib.raw

# On-chip variation on the constraint arcs
# write_timing_model leaves the SDC's derates out (the view came out the same with
# them at 1.0), and the top's derates do not reach a view's setup and hold values.
# Each input's values are moved by what the derates add to its worst check, once for
# each data edge. A check counts from the pin, with the late derate on the data and
# the early one on the capture clock for setup, the other way round for hold.
proc input_checks {} {
  set checks {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach delay {max min} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -path_delay $delay -${edge}_from $port -group_path_count 100000000 -endpoint_path_count 1] {
          set path [$end path]
          set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
          set capture [$end target_clk_delay]
          if {$delay eq "max"} {
            set value [expr {$data - $capture + [$end margin]}]
          } else {
            set value [expr {$capture - $data + [$end margin]}]
          }
          if {![dict exists $checks $name,$delay,$edge] || $value > [dict get $checks $name,$delay,$edge]} {
            dict set checks $name,$delay,$edge $value
          }
        }
      }
    }
  }
  return $checks
}

set derated [input_checks]
foreach type {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$type
  set_timing_derate -late 1.0 -$type
}
set nominal [input_checks]
set shifts {}
dict for {key value} $derated {
  if {[dict exists $nominal $key]} {
    dict set shifts $key [expr {($value - [dict get $nominal $key]) * 1e9}]
  }
}

set kept {}
set pin ""
set delay ""
set edge ""
set moved 0
set largest 0.0
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set delay ""
  } elseif {[regexp {timing_type : (setup|recovery)_rising} $line]} {
    set delay max
  } elseif {[regexp {timing_type : (hold|removal)_rising} $line]} {
    set delay min
  } elseif {[regexp {timing_type : } $line]} {
    set delay ""
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$delay ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]
            && [dict exists $shifts $pin,$delay,$edge]} {
    set shift [dict get $shifts $pin,$delay,$edge]
    set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
    set line $head$numbers$tail
    incr moved
    set largest [expr {max($largest, $shift)}]
  }
  lappend kept $line
}
set text [join $kept "\n"]
puts [format "On-chip variation: %d constraint values moved, by up to %.3f ns" $moved $largest]

# Ideal clock before the tree
# A placed database has no clock tree yet, so the model would time the bare clock
# net to 2,700 sinks (about 1.7 pF and up to 11 ns) as the partition's insertion
# delay. Until the tree is built the view keeps an ideal clock: the clock-tree arcs
# are dropped and the clock pin loads the top like one clock buffer.
if {!$::clock_tree_built} {
  set kept {}
  set block_lines {}
  set depth 0
  set drop 0
  foreach line [split $text "\n"] {
    if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
      set block_lines [list $line]
      set depth 1
      set drop 0
      continue
    }
    if {$depth > 0} {
      lappend block_lines $line
      if {[regexp {(min|max)_clock_tree_path} $line]} {
        set drop 1
      }
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && !$drop} {
        lappend kept {*}$block_lines
      }
      continue
    }
    lappend kept $line
  }
  set text [join $kept "\n"]
  set buffer_cap [get_property [get_lib_pins */sg13g2_buf_8/A] capacitance]
  regsub {(pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+} $text \
    "\\1[format %.4f $buffer_cap]" text
  puts "Clock net has $clock_sinks sinks and no tree: the view keeps an ideal clock"
}
set file [open $out/fde_chan_$corner.lib w]
puts $file "/* Generated by flow/fde_chan/abstract.tcl from $source at the $corner corner */"
puts -nonewline $file $text
close $file
puts "Wrote $out/fde_chan_$corner.lib"

# LEF, once
# Top-level wires cross the partition on TopMetal1 between its supply straps, which
# are the TopMetal1 pins, and change column on Metal5. The partition's signals stay
# on Metal1 to Metal4, which are obstructed over the whole die. Metal5 is obstructed
# only at the partition's own Metal5 shapes: the SRAM straps and the vias under the
# TopMetal1 straps, each grown by the layer's spacing.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set grow [$metal5 getSpacing]

  # Metal5 shapes of the supply nets (the layer limits keep signals off Metal5)
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          lassign [$sbox getViaXY] via_x via_y
          foreach via_box [$via getBoxes] {
            if {[[$via_box getTechLayer] getName] eq "Metal5"} {
              lappend boxes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
            }
          }
        } elseif {[[$sbox getTechLayer] getName] eq "Metal5"} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set metal5_rects {}
  foreach box [lsort -unique $boxes] {
    lassign $box x0 y0 x1 y1
    lappend metal5_rects [list \
      [expr {max(0.0, ($x0 - $grow) / double($dbu))}] [expr {max(0.0, ($y0 - $grow) / double($dbu))}] \
      [expr {min($width, ($x1 + $grow) / double($dbu))}] [expr {min($height, ($y1 + $grow) / double($dbu))}]]
  }
  if {![llength $metal5_rects]} {
    error "the partition has no Metal5 shapes: its SRAM straps are missing"
  }
  puts "Metal5 obstruction: [llength $metal5_rects] rectangles"

  write_abstract_lef $out/fde_chan.lef.raw
  set file [open $out/fde_chan.lef.raw]
  set text [read $file]
  close $file
  file delete $out/fde_chan.lef.raw

  proc lef_obstruction {width height metal5_rects} {
    set obstruction "  OBS\n"
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
      append obstruction "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
    }
    if {[llength $metal5_rects]} {
      append obstruction "    LAYER Metal5 ;\n"
      foreach rect $metal5_rects {
        append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
      }
    }
    append obstruction "  END\nEND fde_chan"
    return $obstruction
  }
  if {![regsub {  OBS\n.*END fde_chan} $text [lef_obstruction $width $height $metal5_rects] lef_text]} {
    error "no obstruction section in the abstract LEF"
  }

  # The top places copies mirrored about the y axis
  if {![regsub {(\n  SIZE [^\n]*\n)} $lef_text "\\1  SYMMETRY X Y ;\n" lef_text]} {
    error "no SIZE statement in the abstract LEF"
  }

  set file [open $out/fde_chan.lef w]
  puts $file "# Generated by flow/fde_chan/abstract.tcl from $source"
  puts -nonewline $file $lef_text
  close $file
  puts "Wrote $out/fde_chan.lef"

  # Run-time copy for the top's router
  # FastRoute takes a block's Metal5 obstruction as blocking TopMetal1 too, which
  # leaves the top almost no TopMetal1 over the partitions (run 006). The top's router
  # reads this copy without it, and the top puts the same rectangles, listed in
  # fde_chan_metal5.txt, into its own database as obstructions over each copy.
  regsub {  OBS\n.*END fde_chan} $text [lef_obstruction $width $height {}] route_text
  regsub {(\n  SIZE [^\n]*\n)} $route_text "\\1  SYMMETRY X Y ;\n" route_text
  set file [open $out/fde_chan.route.lef w]
  puts $file "# Generated by flow/fde_chan/abstract.tcl from $source, for the top's router only"
  puts -nonewline $file $route_text
  close $file
  puts "Wrote $out/fde_chan.route.lef"

  set file [open $out/fde_chan_metal5.txt w]
  puts $file "# Generated by flow/fde_chan/abstract.tcl from $source: Metal5 obstruction, um, x0 y0 x1 y1 in the partition's frame"
  foreach rect $metal5_rects {
    puts $file [format "%.3f %.3f %.3f %.3f" {*}$rect]
  }
  close $file
  puts "Wrote $out/fde_chan_metal5.txt"
}
