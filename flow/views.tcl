# Hand-off views of the final layout: the timing model of one corner per session, and once the
# abstract, netlist, parasitics and constraints

# The flow's own copy of the constraints names the slow library in its drivers, so the views
# read the project's constraints alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)
file mkdir $views

# One corner is loaded, so the model holds that corner's delays alone.
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
write_spef $views/$::env(DESIGN_NAME)_$corner.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/$::env(DESIGN_NAME).v
}
