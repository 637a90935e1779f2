# Procedures of the ECO on the routed database (eco.tcl) and its report (eco_report.tcl)
#
# ::eco_stem names the stage's files (5_4_eco): its SPEF in RESULTS_DIR, its
# router reports in REPORTS_DIR.

# Parasitics from the routed wires, the same extraction as the final report's, read
# for every corner of the flow
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${::eco_stem}_$name.spef
  read_extracted $name
}

# Each corner reads the extraction with its capacitance scaled by the set-up's RC
# corners (ECO_CAPACITANCE_SCALE, pairs of corner and factor), as sign-off's corners
# scale theirs: at the nominal values the fast corner's clock and data wires read
# slower than in sign-off, and run 023's top kept hold at +0.094 ns into the pilot
# SRAM's A_DIN[12] where sign-off read +0.040 ns. The factor goes into the copy's
# C_UNIT line.
proc read_extracted {name} {
  set spef $::env(RESULTS_DIR)/${::eco_stem}_$name.spef
  if {![env_var_exists_and_non_empty CORNERS]} {
    read_spef $spef
    return
  }
  set scales [expr {[env_var_exists_and_non_empty ECO_CAPACITANCE_SCALE] ? $::env(ECO_CAPACITANCE_SCALE) : {}}]
  foreach corner $::env(CORNERS) {
    if {![dict exists $scales $corner] || [dict get $scales $corner] == 1} {
      read_spef -corner $corner $spef
      continue
    }
    set scale [dict get $scales $corner]
    set scaled $::env(RESULTS_DIR)/${::eco_stem}_${name}_$corner.spef
    exec sed "s/^\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[exec grep -c "^\*C_UNIT $scale PF\$" $scaled] != 1} {
      error "ECO: no '*C_UNIT 1 PF' line in $spef to scale"
    }
    puts "ECO: $corner corner reads the extraction with capacitance times $scale"
    read_spef -corner $corner $scaled
  }
}

# The level's SDC read again on the routed tree, with the extraction read before and
# after it: port budgets count from the registers' mean clock arrival
# (at_mean_arrival), which has moved since the tree stage wrote the flow's SDC, and a
# load that the SDC sets is timed right only once the SPEF is read again. Read so, run
# 023's top had hold at +0.040 ns from scan_in[2] into P1, as sign-off read it, against
# +0.088 ns on the flow's SDC.
proc eco_constraints {name} {
  if {![env_var_exists_and_non_empty LEVEL_SDC]} {
    error "ECO: LEVEL_SDC is not set"
  }
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  read_extracted $name
}

proc eco_report {title} {
  puts "ECO $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

# What each net connects to: its pins, with their cells' masters and places. A net
# whose list changes in the ECO gets new wires.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}

# Each signal net's signature, by name
proc eco_net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

# Each cell's master and place, by name
proc eco_cell_places {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Counts the new cells and the nets whose pins are new or changed against the dicts
# taken before the repair, and prints them
proc eco_count_changes {block nets_before cells_before} {
  set new_cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      incr new_cells
    }
  }
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
      incr changed
    }
  }
  puts "ECO: $new_cells new cells, $changed nets with new or moved pins"
}

# The end of an ECO: the global route's new guides (global_route -start_incremental was
# called before the edits), every signal net's wires removed and routed again from its
# guide, the route stage's antenna loop, fill, and the database written to $odb.
#
# Every signal net is routed again from its guide. Routing only the nets whose pins
# changed failed twice on run 017's database. The detailed router stopped on wires of
# its own that it could not read back ('DRT-1010 Unsupported non-orthogonal wire', 134
# untouched nets at off-grid partition and port pins), and with those nets' wires
# removed as well it routed every net with a guide again over the wires already there
# (158,777 violations, shorts on Metal2 to TopMetal1, after the first pass). The router
# therefore starts from the global route, as in the route stage: the guides of
# unchanged nets stay as they were, and the new and changed nets get theirs from the
# incremental global route.
proc eco_route_and_finish {block odb grt_args} {
  set results $::env(RESULTS_DIR)
  set reports $::env(REPORTS_DIR)
  global_route -end_incremental {*}$grt_args
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "ECO: wires of $wires nets removed"

  # Detailed route with the route stage's settings
  set route_args [list -output_drc $reports/${::eco_stem}_drc.rpt -output_maze $results/${::eco_stem}_maze.log -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  set_propagated_clock [all_clocks]
  detailed_route {*}$route_args

  set iterations 0
  set limit [expr {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 1}]
  while {[check_antennas] && $iterations < $limit} {
    repair_antennas
    detailed_route {*}$route_args
    incr iterations
  }
  check_antennas -report_file $reports/${::eco_stem}_antennas.log
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }

  if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  check_placement -verbose

  # The database is written before the last extraction, which drops the wires' patches:
  # written after it, run 021's top lost its minimum-area patches (8,439 Metal2, 1,226
  # Metal3 and 236 Metal4 faults in sign-off's routing check)
  orfs_write_db $odb
}

