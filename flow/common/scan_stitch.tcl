# Scan chain stitching on the legal placement

proc scan_setting {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [string map {: " "} $::env($name)]
}

proc scan_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# The instance pin or port that drives a net
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# A cell that passes one signal on, such as a buffer or an inverter
proc scan_passes {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc scan_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc scan_output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Port or cell output that reaches an input pin through buffers and inverters, and with
# through_gates also through clock gates
proc scan_source {iterm through_gates} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {$through_gates && [[$driver getMTerm] getName] eq "GCLK"} {
      set iterm [$inst findITerm CLK]
    } elseif {[scan_passes $inst]} {
      set iterm [scan_input_of $inst]
    } else {
      return $driver
    }
  }
  return NULL
}

proc scan_source_port {iterm through_gates} {
  set source [scan_source $iterm $through_gates]
  if {![string match *dbBTerm $source]} {
    return ""
  }
  return [$source getName]
}

# Buffers left without a load go, with their nets
proc scan_prune {net} {
  while {![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver] || ![scan_passes [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set input [[scan_input_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Port that an output pin reaches through buffers and inverters
proc scan_sink_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    set loads [lmap load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load
    }]
    if {[llength $bterms] == 1 && [llength $loads] == 0} {
      return [[lindex $bterms 0] getName]
    }
    if {[llength $bterms] != 0 || [llength $loads] != 1 || ![scan_passes [[lindex $loads 0] getInst]]} {
      return ""
    }
    set iterm [scan_output_of [[lindex $loads 0] getInst]]
  }
  return ""
}

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Chains of this level
proc scan_buffer {block name x y input output} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  # Supplies now, since a turn's buffer is dont_touch before the next global_connect,
  # which then passes it by (run 038: eight turn buffers without VDD and VSS)
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      error "scan stitch: no $supply net for $name"
    }
    [$inst findITerm $supply] connect $net
  }
}

# SCAN_CHAINS lists clock:chain pairs, and chain k runs from scan_in[k] to scan_out[k].
set chain_clocks [dict create]
set clock_chains [dict create]
foreach {clock chain} [scan_setting SCAN_CHAINS] {
  dict set chain_clocks $chain $clock
  dict lappend clock_chains $clock $chain
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    if {[$block findBTerm $port] eq "NULL"} {
      error "scan chain $chain has no port $port"
    }
  }
}
if {![dict size $chain_clocks]} {
  error "SCAN_CHAINS names no scan chain"
}

# Chains through hardened blocks
# SCAN_BLOCK_CHAINS lists instance:block_chain:chain, and each must already be wired
# from scan_in[chain] to scan_out[chain] through buffers alone.
set block_chains [dict create]
foreach {name block_chain chain} [scan_setting SCAN_BLOCK_CHAINS] {
  dict set block_chains $name $block_chain $chain
}
set table {}
set block_routes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> block_chain]} continue
    set name [$inst getName]
    if {![dict exists $block_chains $name $block_chain]} {
      error "$name scan_in\[$block_chain\] is in no chain of SCAN_BLOCK_CHAINS"
    }
    set chain [dict get $block_chains $name $block_chain]
    set source [scan_source_port $iterm 0]
    set sink [scan_sink_port [$inst findITerm scan_out\[$block_chain\]]]
    if {$source ne "scan_in\[$chain\]" || $sink ne "scan_out\[$chain\]"} {
      error "$name chain $block_chain runs from '$source' to '$sink', not on chain $chain"
    }
    lappend block_routes [list $chain $inst $block_chain]
    dict unset block_chains $name $block_chain
  }
}
dict for {name rest} $block_chains {
  if {[dict size $rest]} {
    error "SCAN_BLOCK_CHAINS names $name chains [dict keys $rest], which it lacks"
  }
}

# Block chains through the channels
# A wire between a scan port and a hardened block that would cross another hardened
# block runs around it through the channels. The turns come from the shortest path
# over the grid that the macros' and blockages' edges cut the core into, where a grid
# cell is free if rows cover its middle. Each turn gets a buffer, and so does the
# port, in place of the buffers that the flow put on the wire.
proc scan_inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1}]
}

