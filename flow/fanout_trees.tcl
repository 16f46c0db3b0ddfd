# Buffer trees for wide selects, ahead of the resizer's repair
#
# The resizer buffers a net for slew along its Steiner tree, so a select whose loads stand in a
# line became a chain. Each bank's write-data select (128 muxes down the SRAM's pin edge) came
# out 50 buffers deep, 400 ps over the clock. Here such a net is split by location into clusters
# of at most FANOUT_CLUSTER loads, each behind a buffer at its centre, level by level until the
# driver sees at most that many. Clock nets and very wide nets (the scan enable, resets) are
# left to the tree builder and the repair.

set ::fanout_limit 64
set ::fanout_widest 512
set ::fanout_cluster 24
set ::fanout_buffer BUFx4f_ASAP7_75t_L

proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set name "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  }
  return $points
}

# Halves along the longer side until each part holds at most size points
proc split_points {points size} {
  if {[llength $points] <= $size} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_points [lrange $sorted $half end] $size]]
}

proc is_wide_select {net} {
  if {[$net getSigType] ni {SIGNAL}} { return 0 }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} { return 0 }
    incr loads
  }
  return [expr {$loads > $::fanout_limit && $loads <= $::fanout_widest}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wide {}
foreach net [$block getNets] {
  if {[is_wide_select $net]} { lappend wide [$net getName] }
}

set inserted 0
foreach name $wide {
  for {set level 0} {$level < 4} {incr level} {
    set net [$block findNet $name]
    set points [load_points $net]
    if {[llength $points] <= $::fanout_cluster} break
    set pins [dict create]
    foreach pin [get_pins -of_objects [get_nets [string map {\\ ""} $name]]] {
      dict set pins [get_full_name $pin] $pin
    }
    foreach cluster [split_points $points $::fanout_cluster] {
      set loads [lmap point $cluster {dict get $pins [lindex $point 2]}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / double([llength $cluster] * $dbu)}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / double([llength $cluster] * $dbu)}]
      insert_buffer -buffer_cell $::fanout_buffer -load_pins $loads -location [list $x $y] \
        -buffer_name fanout_buffer -net_name fanout_net
      incr inserted
    }
  }
}
utl::info FLW 872 "[llength $wide] wide selects, $inserted buffers in their trees"
