# Early clock branches and timing repair on the built tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set clock_net [$clock_port getNet]

# Clock cells from the set-up's clock list only
# CLOCK_BUFFERS is the set-up's list of buffers allowed on clock nets (no delay cells,
# not the weakest), so every cell added below is checked against it.
proc clock_master {name} {
  if {$name ni $::env(CLOCK_BUFFERS)} {
    utl::error FLW 720 "$name is not in the set-up's clock buffers: $::env(CLOCK_BUFFERS)"
  }
  return [[ord::get_db] findMaster $name]
}
set buffer [clock_master $::env(CLOCK_ROOT_BUFFER)]
set delay_buffer [clock_master $::env(CLOCK_DELAY_BUFFER)]

proc clock_cell {block master name x y input output} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc pin_latency {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $arrivals $::env(CLOCK_PORT) slow]]
}

# Port buffer
# The port's driver (a small buffer in the SDC) sees one strong buffer, which drives
# the tree's root and the early branches.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + 10 * $dbu}]
set port_loads [$clock_net getITerms]
set root_net [odb::dbNet_create $block clk_port_buffered]
$root_net setSigType CLOCK
clock_cell $block $buffer clk_port_buf $port_x $port_y $clock_net $root_net
foreach iterm $port_loads { $iterm connect $root_net }
set root_loads $port_loads

# One branch for each early pin
# A buffer every 250 um or less along an L from the clock port, first away from the
# port's edge and then along it, ending 15 um off the pin.
set step [expr {250 * $dbu}]
set branch 0
set branch_heads {}
foreach entry $::early_clock_pins {
  lassign $entry inst_name pin_name advance
  set inst [$block findInst $inst_name]
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set inst_box [$inst getBBox]
  if {[$pin_box yMin] - [$inst_box yMin] < [$inst_box yMax] - [$pin_box yMax]} {
    set pin_y [expr {max([$pin_box yMin] - 15 * $dbu, 10 * $dbu)}]
  } else {
    set pin_y [expr {[$pin_box yMax] + 15 * $dbu}]
  }
  set rise [expr {abs($pin_y - $port_y)}]
  set run [expr {abs($pin_x - $port_x)}]
  set length [expr {$rise + $run}]
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  set input $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $rise} {
      set x $port_x
      set y [expr {$port_y + ($pin_y > $port_y ? $along : -$along)}]
    } else {
      set x [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * ($along - $rise)}]
      set y $pin_y
    }
    set output [odb::dbNet_create $block clk_early_${branch}_$stage]
    $output setSigType CLOCK
    clock_cell $block $buffer clk_early_${branch}_buf_$stage $x $y $input $output
    set input $output
  }
  [$inst findITerm $pin_name] connect $input
  lappend branch_heads [list $inst_name $pin_name $advance clk_early_${branch}_buf_1]
  incr branch
}
global_connect

# Register latency against the branches
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
proc clock_shortfall {} {
  estimate_parasitics -placement
  set registers [mean_clock_arrival $::env(CLOCK_PORT) slow]
  set shortfall -1e9
  foreach entry $::early_clock_pins {
    lassign $entry inst_name pin_name advance
    set latency [pin_latency $inst_name/$pin_name]
    set shortfall [expr {max($shortfall, $latency + $advance - $registers)}]
  }
  puts [format "Registers at %.3f ns, shortfall of the early pins %.3f ns" $registers $shortfall]
  return $shortfall
}

# Root delay of the register tree
# Small clock buffers go in ahead of the tree's root, one at a time, until the registers
# run late enough.
set stage 0
set shortfall [clock_shortfall]
while {$shortfall > 0} {
  if {$stage >= 80} { error "root delay still [format %.3f $shortfall] ns short after $stage cells" }
  set output [odb::dbNet_create $block clk_root_delayed_$stage]
  $output setSigType CLOCK
  clock_cell $block $delay_buffer clk_root_delay_$stage \
    [expr {$port_x + 8 * $dbu * ($stage % 10)}] [expr {$port_y + 10 * $dbu + 8 * $dbu * ($stage / 10)}] $root_net $output
  foreach iterm $root_loads { $iterm connect $output }
  set root_net $output
  incr stage
  global_connect
  set shortfall [clock_shortfall]
}
puts "Root delay buffers: $stage"