proc scan_grid_cell {grid point} {
  lassign $grid columns rows
  lassign $point x y
  set column [expr {max(0, min([llength $columns] - 2, [lsearch -integer -sorted -bisect $columns $x]))}]
  set row [expr {max(0, min([llength $rows] - 2, [lsearch -integer -sorted -bisect $rows $y]))}]
  return [list $column $row]
}

proc scan_grid_middle {grid cell} {
  lassign $grid columns rows
  lassign $cell column row
  return [list [expr {([lindex $columns $column] + [lindex $columns $column+1]) / 2}] \
    [expr {([lindex $rows $row] + [lindex $rows $row+1]) / 2}]]
}

# Turn points of the shortest path from one point to another over the free cells,
# fewest turns among equal lengths
proc scan_turns {grid free from to} {
  set start [scan_grid_cell $grid $from]
  set goal [scan_grid_cell $grid $to]
  if {![dict exists $free $start] || ![dict exists $free $goal]} {
    error "scan route from ($from) to ($to) starts or ends off the rows"
  }
  set steps {{1 0} {0 1} {-1 0} {0 -1}}
  set cost [dict create [list {*}$start -1] 0]
  set previous [dict create]
  set queue [list [list 0 {*}$start -1]]
  set done [dict create]
  set last {}
  while {[llength $queue]} {
    set queue [lsort -integer -index 0 $queue]
    lassign [lindex $queue 0] distance column row heading
    set queue [lrange $queue 1 end]
    set state [list $column $row $heading]
    if {[dict exists $done $state]} continue
    dict set done $state 1
    if {[list $column $row] eq $goal} {
      set last $state
      break
    }
    lassign [scan_grid_middle $grid [list $column $row]] x y
    foreach step $steps direction {0 1 2 3} {
      lassign $step dx dy
      set next [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {![dict exists $free $next]} continue
      lassign [scan_grid_middle $grid $next] next_x next_y
      # Lengths in database units, and one unit more for a turn
      set total [expr {$distance + abs($next_x - $x) + abs($next_y - $y) + ($heading >= 0 && $heading != $direction)}]
      set next_state [list {*}$next $direction]
      if {[dict exists $cost $next_state] && [dict get $cost $next_state] <= $total} continue
      dict set cost $next_state $total
      dict set previous $next_state $state
      lappend queue [list $total {*}$next_state]
    }
  }
  if {![llength $last]} {
    error "no scan route from ($from) to ($to) through the channels"
  }
  set states [list $last]
  while {[dict exists $previous [lindex $states 0]]} {
    set states [linsert $states 0 [dict get $previous [lindex $states 0]]]
  }
  set turns {}
  foreach state [lrange $states 0 end-1] next [lrange $states 1 end] {
    if {[lindex $state 2] >= 0 && [lindex $state 2] != [lindex $next 2]} {
      lappend turns [scan_grid_middle $grid [lrange $state 0 1]]
    }
  }
  return $turns
}

# A point just outside the block beside one of its pins
proc scan_pin_outside {iterm} {
  lassign [scan_center $iterm] x y
  set box [[$iterm getInst] getBBox]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  set step [[[[$iterm getInst] getBlock] getTech] getDbUnitsPerMicron]
  return [lindex [list [list [expr {[$box xMin] - $step}] $y] [list [expr {[$box xMax] + $step}] $y] \
    [list $x [expr {[$box yMin] - $step}]] [list $x [expr {[$box yMax] + $step}]]] $side]
}

# Buffers between a block pin and its port go, so that the pin shares the port's net
proc scan_unbuffer {pin port} {
  set block [$port getBlock]
  while {[$pin getNet] ne [$port getNet]} {
    if {[$port getIoType] eq "INPUT"} {
      set net [$pin getNet]
      set driver [scan_driver $net]
      set load $pin
    } else {
      set net [$port getNet]
      set driver [scan_driver $net]
      set load $port
    }
    if {$driver eq "NULL" || [string match *dbBTerm $driver] || ![scan_passes [$driver getInst]] ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      error "[$net getName] between [$port getName] and its block is not a plain buffer's"
    }
    set inst [$driver getInst]
    set upstream [[scan_input_of $inst] getNet]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $load connect $upstream
  }
}

# Whether a straight wire runs through the inside of a box
proc scan_segment_crosses {from to box} {
  lassign $from x0 y0
  lassign $to x1 y1
  lassign $box left bottom right top
  return [expr {min($x0, $x1) < $right && $left < max($x0, $x1) && min($y0, $y1) < $top && $bottom < max($y0, $y1)}]
}

# Whether both L-shaped wires between two points cross one of the boxes
proc scan_blocked {from to boxes} {
  lassign $from x0 y0
  lassign $to x1 y1
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    set crossed 0
    foreach box $boxes {
      if {[scan_segment_crosses $from $corner $box] || [scan_segment_crosses $corner $to $box]} {
        set crossed 1
        break
      }
    }
    if {!$crossed} {
      return 0
    }
  }
  return 1
}

