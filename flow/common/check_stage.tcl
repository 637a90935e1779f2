# Stage checks: constraints that match nothing, unconstrained endpoints, illegal
# macros and unconnected supply pins. Any finding stops the flow.

foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
with_output_to_variable sdc_log {
  read_sdc $::env(CHECK_SDC)
}
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
  if {[regexp {STA-\d+\].*not found} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# Unconstrained endpoints and other holes in the constraints
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -multiple_clock -loops -generated_clocks
}
puts -nonewline $setup_log

# Inputs named in CHECK_ASYNC_PORTS have no input delay by design
set async_ports [expr {[info exists ::env(CHECK_ASYNC_PORTS)] ? $::env(CHECK_ASYNC_PORTS) : {}}]
set heading ""
foreach line [split [string trim $setup_log] \n] {
  if {[string trim $line] eq ""} continue
  if {![string match " *" $line]} {
    set heading $line
    if {[string match "*missing set_input_delay*" $line]} continue
  } elseif {[string match "*missing set_input_delay*" $heading] && [string trim $line] in $async_ports} {
    continue
  }
  lappend failures "check_setup: $line"
}

# Macros
proc um {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Side of the instance that holds its signal pins, from their mean position
proc pin_side {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / double($count)}]
  set y [expr {$sum_y / double($count)}]
  set distances [dict create \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  lindex [lsort -stride 2 -index 1 -real $distances] 0
}

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name at ([um $x], [um $y]) is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }

  # The pin edge must face the die's interior, not its nearest boundary
  set side [pin_side $inst]
  set room [dict create \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set opposite [dict get {south north north south west east east west} $side]
  if {[dict get $room $side] < [dict get $room $opposite]} {
    lappend failures "macro $name ([$inst getOrient]) has its pins on the $side edge, facing the boundary"
  }
  puts "Macro $name [$inst getOrient] at ([um $x], [um $y]) um, pins facing $side"
}

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}

# Cells reach the rails only once they are legally placed
set grid_args {}
if {$::env(CHECK_STAGE) in {floorplan place}} {
  set grid_args -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] {*}$grid_args} message]} {
    lappend failures "power grid of [$net getName]: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAIL $::env(CHECK_STAGE): $failure"
  }
  exit 1
}
puts "CHECK PASS $::env(CHECK_STAGE): constraints, endpoints, [llength $macros] macros and supply pins"
