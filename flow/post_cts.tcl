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
# nearest ungated leaf driver on its domain, so it is clocked about as its registers are. Pins
# named in CLOCK_EARLY_PINS (pattern:levels) are fed that many levels further up the tree, which
# clocks them earlier than the registers that capture their read data.
proc early_levels {name} {
  foreach entry $::env(CLOCK_EARLY_PINS) {
    lassign [split $entry :] pattern levels
    if {[string match $pattern $name]} { return $levels }
  }
  return 0
}

set dbu [$block getDbUnitsPerMicron]
# The largest tree buffer, since the worst insertion delay sits at macro pins behind this buffer
set macro_buffer [lindex $::env(CTS_BUF_LIST) 0]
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
  set levels [early_levels $name]
  set net [[$best findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  $iterm connect $net
  insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $name] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name macro_clock_buffer -net_name macro_clock_net
  utl::info FLW 862 [format "%s on %s, %d levels above leaf %s at %.0f um" $name [$net getName] $levels \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Constraints again on the built tree
# Port budgets now count from the mean arrival of each clock at its registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# Gated branches came out up to 40 ps behind the median, so the trees are evened out below
# CLOCK_REPAIR_SKEW before timing repair (a hook of the tool set; empty skips it).
if {$::env(CLOCK_REPAIR_SKEW) ne ""} {
  source $::env(CLOCK_REPAIR_TCL)
  estimate_parasitics -placement
  report_clock_latency -digits 1
}

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -digits 1
