# Late clock buffers sized up on the routed design, placed and routed by the router's own
# commands. flow/eco.tcl gives late_clock_buffers, which returns the latest register clock
# arrival and the buffers on the way to the registers that are later than CLOCK_ECO_LATEST.
# Each round is a trial that stays only if the latest arrival falls, the router leaves no
# violation, and setup and hold end no worse than before or at least at zero.
follow_edits
for {set round 1} {$round <= $::env(CLOCK_ECO_ROUNDS)} {incr round} {
  lassign [late_clock_buffers] latest buffers
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {![llength $buffers]} {
    puts [format "clock ECO round %d: latest register %.1f ps, nothing to size up" $round $latest]
    break
  }
  begin_trial
  foreach buffer $buffers { replace_cell $buffer $::env(CLOCK_ECO_BUFFER) }
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]]
  lassign [late_clock_buffers] after
  set setup_after [sta::worst_slack -max]
  set hold_after [sta::worst_slack -min]
  set kept [expr {$after < $latest - 0.5 && [dict get $result violations] == 0 \
    && $setup_after >= min($setup, 0.0) && $hold_after >= min($hold, 0.0)}]
  puts [format "clock ECO round %d: %d buffers, latest register %.1f -> %.1f ps, setup %.2f -> %.2f, hold %.2f -> %.2f, router violations %s: %s" \
    $round [llength $buffers] $latest $after $setup $setup_after $hold $hold_after [dict get $result violations] \
    [expr {$kept ? "kept" : "taken back"}]]
  if {$kept} {
    end_trial -keep
  } else {
    end_trial -undo
    break
  }
}
