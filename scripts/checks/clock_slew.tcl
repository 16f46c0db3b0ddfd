# Slew at every pin of the clock tree against the constraints' clock-path limit

source [file join [file dirname [info script]] load.tcl]

set mode [require_env CHECK_MODE]
set corner [require_env CHECK_CORNER]

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Limits by clock
# A limit on the design rather than on clocks holds every clock.
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach entry $clock_path_limits {
  lassign $entry value objects
  set named {}
  foreach object $objects {
    if {[catch {get_name $object} name] == 0 && $name in $clocks} { lappend named $name }
  }
  if {[llength $named] == 0} { set named $clocks }
  foreach clock $named {
    if {![info exists limit($clock)] || $value < $limit($clock)} { set limit($clock) $value }
  }
}

set registers [dict create]
foreach inst [get_cells [all_registers -cells]] {
  dict set registers [get_full_name $inst] 1
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set registers [string map {\\ ""} [$inst getName]] 1 }
}

# Clock network
# We walk from each clock's source through every cell that passes the clock (buffers,
# inverters, gates and muxes) and stop at register and macro pins. Case analysis stops the
# walk at a mux input that the mode does not select.
set failures 0
foreach clock $clocks {
  set pins [dict create]
  set frontier [get_property [get_clocks $clock] sources]
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      set name [get_full_name $pin]
      if {[dict exists $pins $name]} continue
      if {$clock ni [clock_names $pin]} continue
      dict set pins $name [pin_slew $pin]
      set is_port [expr {[string first / $name] < 0}]
      if {!$is_port && [get_property $pin direction] eq "input"} {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $registers [get_full_name $cell]]} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next $output
        }
        continue
      }
      if {$is_port} {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set net [get_nets [[$bterm getNet] getName]]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend next $load
      }
    }
    set frontier $next
  }
  if {[dict size $pins] < 2} {
    puts "check error: the tree of $clock has [dict size $pins] pins"
    exit 2
  }

  set worst_pin ""
  set worst 0.0
  set over 0
  dict for {name value} $pins {
    if {$value > $worst} {
      set worst $value
      set worst_pin $name
    }
    if {[info exists limit($clock)] && $value > $limit($clock)} { incr over }
  }
  set figure [format "clock_path_slew_%s_%s_%s_ps %.1f" $mode $corner $clock $worst]
  if {![info exists limit($clock)]} {
    puts "$figure limit none, not judged (no set_max_transition -clock_path for $clock; [dict size $pins] pins, worst $worst_pin)"
  } elseif {$over > 0} {
    incr failures
    puts "$figure limit $limit($clock) FAIL ($over of [dict size $pins] pins over, worst $worst_pin)"
  } else {
    puts "$figure limit $limit($clock) pass ([dict size $pins] pins, worst $worst_pin)"
  }
}
puts "parasitics $parasitics"

if {$failures > 0} {
  puts "clock path slew: $failures clocks over their limit in $mode at $corner"
  exit 1
}
puts "clock path slew: pass in $mode at $corner"
