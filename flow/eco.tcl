# Last repairs on the routed design, on extracted parasitics at both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

report_worst_slack -max
report_worst_slack -min
report_tns

if {$::env(ECO_REPAIR)} {
  # Repair with routing of the changed nets, by the router's own command (a hook of the tool set)
  source $::env(ECO_REPAIR_TCL)
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Hold in shift mode
# With test_mode set, scan_clk drives every tree, so the Gray pointers into the first
# synchronizer stages, untimed between functional clocks, get a hold check across trees of
# different insertion. A second round repairs them with the shift constraints in place of the
# functional ones, which the first mode name drops. Its slacks are printed apart, since the
# routed gate reads the functional ones above.
if {$::env(ECO_REPAIR)} {
  set_mode shift
  read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  puts [format "shift mode hold slack before repair %.2f" [sta::worst_slack -min]]
  source $::env(ECO_REPAIR_TCL)
  puts [format "shift mode hold slack after repair %.2f" [sta::worst_slack -min]]
  puts [format "shift mode setup slack after repair %.2f" [sta::worst_slack -max]]
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Netlist for equivalence, without the cells that have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/5_route.v
