# Worst path between sets of pins, cells or ports

# Returns the worst path of one delay kind (max for setup, min for hold) from and to the given
# objects, where an empty list leaves that side open, as a dict (slack, startpoint, endpoint,
# launch_clock, capture_clock, capture_pin and points, each point a pin and its arrival), or ""
# where the timer finds none. The timer frees its path ends at the next search, so everything
# is read out here. With a capture clock, ends captured by any other clock are passed over,
# which keeps apart the two sides of a register file written and read on different clocks.
# The exceptions' path group holds ends of every clock, so the timer must then list one end
# for each input pin, or the worst end of the wanted clock could be cut off behind the others.
proc worst_path {delay from to {capture_clock ""}} {
  set count 1
  if {$capture_clock ne ""} { set count [llength [get_pins -of_objects $to -filter "direction == input"]] }
  set arguments [list -path_delay $delay -group_path_count $count -endpoint_path_count 1]
  if {[llength $from] > 0} { lappend arguments -from $from }
  if {[llength $to] > 0} { lappend arguments -to $to }
  set worst ""
  foreach end [find_timing_paths {*}$arguments] {
    set clock [clock_name [get_property $end endpoint_clock]]
    if {$capture_clock ne "" && $clock ne $capture_clock} continue
    if {$worst ne "" && [get_property $end slack] >= [get_property $worst slack]} continue
    set worst $end
  }
  if {$worst eq ""} { return "" }

  set points [lmap point [get_property $worst points] {
    list [get_property $point pin] [get_property $point arrival]
  }]
  set capture_pin ""
  catch { set capture_pin [get_property $worst endpoint_clock_pin] }
  if {$capture_pin eq "NULL"} { set capture_pin "" }
  return [dict create slack [get_property $worst slack] \
    startpoint [get_full_name [get_property $worst startpoint]] \
    endpoint [get_full_name [get_property $worst endpoint]] \
    launch_clock [clock_name [get_property $worst startpoint_clock]] \
    capture_clock [clock_name [get_property $worst endpoint_clock]] \
    capture_pin $capture_pin points $points]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return - }
  return [get_name $clock]
}

proc worst_of {paths} {
  set worst ""
  foreach path $paths {
    if {$path eq ""} continue
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} { set worst $path }
  }
  return $worst
}

proc slack_of {path} {
  if {$path eq ""} { return none }
  return [format %.1f [dict get $path slack]]
}

# Records for the table scripts, tab-separated and closed by an end line
proc write_record {channel args} {
  puts $channel [join $args \t]
}
