# Boundary figures of the block, flat: netlist, SPEF and the project's constraints, without
# port drivers as the timing model was written

foreach liberty $::env(VIEW_LIBS) { read_liberty $liberty }
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
read_spef $::env(VIEW_SPEF)

set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] port_arcs.tcl]
report_port_arcs $::env(VIEW_INPUTS) $::env(VIEW_OUTPUTS)
