# Boundary figures of chosen ports, the same in the flat and the parent session
#
# For an input, the setup and hold slack that the worst path from the port would have with no
# outside delay (the port's own arrival taken back out). For an output, the latest and earliest
# arrival at the port from the launching clock edge, which is the clock-to-output.

proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { return "" }
  return [lindex $ends 0]
}

proc report_port_arcs {inputs outputs} {
  foreach port $inputs {
    foreach {side label sign} {max setup 1 min hold -1} {
      set end [worst_path $side -from [get_ports $port]]
      if {$end eq ""} {
        puts "check error: no $label path from $port"
        exit 2
      }
      set start [get_property [lindex [get_property $end points] 0] arrival]
      set slack [expr {[get_property $end slack] + $sign * $start}]
      puts [format "port %s %s %.2f %s" $port $label $slack [get_name [get_property $end endpoint_clock]]]
    }
  }
  foreach port $outputs {
    foreach {side label} {max late min early} {
      set end [worst_path $side -to [get_ports $port]]
      if {$end eq ""} {
        puts "check error: no $label path to $port"
        exit 2
      }
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      puts [format "port %s %s %.2f %s" $port $label $arrival [get_name [get_property $end startpoint_clock]]]
    }
  }
}
