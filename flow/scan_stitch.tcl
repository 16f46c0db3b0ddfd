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
