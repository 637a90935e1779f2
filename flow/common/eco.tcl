# ECO on the routed database: the last slew, setup and hold misses, every unchanged cell locked

# A round reads ECO_INPUT_ODB (the route stage's 5_3_fillcell.odb in the first round,
# the last round's database after it) and names its files by ECO_STEM (5_4_eco,
# 5_4_eco2, ...); every round writes 5_route.odb. flow/common/eco_rounds.sh runs the
# rounds.
foreach setting {ECO_INPUT_ODB ECO_STEM} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    error "ECO: $setting is not set"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_ODB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]
set ::eco_stem $::env(ECO_STEM)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set dbu [$block getDbUnitsPerMicron]
foreach setting {ECO_HOLD_MARGIN ECO_MAX_MOVE} {
  if {![env_var_exists_and_non_empty $setting]} {
    error "ECO: $setting is not set"
  }
}

# Timing as sign-off sees it
# Each corner reads the extraction with its capacitance scaled as sign-off scales it,
# and the level's SDC is read again on the routed tree.
eco_extract before
eco_constraints before
eco_report "before the repair, on extracted parasitics"

set before [eco_net_signatures $block]
set cells_before [eco_cell_places $block]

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

# Slew limit of the ECO's own checks
# The ECO reads its own extraction, which differs a little from sign-off's. An antenna
# diode at the far end of a 1.7 mm net into P3 kept 2.574 ns of slew against the
# Liberty's 2.507 ns in sign-off (run 039), where the ECO had seen it under the limit.
# ECO_SLEW_LIMIT_NS, below the Liberty's, holds every pin of the ECO's repairs to it.
if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT_NS]} {
  set_max_transition $::env(ECO_SLEW_LIMIT_NS) [current_design]
}
set slew_pins [eco_slew_violators]

remove_fillers
global_route -start_incremental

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
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm]} {
      error "ECO: unreadable pin name $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO: no cell $inst_name for pin $pin"
    }
    set net [[$inst findITerm $mterm] getNet]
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
eco_wide_nets $block $slew_pins

# Unchanged nets keep their extracted values, and the nets that the repair makes get
# the placement's estimate. The global route's estimate stops on a routed database
# whose guides the detailed route has left behind (RSZ-0074).
estimate_parasitics -placement
read_extracted before

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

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
proc eco_slew_drivers {block} {
  set sizes {1 2 4 8 16}
  set net_buffer [[ord::get_db] findMaster sg13g2_buf_8]
  for {set round 0} {$round < [llength $sizes]} {incr round} {
    set resized {}
    foreach pin [eco_slew_violators] {
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm]} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm $mterm] getNet]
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
  set left [eco_slew_violators]
  if {[llength $left]} {
    puts "ECO: slew still over the limit at [llength $left] pins: $left"
  }
}
eco_slew_drivers $block

# Weak drivers on long nets (ECO_TIMING_SLEW_NS)
# repair_timing resizes a path's cells, and a cell with no larger size on a long net is
# left as it is: in run 043's partition an sg13g2_o21ai_1, the kit's only size, drove
# 97 fF with 1.47 ns of slew and 1.18 ns of delay in the worst setup path, and two ECO
# rounds resized around it. repair_design buffers every net over ECO_TIMING_SLEW_NS,
# far below the Liberty's limit, ahead of the setup repair; the slew limit then returns
# to ECO_SLEW_LIMIT_NS or, without it, to the Liberty's own, under a design limit of
# 1,000 ns (on run 043's partition: 183 pins over 1.0 ns, none over the Liberty's
# limits with either no design limit or 1,000 ns).
if {[env_var_exists_and_non_empty ECO_TIMING_SLEW_NS]} {
  set_max_transition $::env(ECO_TIMING_SLEW_NS) [current_design]
  repair_design -slew_margin 0 -cap_margin $::env(CAP_MARGIN)
  if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT_NS]} {
    set_max_transition $::env(ECO_SLEW_LIMIT_NS) [current_design]
  } else {
    set_max_transition 1000 [current_design]
  }
}

# Setup at every corner of the stage
# Hold buffers that an input path got at the fast corner can cost it setup at the slow
# one: run 028's partition missed by 0.074 ns from spec_data[20] behind three
# sg13g2_buf_1 that the route stage's repair had put there.
# No buffer is removed. Removing one joins two routed nets, whose wiring the incremental
# global route cannot take over, and it stopped with GRT-0703 on the first such move
# (run 038, a hold buffer on spec_data[16]); resizing mended the same paths.
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -max_utilization 80
}

# Hold at every corner of the stage
proc eco_repair_hold {} {
  if {[env_var_exists_and_non_empty HOLD_CELLS]} {
    unset_dont_use $::env(HOLD_CELLS)
  }
  set hold_args [list -hold_margin $::env(ECO_HOLD_MARGIN)]
  if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
    lappend hold_args -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  repair_timing -hold {*}$hold_args -max_utilization 80
  if {[env_var_exists_and_non_empty HOLD_CELLS]} {
    set_dont_use $::env(HOLD_CELLS)
  }
}
eco_repair_hold

# Slew and capacitance behind the hold cells, then hold again
# A hold cell can land at the driver of a long net and drive all of it: in run 028's
# top, hold7243 (sg13g2_dlygate4sd3_1) drove 0.59 pF with 3.74 ns of slew against
# 2.51 ns. The net is buffered again, which shortens its delay, so hold is repaired once
# more on the buffered nets.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
eco_slew_drivers $block
eco_repair_hold

# The level's own step after the repair (ECO_POST_REPAIR_TCL), such as cells that a
# split net needs
if {[env_var_exists_and_non_empty ECO_POST_REPAIR_TCL]} {
  source $::env(ECO_POST_REPAIR_TCL)
}
eco_report "after the repair, before legalization (new nets on placement estimates)"

# Legalization of the changed cells
# Every unchanged placed cell is locked, so that no net moves that the repair did not
# change. When neighbours were free to move (run 021), a P3 input net lost a 0.3 pF
# detour and its hold went from +0.147 ns at the repair to -0.117 ns after the route.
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
# finished with congestion, so every move over ECO_MAX_MOVE is listed here, and the
# route below, which allows no congestion, judges it.
set far {}
dict for {name location} $wanted {
  set inst [$block findInst $name]
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  puts [format "ECO: %-40s %-28s moved %8.1f um" $name [[$inst getMaster] getName] $move]
  if {$move > $::env(ECO_MAX_MOVE)} {
    lappend far $name
  }
}
if {[llength $far]} {
  utl::warn FLW 712 "ECO: [llength $far] cells moved more than $::env(ECO_MAX_MOVE) um in legalization: $far"
}
check_placement -verbose
eco_count_changes $block $before $cells_before

# Route
# No -allow_congestion: with the other cells in place, congestion here means a new
# cell in a crowded spot, and the detailed router would stop on the guides (run 022).
eco_route_and_finish $block $results/5_route.odb {}

# The stage's figures come from a session of its own (eco_report.tcl): here the same
# report crashed with signal 11 after the route (run 025).
