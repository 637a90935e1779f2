# Clock cells against the set-up's clock bar

foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Drivers of clock nets
# Every buffer or inverter that drives a clock net must be on the set-up's clock list,
# which leaves out delay cells and the weakest buffer and inverter. Registers, clock
# gates and macros drive clock nets too and are not judged here.
set failures {}
set counts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set cell [get_lib_cells -quiet */$name]
    if {$cell eq ""} continue
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
    dict incr counts $name
    if {$name ni $::env(CHECK_CLOCK_BUFFERS)} {
      lappend failures "[[$iterm getInst] getName] ($name) drives clock net [$net getName]"
    }
  }
}

dict for {name count} $counts {
  puts "Clock net drivers: $count $name"
}
if {![dict size $counts]} {
  puts "CHECK FAIL clock cells: no buffer on any clock net, so the tree was not read"
  exit 1
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "CHECK FAIL clock cells: $failure"
  }
  puts "CHECK FAIL clock cells: [llength $failures] drivers off the clock list"
  exit 1
}
puts "CHECK PASS clock cells: every buffer and inverter on the clock nets is on the set-up's clock list"
