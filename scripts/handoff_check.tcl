# Read-back of one level's hand-off views in OpenROAD, as integration reads them
# Each view read starts with a line 'view NAME' and ends with 'read NAME: WHAT' or
# 'failed NAME: WHY'. scripts/handoff_check.py charges every warning and error in
# between to that view.

set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)
set partition $::env(HANDOFF_PARTITION)
set step $::env(HANDOFF_STEP)
set corners {slow typ fast}

proc view {name script} {
  puts "view $name"
  if {[catch {uplevel 1 $script} result]} {
    puts "failed $name: [string map {\n { }} $result]"
    exit 1
  }
  puts "read $name: $result"
}

proc file_name {path} {
  file join [file tail [file dirname $path]] [file tail $path]
}

# Kit views
puts "view kit"
read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_KIT_LEFS) {
  read_lef $lef
}
puts "read kit: [llength $::env(HANDOFF_KIT_LEFS)] LEFs"

# Partition abstract, which the top places as a macro
if {$level ne "fde_chan"} {
  set lef $partition/fde_chan.lef
  view [file_name $lef] {
    read_lef $lef
    set master [[ord::get_db] findMaster fde_chan]
    if {$master eq "NULL"} { error "no macro fde_chan" }
    if {[$master getWidth] <= 0 || [$master getHeight] <= 0} { error "fde_chan has no size" }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    format "read_lef on the technology LEF: macro fde_chan %.2f x %.2f um, %d signal pins" \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [llength $lef_pins]
  }
}

if {$step eq "supply"} {
  # Netlist with supply pins, on the LEF masters alone
  # The kit's Liberty has no supply pins on fillers, decaps and antenna diodes, so
  # this netlist is linked without Liberty, as LVS reads it. Every master then lacks a
  # Liberty cell (ORD-2011), which is expected here.
  set netlist $views/$level.pg.v
  view [file_name $netlist] {
    read_verilog $netlist
    link_design $level
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    set counts {}
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "no net $name" }
      set pins [llength [$net getITerms]]
      if {$pins < $instances} { error "$name reaches $pins pins of $instances instances" }
      lappend counts "$name on $pins pins"
    }
    format "read_verilog and link_design on the LEF masters: %d instances, %s" $instances [join $counts ", "]
  }
  exit
}

# Liberty at every corner
define_corners {*}$corners
foreach corner $corners {
  puts "view kit"
  foreach lib $::env(HANDOFF_KIT_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
  puts "read kit: Liberty at $corner"
  if {$level ne "fde_chan"} {
    set lib $partition/fde_chan_$corner.lib
    view [file_name $lib] {
      read_liberty -corner $corner $lib
      set library [get_libs -quiet fde_chan_$corner]
      if {$library eq ""} { error "no library fde_chan_$corner" }
      set cell [get_lib_cells -quiet fde_chan_$corner/fde_chan]
      if {$cell eq ""} { error "no cell fde_chan" }
      set lib_pins [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
      set missing [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
      if {[llength $missing]} { error "pins of the LEF that the cell lacks: [lrange $missing 0 9]" }
      format "read_liberty -corner %s: library fde_chan_%s, cell fde_chan with %d pins, all of the LEF's" \
        $corner $corner [llength $lib_pins]
    }
  }
}

# Netlist
set netlist $views/$level.v
view [file_name $netlist] {
  read_verilog $netlist
  link_design $level
  format "read_verilog and link_design: %d instances, %d ports" [llength [get_cells *]] [llength [get_ports *]]
}

# Parasitics at every corner
# read_spef takes no -name here: parasitics read under a name of their own are not
# the corner's, and the timer then sees no wire capacitance. The annotation report
# covers the command's corner only. Drivers without a load (the clock tree's dummy
# loads, unread inputs) have no parasitics and are the only ones allowed to lack them.
foreach corner $corners {
  set spef $views/${level}_$corner.spef
  view [file_name $spef] {
    read_spef -corner $corner $spef
    set report [file join $::env(HANDOFF_WORK) ${level}_${step}_$corner.annotation]
    sta::set_cmd_scene [sta::find_scene $corner]
    report_parasitic_annotation -report_unannotated > $report
    sta::set_cmd_scene [sta::find_scene slow]
    set file [open $report]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    if {![regexp {^Found (\d+) unannotated} [lindex $lines 0] -> unannotated]} { error "no annotation report" }
    set bare {}
    foreach line [lrange $lines 1 end] {
      set name [string trim $line]
      if {$name eq "" || [regexp {^Found } $name]} continue
      if {[set pin [get_pins -quiet $name]] ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        lappend bare $name
        continue
      }
      if {$net in {"" NULL}} continue
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {[llength $loads]} { lappend bare $name }
    }
    if {[llength $bare]} { error "[llength $bare] loaded nets without parasitics, first driven by [lindex $bare 0]" }
    format "read_spef -corner %s: every loaded net annotated (%d drivers without a load have none)" $corner $unannotated
  }
}

# Constraints of the mode, then their timing for the comparison with the original
set sdc $views/$level.$step.sdc
view [file_name $sdc] {
  read_sdc $sdc
  set file [open $sdc]
  set delays [regexp -all -line {^set_(input|output)_delay } [read $file]]
  close $file
  format "read_sdc after link: clocks %s, %d port delays" [join [lsort [lmap clock [all_clocks] { get_full_name $clock }]] ", "] $delays
}

# Warnings of the timer, such as clocks without a common period, belong to the
# constraints as written, so they are noted but fail nothing.
source [file join [file dirname [info script]] handoff_timing.tcl]
view timing:[file_name $sdc] {
  write_timing [file join $::env(HANDOFF_WORK) $level.$step.timing] $corners
  format "worst setup slack %s ns at slow" \
    [slack_text [find_timing_paths -corner slow -path_delay max -group_path_count 1 -sort_by_slack]]
}
