# Partition ECO on the released routed partition: the edit list of eco_cones.py applied
# and the new cells placed. eco_access.py moves those whose pins lie under wires that
# stay, the touched nets are routed in a scratch session of their own (eco_route.py),
# and eco_finish.tcl fills and checks the result.
#
# Nothing here extracts parasitics: extraction drops the wires' patches from the
# database (run 021), and this database's wires are the released ones.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. common eco_lib.tcl]
source [file join $flow_dir eco_apply.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach setting {ECO_EDITS_FILE ECO_FILLER_WINDOW ECO_MAX_FANOUT ECO_FANOUT_BUFFER} {
  if {![env_var_exists_and_non_empty $setting]} {
    error "ECO: $setting is not set"
  }
}

# Released nets and cells, for the counts at the end (eco_finish.tcl)
set nets_before [eco_net_signatures $block]
set cells_before [eco_cell_places $block]
set out [open $::env(RESULTS_DIR)/6_0_eco_before.tcl w]
puts $out "# Signal nets and cells of the released partition, written by flow/eco/eco_chan.tcl"
puts $out [list set nets_before $nets_before]
puts $out [list set cells_before $cells_before]
close $out

# Cones of the patched synthesis
set changes [eco_apply_edits $block $::env(ECO_EDITS_FILE)]
set added [dict get $changes added]
set removed [concat [dict get $changes removed] [dict get $changes diodes]]
puts "ECO: [llength $added] cells added, [llength $removed] cells removed"

# Fanout: a net that the cones read may already carry the Liberty's limit of loads
# (default_max_fanout, ECO_MAX_FANOUT), and sign-off's electrical check counts each load
# over it. The new loads, and as many more as the limit needs, move behind a new
# buffer: the new loads first, then the existing ones with the most setup slack (on the
# released timing without wires), so that no path that binds gets the buffer's delay.
proc eco_load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![eco_is_diode [$iterm getInst]]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc eco_fanout_buffers {block added limit master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no buffer $master_name"
  }
  set buffers {}
  set nets {}
  foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
        lappend nets [$net getName]
      }
    }
  }
  foreach net_name [lsort -unique $nets] {
    set net [$block findNet $net_name]
    set loads [eco_load_count $net]
    if {$loads <= $limit} continue
    set new {}
    set old {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [eco_is_diode [$iterm getInst]]} continue
      if {[lsearch -exact $added [[$iterm getInst] getName]] >= 0} {
        lappend new $iterm
      } else {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend old [list $iterm [get_property $pin slack_max]]
      }
    }
    set moving $new
    foreach pair [lsort -real -decreasing -index 1 $old] {
      if {$loads - [llength $moving] + 1 <= $limit} break
      lappend moving [lindex $pair 0]
    }
    if {$loads - [llength $moving] + 1 > $limit} {
      error "ECO: net $net_name keeps [expr {$loads - [llength $moving] + 1}] loads"
    }
    set index [expr {[llength $buffers] + 1}]
    set buffer [odb::dbInst_create $block $master eco_fanout_buf_$index]
    set buffered [odb::dbNet_create $block eco_fanout_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    set moved {}
    foreach iterm $moving {
      $iterm disconnect
      $iterm connect $buffered
      lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    puts "ECO: $net_name had $loads loads; eco_fanout_buf_$index drives $moved"
    lappend buffers eco_fanout_buf_$index
  }
  return $buffers
}

set buffers [eco_fanout_buffers $block $added $::env(ECO_MAX_FANOUT) $::env(ECO_FANOUT_BUFFER)]
lappend added {*}$buffers
puts "ECO: [llength $buffers] fanout buffers added"

# Placement of the new cells
# Each new cell starts at the median of the cells that share its nets, placed ones
# first. Fillers in a window around that point make room, and every other cell is
# locked, so that only the new cells move.
proc eco_neighbour_median {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

set unplaced $added
while {[llength $unplaced]} {
  set left {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set point [eco_neighbour_median $inst]
    if {![llength $point]} {
      lappend left $name
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    error "ECO: no placed neighbour for $left"
  }
  set unplaced $left
}

set window [expr {round($::env(ECO_FILLER_WINDOW) * $dbu)}]
set fill_masters $::env(FILL_CELLS)
set fillers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    lappend fillers $inst
  }
}
set freed {}
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set x0 [expr {$x - $window}]
  set x1 [expr {$x + [[$inst getMaster] getWidth] + $window}]
  set y0 [expr {$y - $window}]
  set y1 [expr {$y + [[$inst getMaster] getHeight] + $window}]
  foreach filler $fillers {
    if {[lsearch -exact $freed [$filler getName]] >= 0} continue
    set box [$filler getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend freed [$filler getName]
    }
  }
}
foreach name $freed {
  odb::dbInst_destroy [$block findInst $name]
}
puts "ECO: [llength $freed] fillers taken out around the new cells: [lsort $freed]"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] >= 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "ECO: %-24s %-24s at %9.2f %9.2f um" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Nets whose pins are new or changed lose their wires; the scratch session routes those
# with two pins or more
set touched {}
set single {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend single $name
  } else {
    lappend touched $name
  }
}
set touched [lsort $touched]
puts "ECO: [llength $touched] nets to route: $touched"
puts "ECO: [llength $single] changed nets left with one pin or none, without wires: [lsort $single]"
set out [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
puts $out [join $touched \n]
close $out

set out [open $::env(RESULTS_DIR)/6_0_eco_added.txt w]
puts $out [join $added \n]
close $out

# eco_access.py then moves new cells whose pins lie under held wires, and writes the
# placed database with its DEF
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_edited.odb
