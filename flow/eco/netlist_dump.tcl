# Logical netlist of a database or a Verilog netlist, as text for eco_cones.py

foreach setting {NETLIST_INPUT NETLIST_DUMP} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    error "netlist_dump: $setting is not set"
  }
}
set input $::env(NETLIST_INPUT)
if {![file exists $input]} {
  error "netlist_dump: no file $input"
}

# Design
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  if {![info exists ::env(NETLIST_LEFS)] || $::env(NETLIST_LEFS) eq ""} {
    error "netlist_dump: NETLIST_LEFS is not set for $input"
  }
  set first 1
  foreach lef $::env(NETLIST_LEFS) {
    if {$first} {
      read_lef -tech $lef
      set first 0
    } else {
      read_lef -library $lef
    }
  }
  read_verilog $input
  link_design [expr {[info exists ::env(NETLIST_TOP)] ? $::env(NETLIST_TOP) : "fde_chan"}]
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "netlist_dump: no design in $input"
}

# Edits applied in memory, for the check of the edit list
if {[info exists ::env(NETLIST_EDITS)] && $::env(NETLIST_EDITS) ne ""} {
  source [file join [file dirname [file normalize [info script]]] eco_apply.tcl]
  eco_apply_edits $block $::env(NETLIST_EDITS)
}

# Ports: "port NAME DIRECTION NET"
set out [open $::env(NETLIST_DUMP) w]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $out "port [$bterm getName] [$bterm getIoType] $net_name"
  incr ports
}

# Cells: "cell NAME MASTER KIND", then "pin NAME DIRECTION NET" for each signal pin
# Fill, decap, tap and antenna cells carry no logic and are left out.
set cells 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE_SPACER* $type] || [string match CORE_ANTENNA* $type] ||
      [string match ENDCAP* $type] || [string match CORE_WELLTAP* $type] ||
      [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
    incr skipped
    continue
  }
  set kind [expr {[$master isBlock] ? "block" : "core"}]
  puts $out "cell [$inst getName] [$master getName] $kind"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "pin [$mterm getName] [$mterm getIoType] $net_name"
  }
  incr cells
}
close $out
puts "netlist_dump: $ports ports, $cells cells, $skipped physical cells left out, written to $::env(NETLIST_DUMP)"