# The cell pin that a timing report names. The database keeps a name with brackets
# escaped (u_fwd_arb.g_slot\[3\].slot0\[24\]$_DFF_P_), and the report prints it plain:
# run 045's third top round stopped here on such a flop.
proc eco_find_iterm {block pin} {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm]} {
    error "ECO: unreadable pin name $pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no cell $inst_name for pin $pin"
  }
  set iterm [$inst findITerm $mterm]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $mterm on cell $inst_name"
  }
  return $iterm
}

# Pins over their slew limit, from the slew report
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Driver pins over their capacitance limit, from the capacitance report
proc eco_capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Pins over their slew or capacitance limit
# In run 046's top, legalization moved the hold repair's hold7943 (sg13g2_dlygate4sd3_1)
# 391.5 um, and the routed net behind it loaded it with 308.7 fF against 300 fF.
proc eco_electrical_violators {} {
  return [lsort -unique [concat [eco_slew_violators] [eco_capacitance_violators]]]
}

# Register clock pins over the clock slew limit at one corner
# Sign-off holds every register's clock pin to 150 ps of slew at the typical corner. In
# run 046's partition one leaf of the link entry's gated tree, an sg13g2_buf_8 on a long
# net, gave u_link.entry[19]$_DFF_P_/CLK 151.3 ps. ECO_CLOCK_SLEW_NS, a little under
# that bound, is the limit here, read at the scene ECO_CLOCK_SLEW_SCENE; without both
# settings no clock pin is checked.
proc eco_clock_slew_violators {} {
  if {![env_var_exists_and_non_empty ECO_CLOCK_SLEW_NS] || ![env_var_exists_and_non_empty ECO_CLOCK_SLEW_SCENE]} {
    return {}
  }
  set keys(-scenes) $::env(ECO_CLOCK_SLEW_SCENE)
  set scenes [sta::parse_scenes_or_all keys]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scenes max 0 6]
        if {![string is double -strict $slew]} {
          error "ECO: unreadable slew '$slew' at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $slew)}]
      }
    }
    # slew_scenes_string gives ns in the report's units
    if {$worst > $::env(ECO_CLOCK_SLEW_NS)} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

# Wide wires for nets whose own wire sets their slew
# A net that crossed a partition found no TopMetal1 track free and wandered on Metal5
# instead: in run 025 net9555 took 3.1 mm of Metal5 for 1.7 mm of distance, and its far
# end kept 2.57 ns of slew against 2.507 ns behind an sg13g2_buf_8. Each net with a pin
# over its slew limit gets double width and spacing on Metal2 to Metal5, which halves
# the resistance of such a route. Its driver is disconnected and connected again, so
# that the incremental global route routes it afresh under that rule.
proc eco_wide_nets {block pins} {
  set nets {}
  foreach pin $pins {
    set net [[eco_find_iterm $block $pin] getNet]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  if {![llength $nets]} return
  if {[$block findNonDefaultRule ECO_WIDE] eq "NULL"} {
    create_ndr -name ECO_WIDE -width {Metal2:Metal5 *2 TopMetal1 *1} -spacing {Metal2:Metal5 *2 TopMetal1 *1}
  }
  foreach net $nets {
    assign_ndr -ndr ECO_WIDE -net [$net getName]
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
        incr drivers
      }
    }
    if {$drivers != 1} {
      error "ECO: net [$net getName] has $drivers drivers"
    }
    puts "ECO: [$net getName] routed again with double width and spacing on Metal2 to Metal5"
  }
}

