# Patch stage: the last hold and slew misses, with every placed cell locked
#
# Runs through ORFS's 'run' target (RUN_SCRIPT) after the ECO stage (eco.tcl). It reads
# the ECO's database (5_4_eco.odb), extracts it, and reads the level's SDC again on the
# routed tree. At the corners in CORNERS (the stage is given slow, typ and fast), with
# each corner's capacitance scaled as the set-up's RC corners say, it repairs slew,
# capacitance and hold. It places only the new and resized cells while every other cell
# stays locked, routes the design again from the global route as the ECO does, and
# writes 5_route.odb.
#
# Why: the ECO's own legalization moves neighbours of its new cells, and their nets
# are routed again: in run 021 a P3 input net lost a 0.3 pF detour, and hold went from
# +0.147 ns at the repair to -0.117 ns. Here the repair is small (tens of cells), so
# nothing else needs to move. With every unchanged cell in place, the incremental
# global route keeps each unchanged net's guide, and the detailed router follows it
# again. And the ECO times at nominal capacitance on the flow's SDC, where sign-off's
# fast corner reads hold into the pilot SRAM up to 0.055 ns worse (run 023).
#
# Settings (environment):
#   PATCH_HOLD_MARGIN  hold margin of the repair, in ns, on extracted parasitics
#   PATCH_MAX_MOVE     the furthest, in um, that legalization may take a changed cell
#                      from where the repair put it; a cell that goes further stops the
#                      stage
#   PATCH_PLACE_ONLY   1: stop after legalization, without writing a database (for
#                      judging a change of the repair before the 30 minutes of routing)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]
set ::eco_stem 5_5_patch

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set dbu [$block getDbUnitsPerMicron]
foreach setting {PATCH_HOLD_MARGIN PATCH_MAX_MOVE} {
  if {![env_var_exists_and_non_empty $setting]} {
    error "patch: $setting is not set"
  }
}

eco_extract before
eco_constraints before
eco_report "patch: before the repair, on extracted parasitics"

set before [eco_net_signatures $block]
set cells_before [eco_cell_places $block]

# Pins over their slew limit, from the slew report
proc patch_slew_violators {} {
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

# Pins over their slew limit on the extraction, before any change
set slew_pins [patch_slew_violators]

remove_fillers
global_route -start_incremental

# Wide wires for nets whose own wire sets their slew
# A net that crosses a partition can find no track free on TopMetal1 and wander on
# Metal5 instead: in run 025 net9555 (into P3's fwd_ready) took 3.1 mm of Metal5 and
# 155 vias for 1.7 mm of distance, and its far end kept 2.57 ns of slew against
# 2.507 ns behind an sg13g2_buf_8 whose own output slew was 0.18 ns. Each net with a pin
# over its slew limit on the extraction gets double width and spacing on Metal2 to
# Metal5, which halves the resistance of such a route, and its driver is disconnected
# and connected again, so that the incremental global route routes it afresh under
# that rule.
proc patch_wide_nets {block pins} {
  set nets {}
  foreach pin $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm]} {
      error "patch: unreadable pin name $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "patch: no cell $inst_name for pin $pin"
    }
    set net [[$inst findITerm $mterm] getNet]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  if {![llength $nets]} return
  if {[$block findNonDefaultRule PATCH_WIDE] eq "NULL"} {
    create_ndr -name PATCH_WIDE -width {Metal2:Metal5 *2 TopMetal1 *1} -spacing {Metal2:Metal5 *2 TopMetal1 *1}
  }
  foreach net $nets {
    assign_ndr -ndr PATCH_WIDE -net [$net getName]
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
        incr drivers
      }
    }
    if {$drivers != 1} {
      error "patch: net [$net getName] has $drivers drivers"
    }
    puts "patch: [$net getName] routed again with double width and spacing on Metal2 to Metal5"
  }
}
patch_wide_nets $block $slew_pins

