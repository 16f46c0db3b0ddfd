# Worst setup and hold slack of one mode at one corner, from the netlist and its parasitics

foreach liberty $::env(VIEW_LIBS) { read_liberty $liberty }
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
read_spef $::env(VIEW_SPEF)

# The project's constraints take their port budgets from the built tree, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_PROPAGATE)} { set_propagated_clock [all_clocks] }

foreach {side label} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "check error: no $label paths"
    exit 2
  }
  puts [format "worst_%s_ps %.3f" $label [get_property [lindex $ends 0] slack]]
}