# Slew that repair_design leaves
# repair_design judges a net by the pins that it times. An antenna diode at the far end
# of a long net over a partition, where no buffer can stand, kept 2.58 ns at the slow
# corner against 2.507 ns (run 023: antenna_diode_958, 1.6 mm from its sg13g2_buf_4).
# The driver of each pin still over its limit goes up one size at a time until the pin
# meets it. A hold repair's delay cell can't be resized, since that would change its
# delay, so it gets a buffer beside it that drives the net: in run 038's top, two
# sg13g2_dlygate4sd3_1 drove 446 fF into P3 with 2.93 ns of slew. A net whose driver
# changed reads the placement's estimate here, so the route's extraction has the last
# word.
# The pins come from the procedure named by finder (eco_slew_violators for data pins,
# eco_clock_slew_violators for register clock pins, whose drivers are the tree's
# sg13g2_buf cells of the set-up's clock list).
proc eco_slew_drivers {block {finder eco_slew_violators}} {
  set sizes {1 2 4 8 16}
  set net_buffer [[ord::get_db] findMaster sg13g2_buf_8]
  for {set round 0} {$round < [llength $sizes]} {incr round} {
    set resized {}
    foreach pin [$finder] {
      set net [[eco_find_iterm $block $pin] getNet]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[lsearch -exact $resized [$driver getName]] >= 0} continue
        if {[string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
          set name [$driver getName]_drive
          set output [odb::dbNet_create $block ${name}_net]
          set buffer [odb::dbInst_create $block $net_buffer $name]
          lassign [$driver getLocation] x y
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          $iterm disconnect
          $iterm connect $output
          [$buffer findITerm A] connect $output
          [$buffer findITerm X] connect $net
          puts "ECO: $pin over its slew limit, delay cell [$driver getName] drives it through $name"
          lappend resized [$driver getName]
          continue
        }
        if {![regexp {^(sg13g2_buf_)([0-9]+)$} [[$driver getMaster] getName] -> base size]} continue
        set index [lsearch -exact $sizes $size]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        set bigger $base[lindex $sizes [expr {$index + 1}]]
        puts "ECO: $pin over its slew limit, driver [$driver getName] from $base$size to $bigger"
        replace_cell [$driver getName] $bigger
        lappend resized [$driver getName]
      }
    }
    if {![llength $resized]} break
  }
  set left [$finder]
  if {[llength $left]} {
    puts "ECO: slew still over the limit at [llength $left] pins: $left"
  }
}

# Legalization of the cells that the repair added, resized or moved
# Every unchanged placed cell is locked, so that no net moves that the repair did not
# change. When neighbours were free to move (run 021), a P3 input net lost a 0.3 pF
# detour and its hold went from +0.147 ns at the repair to -0.117 ns after the route.
# cells_before holds each cell's master and place from before the repair.
proc eco_legalize {block cells_before max_move} {
  set dbu [$block getDbUnitsPerMicron]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set wanted [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set wanted $name [$inst getLocation]
    }
  }
  puts "ECO: [dict size $wanted] cells added, resized or moved by the repair, [llength $locked] locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A buffer that the repair puts over a partition or an SRAM goes to the nearest free
  # site in a channel. Run 022 moved cells up to 484 um, and its global route then
  # finished with congestion, so every move over max_move is listed here, and the
  # ECO's route, which allows no congestion, judges it.
  set far {}
  dict for {name location} $wanted {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    puts [format "ECO: %-40s %-28s moved %8.1f um" $name [[$inst getMaster] getName] $move]
    if {$move > $max_move} {
      lappend far $name
    }
  }
  if {[llength $far]} {
    utl::warn FLW 712 "ECO: [llength $far] cells moved more than $max_move um in legalization: $far"
  }
  check_placement -verbose
}