# Unchanged nets keep their extracted values; the nets that the repair makes get the
# placement's estimate. (The global route's estimate, which the ECO takes, stops on a
# routed database whose guides the detailed route has left behind: RSZ-0074.)
estimate_parasitics -placement
read_extracted before

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Slew that repair_design leaves
# repair_design judges a net by the pins that it times. An antenna diode at the far end
# of a long net over a partition, where no buffer can stand, kept 2.58 ns at the slow
# corner against 2.507 ns (run 023's top: antenna_diode_958 and antenna_diode_899, each
# beside a partition input 1.6 mm from its sg13g2_buf_4 driver). The driver of each pin
# still over its limit goes up one size at a time until the pin meets it. (In run 025
# that took antenna_diode_958 to 0.33 ns; antenna_diode_899's net, whose wire sets its
# slew, needed the wide wires above.) The check after each step reads the placement's
# estimate for a net whose driver changed, so the route's extraction has the last word.
proc patch_slew_drivers {block} {
  set sizes {1 2 4 8 16}
  for {set round 0} {$round < [llength $sizes]} {incr round} {
    set resized {}
    foreach pin [patch_slew_violators] {
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm]} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm $mterm] getNet]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[lsearch -exact $resized [$driver getName]] >= 0} continue
        if {![regexp {^(sg13g2_buf_)([0-9]+)$} [[$driver getMaster] getName] -> base size]} continue
        set index [lsearch -exact $sizes $size]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        set bigger $base[lindex $sizes [expr {$index + 1}]]
        puts "patch: $pin over its slew limit, driver [$driver getName] from $base$size to $bigger"
        replace_cell [$driver getName] $bigger
        lappend resized [$driver getName]
      }
    }
    if {![llength $resized]} break
  }
  set left [patch_slew_violators]
  if {[llength $left]} {
    puts "patch: slew still over the limit at [llength $left] pins: $left"
  }
}
patch_slew_drivers $block
if {[env_var_exists_and_non_empty HOLD_CELLS]} {
  unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -hold -hold_margin $::env(PATCH_HOLD_MARGIN) -max_utilization 80
if {[env_var_exists_and_non_empty HOLD_CELLS]} {
  set_dont_use $::env(HOLD_CELLS)
}
eco_report "patch: after the repair, before legalization (new nets on placement estimates)"

# The cells that the repair added, resized or moved
proc patch_changed_cells {block cells_before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Every unchanged placed cell is locked while the changed ones are legalized
proc patch_legalize {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set changed [patch_changed_cells $block $cells_before]
  set wanted [dict create]
  foreach inst $changed {
    dict set wanted [$inst getName] [$inst getLocation]
  }
  puts "patch: [llength $changed] cells added, resized or moved by the repair, [llength $locked] locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $wanted
}

set wanted [patch_legalize $block $cells_before]

# How far legalization took each changed cell from where the repair put it. A buffer
# that the repair puts over a partition or an SRAM goes to the nearest free site in a
# channel, up to 170 um away on run 023's top. Run 022's ECO moved cells up to 484 um,
# and its global route then finished with congestion: a move over PATCH_MAX_MOVE stops
# the stage here, before the route.
set far {}
dict for {name location} $wanted {
  set inst [$block findInst $name]
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  puts [format "patch: %-40s %-28s moved %8.1f um" $name [[$inst getMaster] getName] $move]
  if {$move > $::env(PATCH_MAX_MOVE)} {
    lappend far $name
  }
}
if {[llength $far]} {
  error "patch: [llength $far] cells moved more than $::env(PATCH_MAX_MOVE) um in legalization: $far"
}
check_placement -verbose

# No timing report here: the extracted values of a net whose pins changed are stale,
# and read again they would hide the estimate. The route's extraction below is the
# stage's figure.
eco_count_changes $block $before $cells_before

if {[env_var_exists_and_non_empty PATCH_PLACE_ONLY] && $::env(PATCH_PLACE_ONLY)} {
  puts "patch: stopped after legalization (PATCH_PLACE_ONLY)"
  exit
}

# No -allow_congestion: with the other cells in place, congestion here means a new
# cell in a crowded spot, and the detailed router would stop on the guides (run 022)
eco_route_and_finish $block $results/5_route.odb {}

# The stage's figures come from a session of its own (eco_report.tcl): here the same
# report crashed after the route (run 025).
