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