proc scan_clamp {point core} {
  lassign $point x y
  return [list [expr {max([$core xMin], min([$core xMax], $x))}] [expr {max([$core yMin], min([$core yMax], $y))}]]
}

proc scan_wire {points} {
  set wire 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set wire [expr {$wire + [scan_distance $from $to]}]
  }
  return $wire
}

if {[llength $block_routes]} {
  set obstacles {}
  set block_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst findITerm scan_in\[0\]] ne "NULL"} {
      lappend block_boxes [list [$inst getName] {*}[lindex $obstacles end]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [$block getCoreArea]
  set columns [list [$core xMin] [$core xMax]]
  set grid_rows [list [$core yMin] [$core yMax]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    lappend columns [expr {max([$core xMin], min([$core xMax], $x0))}] [expr {max([$core xMin], min([$core xMax], $x1))}]
    lappend grid_rows [expr {max([$core yMin], min([$core yMax], $y0))}] [expr {max([$core yMin], min([$core yMax], $y1))}]
  }
  set grid [list [lsort -integer -unique $columns] [lsort -integer -unique $grid_rows]]
  set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set free [dict create]
  for {set column 0} {$column < [llength [lindex $grid 0]] - 1} {incr column} {
    for {set row 0} {$row < [llength [lindex $grid 1]] - 1} {incr row} {
      set middle [scan_grid_middle $grid [list $column $row]]
      set covered 0
      foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        lassign $middle x y
        if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} {
          set covered 1
          break
        }
      }
      foreach obstacle $obstacles {
        if {[scan_inside $middle $obstacle]} {
          set covered 0
        }
      }
      if {$covered} {
        dict set free [list $column $row] 1
      }
    }
  }
}
foreach route [lsort -integer -index 0 $block_routes] {
  lassign $route chain inst block_chain
  set wire 0
  set turn_count 0
  foreach side {in out} {
    set pin [$inst findITerm scan_${side}\[$block_chain\]]
    set port [$block findBTerm scan_${side}\[$chain\]]
    set outside [scan_pin_outside $pin]
    set port_point [scan_clamp [scan_center $port] $core]
    set others [lmap box $block_boxes {
      if {[lindex $box 0] eq [$inst getName]} continue
      lrange $box 1 end
    }]
    set turns {}
    if {[scan_blocked [scan_center $port] [scan_center $pin] $others]} {
      if {$side eq "in"} {
        set turns [scan_turns $grid $free $port_point $outside]
      } else {
        set turns [lreverse [scan_turns $grid $free $port_point $outside]]
      }
    }
    if {$side eq "in"} {
      set points [list [scan_center $port] {*}$turns [scan_center $pin]]
    } else {
      set points [list [scan_center $pin] {*}$turns [scan_center $port]]
    }
    set wire [expr {$wire + [scan_wire $points]}]
    incr turn_count [llength $turns]
    if {![llength $turns]} continue

    scan_unbuffer $pin $port
    set net [$port getNet]
    if {$side eq "in"} {
      $pin disconnect
      set stops [list [scan_center $port] {*}$turns]
      set names [list scan_in_buf_$chain]
      for {set index 0} {$index < [llength $turns]} {incr index} {
        lappend names scan_in_turn_${chain}_$index
      }
    } else {
      $port disconnect
      if {[llength [$net getITerms]] != 1} {
        error "[$net getName] has other loads than scan_out\[$chain\]"
      }
      set stops [list {*}$turns [scan_center $port]]
      set names {}
      for {set index 0} {$index < [llength $turns]} {incr index} {
        lappend names scan_out_turn_${chain}_$index
      }
      lappend names scan_out_buf_$chain
    }
    foreach stop $stops name $names {
      lassign $stop x y
      if {$name eq "scan_out_buf_$chain"} {
        # The port's net is named after it
        set named [$block findNet [$port getName]]
        if {$named ne "NULL"} {
          $named rename scan_out_block_$chain
        }
        set output [odb::dbNet_create $block [$port getName]]
        $port connect $output
      } else {
        set output [odb::dbNet_create $block ${name}_net]
      }
      scan_buffer $block $name $x $y $net $output
      set net $output
      # Repair would take a turn's buffer out as a plain buffer
      if {[string match *_turn_* $name]} {
        [$block findInst $name] setDoNotTouch 1
      }
    }
    if {$side eq "in"} {
      $pin connect $net
    }
  }
  lappend table [list $chain block - [expr {round(double($wire) / $dbu)}] \
    "through [$inst getName] chain $block_chain, $turn_count turns" ""]
}

