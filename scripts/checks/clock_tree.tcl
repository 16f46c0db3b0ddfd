# Insertion delay, skew and clock offsets of core_clk and host_clk at one corner

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] paths.tcl]

set insertion_limit [require_env INSERTION_LIMIT_PS]
set skew_limit [require_env SKEW_LIMIT_PS]
set offsets_file [require_file [require_env CHECK_OFFSETS]]
set data_file [require_env CHECK_DATA]
set corner [require_env CHECK_CORNER]
if {$corner ni {slow fast}} {
  puts "check error: CHECK_CORNER is $corner, not slow or fast"
  exit 2
}
set tag [dict get {slow SS fast FF} $corner]
set checked_clocks {core_clk host_clk}
set failures 0

# Offset groups
# The offsets file calls clock_offset once for each group. We record the calls here, and the
# flow's own hook can give the same command another body.
set offset_groups {}
proc clock_offset {name args} {
  set group [dict create name $name clock "" instances {} offset "" reason ""]
  foreach {option value} $args {
    switch -- $option {
      -clock { dict set group clock $value }
      -instances { dict set group instances $value }
      -offset { dict set group offset $value }
      -reason { dict set group reason $value }
      default {
        puts "check error: clock_offset $name: unknown option $option"
        exit 2
      }
    }
  }
  foreach key {clock instances reason} {
    if {[dict get $group $key] eq ""} {
      puts "check error: clock_offset $name has no -$key"
      exit 2
    }
  }
  lappend ::offset_groups $group
}
source $offsets_file

# A pattern names an instance, or one clock pin of it as instance/pin.
proc group_of {clock instance pin} {
  foreach group $::offset_groups {
    if {[dict get $group clock] ne $clock} continue
    foreach pattern [dict get $group instances] {
      if {[string match $pattern $instance] || [string match $pattern $pin]} { return [dict get $group name] }
    }
  }
  return ""
}

# Sinks of each clock
# Register files have a second clock pin (wclk) that all_registers leaves out, so macro
# pins are taken from the clocks that reach them.
proc latency {pin} {
  return [get_property $pin arrival_max_rise]
}

set block [ord::get_db_block]
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

set macros {}
set macro_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros [plain_name [$inst getName]]
  lappend macro_cells [$inst getName]
}

set registers [dict create]
foreach inst [get_cells [all_registers -cells]] {
  dict set registers [get_full_name $inst] 1
}
foreach name $macros {
  dict set registers $name 1
}

foreach clock $checked_clocks {
  set sinks($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {$instance in $macros} continue
    lappend sinks($clock) [list $instance [get_full_name $pin] [latency $pin] flop $pin]
  }
  foreach name $macros cell $macro_cells {
    foreach pin [get_pins -of_objects [get_cells $cell]] {
      if {[get_property $pin direction] ne "input"} continue
      set clocks [lmap c [get_property $pin clocks] {get_name $c}]
      if {$clock ni $clocks} continue
      lappend sinks($clock) [list $name [get_full_name $pin] [latency $pin] macro $pin]
    }
  }
  if {[llength $sinks($clock)] == 0} {
    puts "check error: no sink found on $clock"
    exit 2
  }
}

# Port registers
# A register is a port register when its D input or its output reaches a data port through
# logic alone. Scan, test, reset and clock ports reach every register and are left out, and
# so are clock pins and clock gates, through which an enable would reach whole groups.
set excluded_ports {*_clk *_rst_n test_mode scan_en scan_in* scan_out*}

proc excluded {port} {
  foreach pattern $::excluded_ports {
    if {[string match $pattern $port]} { return 1 }
  }
  return 0
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
foreach clock $checked_clocks {
  foreach sink $sinks($clock) {
    dict set clock_pins [lindex $sink 1] 1
  }
}

set port_registers [dict create]
set visited [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [excluded [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  lappend frontier [list [$bterm getIoType] $net]
}
while {[llength $frontier] > 0} {
  set next {}
  foreach item $frontier {
    lassign $item direction net
    set key "$direction [$net getName]"
    if {[dict exists $visited $key]} continue
    dict set visited $key 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [plain_name [$inst getName]]
      if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      if {[dict exists $clock_pins "$name/[[$iterm getMTerm] getName]"]} continue
      if {[dict exists $registers $name]} {
        dict set port_registers $name 1
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] ni {SIGNAL CLOCK}} continue
        if {$direction eq "INPUT" && [$other isOutputSignal]} { lappend next [list INPUT $other_net] }
        if {$direction eq "OUTPUT" && [$other isInputSignal]} { lappend next [list OUTPUT $other_net] }
      }
    }
  }
  set frontier $next
}

