# Scan chains stitched by location after global placement

# Chains by clock domain, in scan port order: "domain:count" pairs, so that scan_in[0] and
# scan_out[0] belong to the first chain of the first domain. The constraints name the same order.
set chain_plan $::env(SCAN_CHAINS)
set band_height 4.32

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/clock_domain.tcl

# Scan flops by domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} { utl::error FLW 841 "no clock root found for [$inst getName]" }
  lassign [inst_center $inst] x y
  dict lappend flops $domain [list $inst $x $y]
}

set planned {}
foreach entry $chain_plan {
  lassign [split $entry :] domain count
  lappend planned $domain
  if {![dict exists $flops $domain]} { utl::error FLW 842 "no scan flops on $domain" }
}
foreach domain [dict keys $flops] {
  if {$domain ni $planned} { utl::error FLW 843 "[llength [dict get $flops $domain]] scan flops on $domain, which has no chain" }
}

# A chain takes one vertical stripe of its domain's flops. It runs up the west half of the
# stripe and down the east half, snaking across bands of rows, so both its ends lie at the
# south edge beside the scan pins.
proc stripe_order {members band} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set up [lrange $members 0 [expr {$half - 1}]]
  set down [lrange $members $half end]
  set order {}
  foreach {leg direction} [list $up increasing $down decreasing] {
    set bands [dict create]
    foreach member $leg {
      dict lappend bands [expr {[lindex $member 2] / $band}] $member
    }
    set keys [lsort -integer -$direction [dict keys $bands]]
    set forward [expr {$direction eq "increasing"}]
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$forward} { set row [lreverse $row] }
      lappend order {*}$row
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# A chain never ends on a synchronizer's first stage, whose output must feed only its second stage.
proc first_stage {inst} {
  return [regexp {_sync\.stage\[0\]} [string map {\\ ""} [$inst getName]]]
}

proc end_clear {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $order $index 0]]} break
  }
  if {$index < 0} { utl::error FLW 844 "a chain holds only synchronizer first stages" }
  if {$index == $last} { return $order }
  set member [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $member]]
}

# Chains
set port 0
set band [expr {round($band_height * $dbu)}]
set chains {}
foreach entry $chain_plan {
  lassign [split $entry :] domain count
  set members [lsort -integer -index 1 [dict get $flops $domain]]
  set total [llength $members]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set order [end_clear [stripe_order [lrange $members $start [expr {$end - 1}]] $band]]
    lappend chains [list $port $domain $order]
    set start $end
    incr port
  }
}
if {$port != 16} { utl::error FLW 845 "SCAN_CHAINS plans $port chains, the design has 16 scan ports" }

# Stitching
# The RTL ties every scan_out low; placement may have taken the buffer behind the tie away. Each
# port gets a buffer of its own beside the chain's last flop, and the tie loses the port.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach chain $chains {
  lassign $chain port domain order
  set previous [$block findNet "scan_in\[$port\]"]
  if {$previous eq "NULL"} { utl::error FLW 846 "no net on scan_in\[$port\]" }
  foreach member $order {
    set flop [lindex $member 0]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set output [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver [$output getFirstOutput]
  if {$driver ne "NULL"} { $driver disconnect }
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  lassign [lrange $member 1 2] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  utl::info FLW 847 [format "chain %2d on %s: %d flops, from %s to %s" $port $domain [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# Scan pins at their chains' ends
# Each chain starts and ends at the south end of its stripe, so its two pins go on the south
# edge below those flops, or beside the macros that line that edge. Kept together east of the counter RAM, the pins of the
# western chains had 236 um of wire to their first flops, over the slew limit at SS.
# The hook runs inside a procedure, so the slot list is global.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]]
set ::scan_track_origin [lindex [$track_grid getGridX] 0]
set ::scan_track_pitch [expr {[lindex [$track_grid getGridX] 1] - $::scan_track_origin}]
set ::scan_pin_spacing [expr {4 * $::scan_track_pitch}]
set ::scan_pin_slots {}
# Macros on the south edge, with their pin channels, keep pins out.
set ::scan_pin_keepouts {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < $dbu} {
    lappend ::scan_pin_keepouts [list [expr {[$box xMin] - 9 * $dbu}] [expr {[$box xMax] + $dbu}]]
  }
}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { lappend ::scan_pin_slots [expr {([$box xMin] + [$box xMax]) / 2}] }
}

proc free_slot {x} {
  set die [[ord::get_db_block] getDieArea]
  set low [expr {[$die xMin] + 4 * $::scan_pin_spacing}]
  set high [expr {[$die xMax] - 4 * $::scan_pin_spacing}]
  set x [expr {min(max($x, $low), $high)}]
  set base [expr {$::scan_track_origin + round(($x - $::scan_track_origin) / double($::scan_track_pitch)) * $::scan_track_pitch}]
  for {set step 0} {$step < 3000} {incr step} {
    foreach candidate [list [expr {$base + $step * $::scan_track_pitch}] [expr {$base - $step * $::scan_track_pitch}]] {
      if {$candidate < $low || $candidate > $high} continue
      set clear 1
      foreach span $::scan_pin_keepouts {
        if {$candidate >= [lindex $span 0] && $candidate <= [lindex $span 1]} { set clear 0 }
      }
      foreach other $::scan_pin_slots {
        if {abs($other - $candidate) < $::scan_pin_spacing} { set clear 0; break }
      }
      if {$clear} {
        lappend ::scan_pin_slots $candidate
        return $candidate
      }
    }
  }
  utl::error FLW 849 "no free pin slot on the south edge near $x"
}

set pin_layer $::env(IO_PLACER_V)
set pin_width [expr {[[[ord::get_db_tech] findLayer $pin_layer] getWidth] / double($dbu)}]
set input_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach chain $chains {
  lassign $chain port domain order
  set input_x [free_slot [lindex $order 0 1]]
  set output_x [free_slot [lindex $order end 1]]
  foreach {name x} [list "scan_in\[$port\]" $input_x "scan_out\[$port\]" $output_x] {
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$x / double($dbu)}] 0] \
      -pin_size [list $pin_width [expr {4 * $pin_width}]] -force_to_die_boundary
  }

  # The scan input drives one buffer at its pin, which drives the wire to the chain.
  set input_net [$block findNet "scan_in\[$port\]"]
  set first [[lindex $order 0 0] findITerm SI]
  set buffer [odb::dbInst_create $block $input_buffer_master "scan_in_buffer_$port"]
  set chain_net [odb::dbNet_create $block "scan_in_chain_$port"]
  $first disconnect
  $first connect $chain_net
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $chain_net
  $buffer setLocation $input_x [$core yMin]
  $buffer setPlacementStatus PLACED
}

# Ties and buffers that drove only the scan outputs
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF)} $master] || [string match scan_out_buffer_* [$inst getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 848 "removed $removed cells left without loads"