# Scan flops and their clocks
set flops {}
set flop_clock [dict create]
set untraced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  # Spare flops (flow/common/spares.tcl) stay out of the chains
  if {[string match spare_* [$inst getName]]} continue
  set clock [scan_source_port [$inst findITerm CLK] 1]
  if {![dict exists $clock_chains $clock]} {
    lappend untraced "[$inst getName] ($clock)"
    continue
  }
  if {[scan_source_port [$inst findITerm SCE] 0] ne "scan_en"} {
    error "[$inst getName] has its scan enable on another net than scan_en"
  }
  lappend flops $inst
  dict set flop_clock [$inst getName] $clock
}
if {[llength $untraced]} {
  error "[llength $untraced] scan flops have no clock of SCAN_CHAINS, such as [lindex $untraced 0]"
}
puts "Scan flops: [llength $flops]"

# Synchronizer stages
# SCAN_SYNC_STAGES gives name patterns of the first stages. Each first stage is
# followed in its chain by the stage that it feeds, so that its output reaches no
# other flop, and no chain ends on a synchronizer.
set next_stage [dict create]
set sync_flops [dict create]
foreach pattern [scan_setting SCAN_SYNC_STAGES] {
  set matched 0
  foreach inst $flops {
    if {![string match $pattern [$inst getName]]} continue
    set loads [lmap load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} continue
      $load getInst
    }]
    if {[llength $loads] != 1 || ![dict exists $flop_clock [[lindex $loads 0] getName]]} {
      error "synchronizer stage [$inst getName] feeds [llength $loads] scan flops, not one"
    }
    dict set next_stage [$inst getName] [lindex $loads 0]
    dict set sync_flops [$inst getName] 1
    dict set sync_flops [[lindex $loads 0] getName] 1
    incr matched
  }
  if {!$matched} {
    error "SCAN_SYNC_STAGES pattern $pattern matches no scan flop"
  }
}

# Units of the chain order: a single flop, or a synchronizer's stages in order
set units [dict create]
set followers [dict create]
dict for {first second} $next_stage {
  dict set followers [$second getName] 1
}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $followers $name]} continue
  set unit [list $inst]
  while {[dict exists $next_stage [[lindex $unit end] getName]]} {
    lappend unit [dict get $next_stage [[lindex $unit end] getName]]
  }
  dict lappend units [dict get $flop_clock $name] $unit
}

