# Functional patch into the routed release database: new cells and nets, moved pins, dead cells
# taken out, new registers as scan flops in the nearest chain and on their clock's nearest leaf,
# new cells legalized with every other cell locked, and the changed nets routed globally.

source $::env(SCRIPTS_DIR)/load.tcl
load_design release.odb release.sdc
source $::env(PATCH_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(PATCH_REPORT) w]

# Names in the database escape the brackets that belong to a name rather than to a bus.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  if {$inst eq "NULL"} { utl::error FLW 901 "no instance $name in the database" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} { set net [$::block findNet $name] }
  if {$net eq "NULL"} { utl::error FLW 902 "no net $name in the database" }
  return $net
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets whose pins change are routed again.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} { dict set ::touched [$net getName] $net }
}

# Every cell of the release stays where it is.
set locked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked $inst 1
  }
}

global_route -start_incremental

# New nets
foreach name $patch_nets {
  odb::dbNet_create $block [db_name $name]
}
foreach entry $patch_registers {
  foreach {pin net} [lindex $entry 2] { odb::dbNet_create $block [db_name $net] }
}

proc target_net {reference} {
  lassign $reference kind name
  if {$kind eq "constant"} { utl::error FLW 903 "a constant input needs a tie cell, which the patch does not make" }
  return [find_net $name]
}

# New registers, as scan flops
set new_cells {}
foreach entry $patch_registers {
  lassign $entry name master outputs
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  foreach {pin net} $outputs { [$inst findITerm $pin] connect [find_net $net] }
  lappend new_cells $inst
}

# New logic
foreach entry $patch_cells {
  lassign $entry name master pins
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} { utl::error FLW 904 "no master $master" }
  set inst [odb::dbInst_create $block $cell_master [db_name $name]]
  foreach {pin reference} $pins {
    set net [target_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_cells $inst
}

# Pins that move to the patch's nets
set moved 0
foreach entry $patch_moves {
  lassign $entry pins reference
  set net [target_net $reference]
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  touch $net
}

# Cells that drive nothing any more
set removed {}
foreach name $patch_dead_cells {
  set inst [find_inst $name]
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} { lappend outputs $net } else { touch $net }
  }
  dict unset locked $inst
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      utl::error FLW 905 "net [$net getName] of removed cell $name still has pins"
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  lappend removed $name
}

# First places. A new register goes among the registers of its name (the other bits of its
# bus); new logic goes to the middle of its placed neighbours, over a few rounds for cells that
# reach the release only through other new cells. Wide nets (resets, clocks) do not pull.
set new_logic {}
foreach inst $new_cells {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.*)\[[0-9]+\](\$.*)?$} $name -> base]} {
    lappend new_logic $inst
    continue
  }
  set points {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
    if {[string first "${base}\[" [string map {\\ {}} [$other getName]]] == 0} { lappend points [cell_center $other] }
  }
  if {![llength $points]} {
    lappend new_logic $inst
    continue
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  $inst setPlacementStatus PLACED
}
# With PATCH_TAP_BUFFERS set, only the nets that a gate drives pull it, so that a rebuilt cone
# gathers at its register and the tap buffers carry its far inputs. A new register still sits
# among all its neighbours, near the leaves of its unit.
set toward_loads $::env(PATCH_TAP_BUFFERS)
for {set round 0} {$round < ($toward_loads ? 12 : 6)} {incr round} {
  foreach inst $new_logic {
    # each net pulls once, from the middle of its other placed pins
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 24} continue
      if {$toward_loads && ![[$inst getMaster] isSequential] && ![$iterm isOutputSignal]} continue
      set net_points {}
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lappend net_points [cell_center $neighbour]
      }
      if {![llength $net_points]} continue
      set x 0
      set y 0
      foreach point $net_points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      lappend points [list [expr {$x / [llength $net_points]}] [expr {$y / [llength $net_points]}]]
    }
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} { utl::error FLW 906 "no place found for [$inst getName]" }
}

# Taps: with PATCH_TAP_BUFFERS set, a net of the release that feeds new cells more than
# PATCH_TAP_DISTANCE um from its driver feeds them through one new buffer beside the driver, so
# that the release's own paths keep the load and wire that release timed. Release 1.3's first
# rebuilt cone loaded such a net with six far pins, and a path behind it broke the slew limit.
set tap_count 0
if {$::env(PATCH_TAP_BUFFERS)} {
  set tap_master [$db findMaster $::env(PATCH_TAP_BUFFER)]
  if {$tap_master eq "NULL"} { utl::error FLW 909 "no master $::env(PATCH_TAP_BUFFER)" }
  set tap_distance [expr {round($::env(PATCH_TAP_DISTANCE) * $dbu)}]
  set new_set [dict create]
  foreach inst $new_cells { dict set new_set $inst 1 }
  set tapped [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      dict set tapped [$net getName] $net
    }
  }
  foreach name [lsort [dict keys $tapped]] {
    set net [dict get $tapped $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $new_set [$driver getInst]]} continue
    set here [cell_center [$driver getInst]]
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $new_set [$iterm getInst]]} continue
      lappend loads $iterm
      if {[manhattan $here [cell_center [$iterm getInst]]] > $tap_distance} { set far 1 }
    }
    if {!$far} continue
    set unit [lindex [split [string map {\\ {}} [[[lindex $loads 0] getInst] getName]] .] 0]
    incr tap_count
    set buffer [odb::dbInst_create $block $tap_master [db_name "${unit}.eco_tap_${tap_count}"]]
    set tap_net [odb::dbNet_create $block [db_name "${unit}.eco_tap_${tap_count}_Y"]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tap_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tap_net
    $buffer setLocation [lindex $here 0] [lindex $here 1]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    touch $net
    touch $tap_net
  }
}

