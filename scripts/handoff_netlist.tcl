# Hand-off netlists of one level, with and without supply pins

read_db $::env(HANDOFF_ODB)
set source [file tail $::env(HANDOFF_ODB)]
set stem $::env(HANDOFF_OUT)

# Cells without signal pins
# Fillers and decaps carry no logic, so the plain netlist leaves them out. It keeps the
# antenna diodes, which the flow's own final netlist drops, because the extraction has
# their pins and read_spef would not find them. The netlist with supply pins keeps every
# cell for LVS.
set empty {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend empty [$master getName] }
  }
}

proc write_netlist {file header args} {
  write_verilog {*}$args $file.raw
  set input [open $file.raw]
  set output [open $file w]
  puts $output $header
  fcopy $input $output
  close $input
  close $output
  file delete $file.raw
  puts "Wrote $file"
}

write_netlist $stem.v "// Written by scripts/handoff_netlist.tcl from $source, without supply pins, fillers or decaps" \
  -remove_cells $empty
write_netlist $stem.pg.v "// Written by scripts/handoff_netlist.tcl from $source, with supply pins and every cell" \
  -include_pwr_gnd