# Figures by clock
proc verdict {value limit} {
  if {$value > $limit} {
    incr ::failures
    return FAIL
  }
  return pass
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

set data [open $data_file w]
write_record $data session $tag $parasitics [file tail $database] [file tail $offsets_file]

foreach clock $checked_clocks {
  set worst [lindex [lsort -real -decreasing -index 2 $sinks($clock)] 0]
  set all_latencies [lmap sink $sinks($clock) {lindex $sink 2}]
  lassign [spread $all_latencies] low high
  puts [format "insertion_delay_%s_%s_ps %.1f limit %s %s (%d sinks, least %.1f, worst %s)" $clock $tag $high \
    $insertion_limit [verdict $high $insertion_limit] [llength $sinks($clock)] $low [lindex $worst 1]]
  write_record $data insertion $clock all [llength $sinks($clock)] [format %.1f $low] [format %.1f $high]

  set unscheduled {}
  set ports {}
  foreach sink $sinks($clock) {
    lassign $sink instance pin value kind
    if {$kind eq "flop" && [group_of $clock $instance $pin] eq ""} { lappend unscheduled $value }
    if {[dict exists $port_registers $instance]} { lappend ports $value }
  }
  if {[llength $unscheduled] == 0 || [llength $ports] == 0} {
    puts "check error: $clock has [llength $unscheduled] unscheduled flops and [llength $ports] port registers"
    exit 2
  }
  lassign [spread $ports] low high
  puts [format "insertion_delay_port_registers_%s_%s_ps %.1f limit %s %s (%d registers, least %.1f)" $clock $tag \
    $high $insertion_limit [verdict $high $insertion_limit] [llength $ports] $low]
  write_record $data insertion $clock port_registers [llength $ports] [format %.1f $low] [format %.1f $high]
  set skew [expr {$high - $low}]
  puts [format "skew_port_registers_%s_%s_ps %.1f limit %s %s (%d registers, %.1f to %.1f)" $clock $tag $skew \
    $skew_limit [verdict $skew $skew_limit] [llength $ports] $low $high]
  lassign [spread $unscheduled] low high
  set skew [expr {$high - $low}]
  puts [format "skew_unscheduled_%s_%s_ps %.1f limit %s %s (%d flops, %.1f to %.1f)" $clock $tag $skew $skew_limit \
    [verdict $skew $skew_limit] [llength $unscheduled] $low $high]

  # Sinks off the unscheduled flops
  # A sink further than the skew limit from the unscheduled flops' median is scheduled, and
  # must then belong to a listed group.
  set median [lindex [lsort -real $unscheduled] [expr {[llength $unscheduled] / 2}]]
  set unlisted {}
  foreach sink $sinks($clock) {
    lassign $sink instance pin value kind
    if {[group_of $clock $instance $pin] ne ""} continue
    if {abs($value - $median) > $skew_limit} { lappend unlisted [format "%s %.1f" $pin $value] }
  }
  puts [format "offset_unlisted_%s_%s %d limit 0 %s (median of unscheduled flops %.1f ps)" $clock $tag \
    [llength $unlisted] [verdict [llength $unlisted] 0] $median]
  foreach line [lrange $unlisted 0 9] { puts "  unlisted $line" }

  # Offset groups
  # The slow session times setup on the paths that the group's clock pins launch and on those
  # that its cells capture, and the fast session times hold on the captured ones.
  foreach group $offset_groups {
    if {[dict get $group clock] ne $clock} continue
    set name [dict get $group name]
    set declared [expr {[dict get $group offset] eq "" ? "none" : [dict get $group offset]}]
    set members [lmap sink $sinks($clock) {
      if {[group_of $clock [lindex $sink 0] [lindex $sink 1]] ne $name} continue
      set sink
    }]
    if {[llength $members] == 0} {
      incr failures
      puts "offset_group_${name}_$tag 0 sinks FAIL (matches no sink of $clock)"
      write_record $data group $name $clock 0 [join [dict get $group instances] " "] "" $declared none none none \
        [dict get $group reason]
      continue
    }
    set values [lmap sink $members {lindex $sink 2}]
    set pins [lmap sink $members {lindex $sink 4}]
    set cells [get_cells -of_objects $pins]
    lassign [spread $values] low high
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set offset [expr {$sum / [llength $values] - $median}]
    if {$corner eq "slow"} {
      set launched [worst_path max $pins {}]
      set captured [worst_path max {} $cells $clock]
      set slack [slack_of [worst_of [list $launched $captured]]]
      set slack_name setup
    } else {
      set slack [slack_of [worst_path min {} $cells $clock]]
      set slack_name hold
    }
    puts [format "offset_group_%s_%s_ps %.1f limit %s %s (%s, %d sinks, %.1f to %.1f, offset %+.1f, worst %s %s)" \
      $name $tag $high $insertion_limit [verdict $high $insertion_limit] $clock [llength $values] $low $high $offset \
      $slack_name $slack]
    set listed [expr {[llength $members] <= 4 ? [join [lmap sink $members {lindex $sink 1}] " "] : ""}]
    write_record $data group $name $clock [llength $members] [join [dict get $group instances] " "] $listed \
      $declared [format %.1f $offset] [format %.1f $high] $slack [dict get $group reason]
  }
}
write_record $data end
close $data
puts "parasitics $parasitics"

if {$failures > 0} {
  puts "clock tree $tag: $failures figures over their limits"
  exit 1
}
puts "clock tree $tag: pass"
