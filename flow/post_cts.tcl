# Macro clocks on the register tree, constraints on the built tree, setup and hold repair

source $::env(FLOW_DIR)/clock_domain.tcl

set block [ord::get_db_block]

# Ungated leaf drivers of the register tree by domain
proc behind_gate {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[dict exists $leaves [$driver getName]] || [behind_gate $net]} continue
  dict set leaves [$driver getName] [list $driver [clock_domain $net] {*}[inst_center $driver]]
}

# Macro clocks
# Each macro clock pin takes a buffer of its own at the pin, fed from the input net of the
# nearest ungated leaf driver on its domain, so it is clocked about as its registers are.
set dbu [$block getDbUnitsPerMicron]
# The largest tree buffer, since the worst insertion delay sits at macro pins behind this buffer
set macro_buffer [lindex $::env(CTS_BUF_LIST) 0]
set ::macro_clock_buffers {}
foreach entry $::macro_clock_pins {
  lassign $entry inst pin domain
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  dict for {name leaf} $leaves {
    lassign $leaf driver leaf_domain x y
    if {$leaf_domain ne $domain} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 861 "no ungated leaf of $domain for [$inst getName]/$pin" }

  set name "[string map {\\ ""} [$inst getName]]/$pin"
  $iterm connect [[$best findITerm A] getNet]
  insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $name] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name macro_clock_buffer -net_name macro_clock_net
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  lappend ::macro_clock_buffers [list $name $buffer $domain]
  utl::info FLW 862 [format "%s beside leaf %s at %.0f um" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Constraints again on the built tree
# Port budgets now count from the mean arrival of each clock at its registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# Scheduled offsets
# Macro clock pins named in CLOCK_EARLY_PINS (pattern:ps) are clocked that much before the median
# of their domain's registers at the slow corner. Such a pin's buffer is fed by a tap buffer that
# stands beside a tree buffer further up its leaf's branch and hangs on that buffer's input net.
# The tap climbs one level at a time until the pin arrives within 5 ps of its aim. Hanging the
# macro buffer on the upper net itself loaded that net with the wire to the macro and made the
# registers below it later. The trees are evened out afterwards, with the taps in place.
proc median_arrival {domain} {
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock $domain -clock_pins]] {
    if {![string match */CLK [get_full_name $pin]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} { utl::error FLW 866 "no registers on $domain" }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc early_aim {name} {
  foreach entry $::env(CLOCK_EARLY_PINS) {
    lassign [split $entry :] pattern offset
    if {[string match $pattern $name]} { return $offset }
  }
  return ""
}

proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set medians [dict create]
set ::tap_arrival [dict create]
set pending {}
# A small tap, since several taps can share one net of the tree
set tap_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
foreach entry $::macro_clock_buffers {
  lassign $entry name buffer domain
  set offset [early_aim $name]
  if {$offset eq ""} continue
  if {![dict exists $medians $domain]} { dict set medians $domain [median_arrival $domain] }
  set input [$buffer findITerm A]
  set tree_buffer [[[$input getNet] getFirstOutput] getInst]
  set tap [odb::dbInst_create $block $tap_master "macro_clock_tap_[llength $pending]"]
  set tap_net [odb::dbNet_create $block "macro_clock_tap_net_[llength $pending]"]
  $tap_net setSigType CLOCK
  $input disconnect
  $input connect $tap_net
  [$tap findITerm Y] connect $tap_net
  lappend pending [list $name $tap $tree_buffer [expr {[dict get $medians $domain] - $offset}]]
}
for {set level 1} {$level <= 6 && [llength $pending]} {incr level} {
  set moved {}
  foreach entry $pending {
    lassign $entry name tap tree_buffer aim
    if {![regexp {^BUF} [[$tree_buffer getMaster] getName]]} {
      utl::warn FLW 864 "$name reached the top of its tree short of its offset"
      continue
    }
    # A net that also clocks registers would carry the tap's load to them, so the tap passes it.
    set upper_net [[$tree_buffer findITerm A] getNet]
    while {[clocks_registers $upper_net] && [regexp {^BUF} [[[[$upper_net getFirstOutput] getInst] getMaster] getName]]} {
      set tree_buffer [[$upper_net getFirstOutput] getInst]
      set upper_net [[$tree_buffer findITerm A] getNet]
    }
    set tap_input [$tap findITerm A]
    set lower_net [$tap_input getNet]
    set lower_location [$tap getLocation]
    if {$lower_net ne "NULL"} { $tap_input disconnect }
    $tap_input connect $upper_net
    $tap setLocation {*}[$tree_buffer getLocation]
    $tap setPlacementStatus PLACED
    lappend moved [list $name $tap [[$upper_net getFirstOutput] getInst] $aim $lower_net $lower_location]
  }
  estimate_parasitics -placement
  set pending {}
  set overshot {}
  foreach entry $moved {
    lassign $entry name tap tree_buffer aim lower_net lower_location
    set arrival [get_property [get_pins $name] arrival_max_rise]
    utl::info FLW 863 [format "%s tap %d levels up: %.1f ps, aim %.1f ps" $name $level $arrival $aim]
    if {$arrival > $aim + 5} {
      lappend pending [lrange $entry 0 3]
    } elseif {$lower_net ne "NULL" && $arrival < $aim - 20 && [dict exists $::tap_arrival $name] \
        && [dict get $::tap_arrival $name] - $aim < $aim - $arrival} {
      lappend overshot $entry
    }
    dict set ::tap_arrival $name $arrival
  }

  # The upper levels span long wires, so one step can overshoot the aim by far. A tap that lands
  # further before its aim than it was after it goes back down one level.
  foreach entry $overshot {
    lassign $entry name tap tree_buffer aim lower_net lower_location
    set tap_input [$tap findITerm A]
    $tap_input disconnect
    $tap_input connect $lower_net
    $tap setLocation {*}$lower_location
    utl::info FLW 867 "$name tap back to level [expr {$level - 1}]"
  }
  if {[llength $overshot]} { estimate_parasitics -placement }
}
foreach entry $pending {
  utl::warn FLW 865 "[lindex $entry 0] later than its offset after 6 levels"
}
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 1

# Gated branches came out up to 40 ps behind the median, so the trees are evened out below
# CLOCK_REPAIR_SKEW before timing repair (a hook of the tool set; empty skips it).
if {$::env(CLOCK_REPAIR_SKEW) ne ""} {
  source $::env(CLOCK_REPAIR_TCL)
  estimate_parasitics -placement
  report_clock_latency -digits 1
}
foreach entry $::macro_clock_buffers {
  set name [lindex $entry 0]
  utl::info FLW 868 [format "%s at %.1f ps" $name [get_property [get_pins $name] arrival_max_rise]]
}

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -digits 1
