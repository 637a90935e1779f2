# Functional ECO edits from eco_cones.py on the loaded database

package require json

proc eco_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_apply: no net $name"
  }
  return $net
}

proc eco_find_iterm {block cell pin} {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "eco_apply: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_apply: cell $cell has no pin $pin"
  }
  return $iterm
}

proc eco_is_diode {inst} {
  return [string match CORE_ANTENNA* [[$inst getMaster] getType]]
}

# A cell drives nothing when no output of it reaches an input pin or a port
# (antenna diodes aside)
proc eco_drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![eco_is_diode [$other getInst]]} {
        return 0
      }
    }
  }
  return 1
}

# A net left with no driver and no load goes, with its wires and its antenna diodes.
# Returns the diodes removed.
proc eco_destroy_if_empty {net} {
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    return {}
  }
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![eco_is_diode [$iterm getInst]]} {
      return {}
    }
    lappend diodes [$iterm getInst]
  }
  set names {}
  foreach diode $diodes {
    lappend names [$diode getName]
    odb::dbInst_destroy $diode
  }
  odb::dbNet_destroy $net
  return $names
}

# Applies an edit list and returns a dict of the added and removed cells and of the
# nets whose pins changed (their wires need routing again). New cells are left
# unplaced, and no wire is added.
proc eco_apply_edits {block path} {
  set handle [open $path]
  set edits [json::json2dict [read $handle]]
  close $handle
  set db [ord::get_db]

  # New nets
  foreach name [dict get $edits nets] {
    if {[$block findNet $name] ne "NULL"} {
      error "eco_apply: net $name exists already"
    }
    odb::dbNet_create $block $name
  }

  # New cells
  set added {}
  set touched {}
  foreach cell [dict get $edits cells] {
    set name [dict get $cell name]
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
      error "eco_apply: no master [dict get $cell master]"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "eco_apply: cell $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net_name} [dict get $cell pins] {
      lappend touched $net_name
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_apply: [dict get $cell master] has no pin $pin"
      }
      $iterm connect [eco_find_net $block $net_name]
    }
    lappend added $name
  }

  # Endpoint reconnections
  # Each pin must still be on the net that the edit list was made from.
  foreach connection [dict get $edits connections] {
    set iterm [eco_find_iterm $block [dict get $connection cell] [dict get $connection pin]]
    set was [$iterm getNet]
    if {$was eq "NULL" || [$was getName] ne [dict get $connection was]} {
      error "eco_apply: [dict get $connection cell]/[dict get $connection pin] is not on [dict get $connection was]"
    }
    $iterm disconnect
    set net_name [dict get $connection net]
    if {$net_name ne "null"} {
      $iterm connect [eco_find_net $block $net_name]
      lappend touched $net_name
    }
    lappend touched [$was getName]
  }

  # Dead cells, in rounds until none is left
  set waiting [dict get $edits dead]
  set removed {}
  set diodes {}
  while {[llength $waiting]} {
    set still {}
    foreach name $waiting {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco_apply: no cell $name to remove"
      }
      if {![eco_drives_nothing $inst]} {
        lappend still $name
        continue
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
          lappend touched [$net getName]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        lappend diodes {*}[eco_destroy_if_empty $net]
      }
      lappend removed $name
    }
    if {[llength $still] == [llength $waiting]} {
      error "eco_apply: [llength $still] listed cells still drive loads: $still"
    }
    set waiting $still
  }
  set nets {}
  foreach net_name [lsort -unique $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    lappend diodes {*}[eco_destroy_if_empty $net]
    if {[$block findNet $net_name] ne "NULL"} {
      lappend nets $net_name
    }
  }

  puts "eco_apply: [llength $added] cells added: $added"
  puts "eco_apply: [llength $removed] cells removed: $removed"
  puts "eco_apply: [llength $diodes] antenna diodes removed with their nets: $diodes"
  puts "eco_apply: [llength $nets] nets with changed pins: $nets"
  return [dict create added $added removed $removed diodes $diodes nets $nets]
}
