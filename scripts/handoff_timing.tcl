# Timing summary that the hand-off check compares between the original and the written SDC

proc slack_text {ends} {
  if {![llength $ends]} { return none }
  return [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc compare_names {first second} {
  string compare [get_full_name $first] [get_full_name $second]
}

proc write_timing {file corners} {
  set output [open $file w]

  # Worst and total negative slack at each corner
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [slack_text [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack]]
      set total [format %.4f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      puts $output "$corner $side worst $worst total $total"
    }
  }

  # Worst slack through each port over the corners
  foreach port [lsort -command compare_names [get_ports -quiet *]] {
    if {[get_property $port direction] ni {input output}} continue
    set line "port [get_full_name $port]"
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack]} { set slack [format %.4f $slack] }
      append line " $side $slack"
    }
    puts $output $line
  }
  close $output
}
