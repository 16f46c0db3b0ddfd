# Timing of one stage's database: setup at the slow corner and hold at both, by clock, with
# the clock latencies once the tree stands and the failing endpoints by unit

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc

set routed [string match 5_* $stage]
set ::clock_tree_built [expr {![string match 3_* $stage]}]
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
set out [open $report w]

# Worst setup slack of each clock
foreach clock {core_clk host_clk ring_clk} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -path_group $clock]
  if {![llength $ends]} {
    puts $out [format "%-10s no paths" $clock]
    continue
  }
  set worst [get_property [lindex $ends 0] slack]
  set failing [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -path_group $clock -slack_max 0]
  set total 0.0
  foreach end $failing { set total [expr {$total + [get_property $end slack]}] }
  puts $out [format "%-10s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" $clock $worst $total [llength $failing]]
}

# Worst hold slack of each clock at each corner
foreach scene {slow fast} {
  foreach clock {core_clk host_clk ring_clk} {
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -path_group $clock]
    if {![llength $ends]} continue
    set failing [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -path_group $clock -slack_max 0]
    puts $out [format "%-10s hold %-4s %8.1f ps  failing endpoints %d" $clock $scene [get_property [lindex $ends 0] slack] [llength $failing]]
  }
}

# Signal nets with two or more pins and no wire
if {$routed} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  puts $out "unrouted nets $unrouted"
}

# Failing endpoints by the units at either end
proc unit_of {pin} {
  set name [get_full_name $pin]
  set dot [string first . $name]
  if {$dot < 0} { return "(port)" }
  return [string range $name 0 [expr {$dot - 1}]]
}
set pairs {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
  set slack [get_property $end slack]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list $slack 1 [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  } else {
    lassign [dict get $pairs $key] worst count from to
    if {$slack < $worst} { set worst $slack; set from [get_full_name [get_property $end startpoint]]; set to [get_full_name [get_property $end endpoint]] }
    dict set pairs $key [list $worst [incr count] $from $to]
  }
}
puts $out "\nfailing endpoints by unit (start -> end): worst slack, count, worst path"
foreach {key value} [lsort -stride 2 -index {1 0} -real $pairs] {
  lassign $value worst count from to
  puts $out [format "%-45s %8.1f ps %6d  %s -> %s" $key $worst $count $from $to]
}
if {$::clock_tree_built} {
  report_clock_latency -digits 1 > $::env(REPORTS_DIR)/${stage}_latency.rpt
  puts $out "\n[exec cat $::env(REPORTS_DIR)/${stage}_latency.rpt]"
}

close $out

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} > $::env(REPORTS_DIR)/${stage}_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded > $::env(REPORTS_DIR)/${stage}_hold.rpt
puts [exec cat $report]