# Order and split each clock's flops
# Flops are ordered in a serpentine over horizontal bands, starting from the corner
# nearest to the clock's first scan input. A band height of sqrt(3 A / n) balances the
# wire along the bands against the wire across them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chain_flops [dict create]
dict for {clock chains} $clock_chains {
  if {![dict exists $units $clock]} {
    error "clock $clock has no scan flops"
  }
  set clock_units [dict get $units $clock]
  set count 0
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  foreach unit $clock_units {
    incr count [llength $unit]
    lassign [scan_center [lindex $unit 0]] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set area [expr {max(double($x_max - $x_min) * ($y_max - $y_min), 1.0)}]
  set band [expr {max(1, round(sqrt(3.0 * $area / $count) / $row_height)) * $row_height}]

  lassign [scan_center [$block findBTerm scan_in\[[lindex $chains 0]\]]] pin_x pin_y
  set upward [expr {$pin_y - $y_min <= $y_max - $pin_y}]
  set rightward [expr {$pin_x - $x_min <= $x_max - $pin_x}]
  set keys {}
  foreach unit $clock_units {
    lassign [scan_center [lindex $unit 0]] x y
    set index [expr {int(($upward ? $y - $y_min : $y_max - $y) / $band)}]
    set forward [expr {$index % 2 == 0 ? $rightward : !$rightward}]
    lappend keys [list $index [expr {$forward ? $x : -$x}] $unit]
  }
  set order [lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
    lindex $key 2
  }]

  set total $count
  set taken 0
  set position 0
  set chain_count [llength $chains]
  foreach chain $chains {
    incr position
    set limit [expr {round(double($total) * $position / $chain_count)}]
    set members {}
    while {$taken < $limit && [llength $order]} {
      set unit [lindex $order 0]
      set order [lrange $order 1 end]
      lappend members {*}$unit
      incr taken [llength $unit]
    }

    # A synchronizer at the end is passed over for the last plain flop
    if {[dict exists $sync_flops [[lindex $members end] getName]]} {
      set plain [lsearch -exact -all -not \
        [lmap inst $members {dict exists $sync_flops [$inst getName]}] 1]
      if {![llength $plain]} {
        error "scan chain $chain holds only synchronizer stages"
      }
      set last [lindex $members [lindex $plain end]]
      set members [lreplace $members [lindex $plain end] [lindex $plain end]]
      lappend members $last
    }
    dict set chain_flops $chain $members
  }
  if {$taken != $total} {
    error "clock $clock: $taken of $total scan flops are in a chain"
  }
}

# Stitching
set stitched 0
dict for {chain members} $chain_flops {
  set in_port [$block findBTerm scan_in\[$chain\]]
  set out_port [$block findBTerm scan_out\[$chain\]]

  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $net
  }

  # Port buffers
  # Every port that switches gets a buffer of its own, as the flow's port buffering
  # gives the other ports, which ran before the chains had loads.
  lassign [scan_center $in_port] port_x port_y
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  scan_buffer $block scan_in_buf_$chain $port_x $port_y $net $buffered
  set net $buffered
  set from [scan_center $in_port]
  set wire 0
  foreach inst $members {
    set data [$inst findITerm SCD]
    set output [$inst findITerm Q]
    set own [$output getNet]
    if {$own eq "NULL" || [scan_source $data 0] ne $output} {
      error "[$inst getName] does not shift its own output, so it was stitched before"
    }
    set old [$data getNet]
    $data disconnect
    scan_prune $old
    $data connect $net
    set net $own
    set to [scan_center $inst]
    set wire [expr {$wire + [scan_distance $from $to]}]
    set from $to
    incr stitched
  }

  # The tie cell that held the scan output low goes
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {![string match *tie* [[$inst getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
      }
      $iterm disconnect
      set used [lmap other [$inst getITerms] {
        if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
        set other
      }]
      if {![llength $used]} {
        odb::dbInst_destroy $inst
      }
    }
    $out_port disconnect
    odb::dbNet_destroy $old
  }

  # The port's net, named after it, runs from the output buffer
  if {[llength [$net getBTerms]]} {
    error "[$net getName] already drives a port"
  }
  set port_net [odb::dbNet_create $block [$out_port getName]]
  $out_port connect $port_net
  lassign [scan_center $out_port] port_x port_y
  scan_buffer $block scan_out_buf_$chain $port_x $port_y $net $port_net
  set wire [expr {$wire + [scan_distance $from [scan_center $out_port]]}]

  lappend table [list $chain [dict get $chain_clocks $chain] [llength $members] \
    [expr {round(double($wire) / $dbu)}] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
if {$stitched != [llength $flops]} {
  error "$stitched of [llength $flops] scan flops are stitched"
}

# Chain table
puts [format "%-5s %-8s %6s %9s  %s" chain clock length wire_um "first and last flop"]
foreach row [lsort -integer -index 0 $table] {
  lassign $row chain clock length wire first last
  puts [format "%-5s %-8s %6s %9s  %s" $chain $clock $length $wire $first]
  if {$last ne ""} {
    puts [format "%-5s %-8s %6s %9s  %s" "" "" "" "" $last]
  }
}