# Balanced branches
# A branch that runs more than 0.3 ns further ahead than it must gets small buffers at
# its start, so that the registers on its far side (read data, a partition's ports)
# don't need hold repair for the surplus.
foreach head $branch_heads {
  lassign $head inst_name pin_name advance first_name
  set first [[$block findInst $first_name] findITerm A]
  lassign [[$first getInst] getLocation] first_x first_y
  for {set count 0} {$count < 60} {incr count} {
    estimate_parasitics -placement
    set surplus [expr {[mean_clock_arrival $::env(CLOCK_PORT) slow] - [pin_latency $inst_name/$pin_name] - $advance}]
    if {$surplus < 0.3} break
    set input [$first getNet]
    set output [odb::dbNet_create $block clk_balanced_[string map {. _ / _} $inst_name]_$count]
    $output setSigType CLOCK
    clock_cell $block $delay_buffer clk_balance_[string map {. _ / _} $inst_name]_$count \
      [expr {$first_x + 8 * $dbu * ($count % 10)}] [expr {$first_y + 8 * $dbu * ($count / 10)}] $input $output
    $first connect $output
    global_connect
  }
  puts [format "Branch to %s/%s: %d cells added, %.3f ns more ahead than needed" $inst_name $pin_name $count $surplus]
}

# Late clock cells
# A gate whose enable comes from an input port through logic (a ready that opens an
# output register's gate) sits near the tree's root, so its gating check has less of
# the input budget than a register would. A register that a port feeds can likewise
# land on an early leaf. LATE_CLOCK_CELLS lists PATTERN/STAGES, each matching one instance: that many buffers go
# ahead of the cell's clock pin, which moves the cell (and a gate's registers) later.
if {[info exists ::env(LATE_CLOCK_CELLS)]} {
  set small_buffer $delay_buffer
  foreach entry $::env(LATE_CLOCK_CELLS) {
    lassign [split $entry /] pattern stages
    set matches [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $pattern]
    if {[llength $matches] != 1} { error "LATE_CLOCK_CELLS: $pattern matches [llength $matches] instances" }
    set cell_name [lindex $matches 0]
    set cell [$block findInst $cell_name]
    set pin [$cell findITerm CLK]
    set input [$pin getNet]
    set label [string map {. _ $ _ [ _ ] _} $cell_name]
    lassign [$cell getLocation] cell_x cell_y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set output [odb::dbNet_create $block clk_late_${label}_$stage]
      $output setSigType CLOCK
      clock_cell $block $small_buffer clk_late_${label}_buf_$stage $cell_x $cell_y $input $output
      set input $output
    }
    $pin connect $input
  }
  global_connect
}

# Registers left on the trunk
# The tree builder hangs a few registers straight on a net of the trunk, beside the
# next level's buffers. There they run one buffer ahead of their neighbours, and at
# the far end of a trunk net that spans a millimetre their clock pin saw 169 ps of
# slew against 150 (run 012). Each such group gets a leaf buffer of the trunk's own
# kind at its centre, as the tree gives every other register. Only the builder's own
# buffers (clkbuf_*) mark a trunk net, not the late cells' buffers above.
proc drives_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 1 }
  }
  return 0
}
set trunk_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkbuf_* [$inst getName]]} {
      if {[drives_loads $inst]} { incr buffers }
    } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "NULL" || $buffers == 0 || [llength $registers] == 0} continue
  if {![string match clkbuf_* [$driver getName]]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $registers]
  set output [odb::dbNet_create $block clk_trunk_leaf_$trunk_leaves]
  $output setSigType CLOCK
  clock_cell $block [clock_master [[$driver getMaster] getName]] clk_trunk_leaf_buf_$trunk_leaves \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net $output
  foreach iterm $registers { $iterm connect $output }
  puts "Trunk net [$net getName]: $count registers behind clk_trunk_leaf_buf_$trunk_leaves"
  incr trunk_leaves
}
global_connect
puts "Registers taken off the trunk behind $trunk_leaves leaf buffers"

# Clock nets over the fanout limit
# Liberty's fanout limit of 8 holds on the tree too, but the builder's root can drive
# more: the top's fe_clk root drove 16 (run 015). All loads of such a net move behind
# new buffers of the driver's kind, eight at most each, grouped by position, so that
# every load gains the same stage and the tree stays balanced.
set fanout_limit 8
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {$driver eq "NULL" || [llength $loads] <= $fanout_limit} continue
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set groups [expr {int(ceil(double([llength $loads]) / $fanout_limit))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set output [odb::dbNet_create $block clk_split_$split_buffers]
    $output setSigType CLOCK
    clock_cell $block [clock_master [[$driver getMaster] getName]] clk_split_buf_$split_buffers \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $net $output
    foreach member $members { [lindex $member 2] connect $output }
    incr split_buffers
  }
  puts "Clock net [$net getName]: [llength $loads] loads split behind $groups buffers"
}
global_connect

# Legal placement of the new clock cells
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Port budgets and repair against the tree
# The SDC is read again so that its port delays count from the finished tree.
source $::env(LEVEL_SDC)
estimate_parasitics -placement
foreach entry $::early_clock_pins {
  lassign $entry inst_name pin_name advance
  puts [format "Early pin %s/%s: latency %.3f ns, %.3f ns ahead of the registers" $inst_name $pin_name \
    [pin_latency $inst_name/$pin_name] [expr {[mean_clock_arrival $::env(CLOCK_PORT) slow] - [pin_latency $inst_name/$pin_name]}]]
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_connect
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
