# Flat timing of fde_top and its four partitions, run by scripts/flat_timing.sh

set step $::env(FLAT_STEP)

# Parasitics of one level (openroad)
if {$step eq "parasitics"} {
  set level $::env(FLAT_LEVEL)
  set folder $::env(FLAT_PARASITICS)
  read_db $::env(FLAT_DB)

  # Netlist without fill, tap and other cells that have no signal pin
  # The antenna diodes stay: the extracted wires run through their pins, and without
  # them the parasitics of a net fall apart at the diode and leave its loads unannotated.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

  # Placement estimate
  # The layer RC carries no corner, so every corner gets the same estimate. The routed
  # levels are extracted by scripts/flat_parasitics.py, each with the other's wiring.
  if {$::env(FLAT_ESTIMATE)} {
    read_liberty $::env(FLAT_UNITS_LIBERTY)
    source $::env(FLAT_RC)
    foreach corner $::env(FLAT_CORNERS) {
      estimate_parasitics -placement -spef_file $folder/$level.$corner.spef.part
      file rename -force $folder/$level.$corner.spef.part $folder/$level.$corner.spef
    }
  }
  exit
}

# Timing of one mode at one corner (sta)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_CHAN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fde_top

# Partition copies
set copies [get_cells -filter "ref_name == fde_chan" *]
if {[llength $copies] != 4} {
  error "fde_top holds [llength $copies] copies of fde_chan, not 4"
}
foreach copy $copies {
  if {![get_property $copy is_hierarchical]} {
    error "[get_full_name $copy] is not linked to the partition netlist"
  }
}

# Parasitics
# Each copy has its own extraction, with the top's wiring over it. The top's SPEF
# must be read first. Each copy's SPEF then joins its side of every
# boundary net to the top's network at the partition pin. Read the other way round,
# the top's SPEF replaces those networks and the partition side of each is lost.
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(FLAT_CHAN_SPEF_STEM).[get_full_name $copy].$corner.spef
}

# Annotation
# Unused input ports have no wire, so a driver without parasitics fails only when it
# has a load.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> unannotated listed partial]} {
  error "report_parasitic_annotation gave no counts:\n$annotation"
}
set loaded {}
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    error "unannotated driver $name is neither a port nor a pin"
  }
  if {$net in {"" NULL}} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend loaded $name
  }
}
puts "Annotation: $unannotated drivers without parasitics ([llength $loaded] with loads),\
  $partial partly annotated"
if {[llength $loaded] > 0 || $partial > 0} {
  puts $annotation
  error "parasitics do not cover every loaded net"
}

# Constraints
# The SDC holds the test controls by case analysis only under SIGNOFF_MODE.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Mean register arrival, to which the SDC's port budgets refer
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "Mean arrival of %s: %.3f ns" $name [mean_clock_arrival $name]]
}

# Worst paths
# We rank endpoints by their own slack and report each from the start of its worst
# path, which keeps out the endpoint's paths in other groups. OpenSTA's path search
# with a slack bound or a path count missed the worst endpoints of the set_max_delay
# group here (2.67 ns listed first where a clock gate had 1.54).
set endpoints [sta::endpoints]
foreach {side kind} {max setup min hold} {
  puts "\n10 worst $kind paths, $mode mode, $corner corner\n"
  set ranked {}
  foreach pin $endpoints {
    set slack [get_property $pin slack_$side]
    if {$slack ni {INF -INF}} {
      lappend ranked [list $slack $pin]
    }
  }
  foreach item [lrange [lsort -real -index 0 $ranked] 0 9] {
    set pin [lindex $item 1]
    set worst ""
    foreach end [find_timing_paths -path_delay $side -to $pin] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    set start [get_property $worst startpoint]
    report_checks -path_delay $side -from $start -to $pin -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
  }
}

# Worst slack inside each copy
# The copies differ only in the top's wiring over them, so the spread between them
# shows what that wiring costs.
foreach {side kind} {max setup min hold} {
  foreach copy $copies {
    set name [get_full_name $copy]
    set worst INF
    foreach pin $endpoints {
      if {![string match $name/* [get_full_name $pin]]} continue
      set slack [get_property $pin slack_$side]
      if {$slack in {INF -INF}} continue
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "FLAT COPY %s %s %s %s %s" $mode $corner $name $kind $worst]
  }
}

# Figures
set figures "FLAT $mode $corner"
foreach {side kind} {max setup min hold} {
  append figures [format " %s_wns %.3f %s_tns %.3f %s_violations %d" \
    $kind [sta::worst_slack -$side] $kind [sta::total_negative_slack -$side] \
    $kind [sta::endpoint_violation_count $side]]
}
puts "\n$figures"