# Scan chains: each scan flop's predecessor, through the buffers on its scan input
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName] $net] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list none {} $net] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [list flop $inst $net] }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return [list other $inst $net] }
    set net [[$inst findITerm A] getNet]
  }
  return [list none {} NULL]
}

set successor [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "flop"} {
    dict set successor $source $inst
  } elseif {$kind eq "port"} {
    lappend heads [list $source $inst]
  }
}
set chain_of [dict create]
set chain_length [dict create]
foreach head $heads {
  lassign $head port inst
  set length 0
  while {1} {
    dict set chain_of $inst $port
    incr length
    if {![dict exists $successor $inst]} break
    set inst [dict get $successor $inst]
  }
  dict set chain_length $port $length
}
puts $report "scan chains before: [lsort -dictionary -stride 2 $chain_length]"

# New registers: the nearest leaf of their clock, and a place behind the nearest flop of the
# chains that carry their clock and are at most PATCH_CHAIN_SLACK flops longer than the shortest
set chain_slack $::env(PATCH_CHAIN_SLACK)
set index 0
foreach entry $patch_registers {
  lassign $entry name master outputs siblings
  set inst [find_inst $name]
  set here [cell_center $inst]
  # a register of its own unit within 10 um first, whose leaf carries the unit's clock offset,
  # else the nearest register of its clock
  set unit [lindex [split $name .] 0]
  set best {}
  foreach own_unit {1 0} {
    foreach sibling $siblings {
      if {$own_unit && [lindex [split $sibling .] 0] ne $unit} continue
      set other [$block findInst [db_name $sibling]]
      if {$other eq "NULL" || [$other findITerm CLK] eq "NULL"} continue
      set gap [manhattan $here [cell_center $other]]
      if {$own_unit && $gap > 10 * $dbu} continue
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $other] }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} { utl::error FLW 907 "no register of $name's clock in the database" }
  set sibling [lindex $best 1]
  set clock_gap [lindex $best 0]
  set clock_net [[$sibling findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net

  set chains {}
  foreach other $siblings {
    set other_inst [$block findInst [db_name $other]]
    if {$other_inst ne "NULL" && [dict exists $chain_of $other_inst]} { dict set chains [dict get $chain_of $other_inst] 1 }
  }
  set shortest {}
  foreach chain [dict keys $chains] {
    set length [dict get $chain_length $chain]
    if {$shortest eq "" || $length < $shortest} { set shortest $length }
  }
  set best {}
  dict for {flop chain} $chain_of {
    if {![dict exists $chains $chain] || [dict get $chain_length $chain] > $shortest + $chain_slack} continue
    if {![dict exists $successor $flop]} continue
    set gap [manhattan $here [cell_center $flop]]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $flop] }
  }
  if {$best eq ""} { utl::error FLW 908 "no chain for $name" }
  set previous [lindex $best 1]
  set next [dict get $successor $previous]
  set chain [dict get $chain_of $previous]
  set next_scan [$next findITerm SI]
  set scan_net [$next_scan getNet]
  [$inst findITerm SI] connect $scan_net
  $next_scan disconnect
  $next_scan connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  touch $scan_net
  touch [[$previous findITerm SE] getNet]
  dict set successor $previous $inst
  dict set successor $inst $next
  dict set chain_of $inst $chain
  dict incr chain_length $chain
  puts $report [format "register %s: clock %s (leaf of %s, %.1f um away), chain %s of %d flops (shortest %d, slack %d) behind %s (%.1f um away), before %s" \
    $name [$clock_net getName] [$sibling getName] [expr {$clock_gap / double($dbu)}] $chain \
    [expr {[dict get $chain_length $chain] - 1}] $shortest $chain_slack [$previous getName] \
    [expr {[lindex $best 0] / double($dbu)}] [$next getName]]
}
puts $report "scan chains after: [lsort -dictionary -stride 2 $chain_length]"

# Room for the new cells: fillers near each of them go, and come back after routing.
set radius [expr {round(2.0 * $dbu)}]
set fillers {}
foreach other [$block getInsts] {
  if {![string match FILLER_* [$other getName]]} continue
  set box [$other getBBox]
  lappend fillers [list $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fillers_removed 0
foreach inst $new_cells {
  lassign [cell_center $inst] x y
  set kept {}
  foreach filler $fillers {
    lassign $filler other x_min y_min x_max y_max
    if {$x_max < $x - $radius || $x_min > $x + $radius || $y_max < $y - $radius || $y_min > $y + $radius} {
      lappend kept $filler
      continue
    }
    dict unset locked $other
    odb::dbInst_destroy $other
    incr fillers_removed
  }
  set fillers $kept
}

detailed_placement
dict for {inst unused} $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach inst $new_cells {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# The changed nets lose their wires and are routed again.
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

puts $report "cells added: [llength $new_cells]"
foreach inst $new_cells {
  lassign [cell_center $inst] x y
  puts $report [format "  %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report "cells removed: [llength $removed]"
foreach name $removed { puts $report "  $name" }
puts $report "pins moved: $moved"
puts $report "tap buffers: $tap_count"
puts $report "fillers taken out for room: $fillers_removed"
puts $report "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $report "  $name" }
close $report

# What the later stages may touch: the new cells and the nets routed again
set objects [open $::env(RESULTS_DIR)/patch_objects.tcl w]
puts $objects "set patch_new_cells [list [lmap inst $new_cells { $inst getName }]]"
puts $objects "set patch_nets [list [dict keys $touched]]"
close $objects

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
