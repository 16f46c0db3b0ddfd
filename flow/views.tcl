# Hand-off views of the final layout: the timing model of one corner per session, and once the
# abstract and netlist

# The flow's own copy of the constraints names the slow library in its drivers, so the views
# read the project's constraints alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
file mkdir $views

# Parasitics
# Extraction alone leaves the timer with pin loads only, so the model would be written without
# wires. The timer gets them from the SPEF that is handed off.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Constraints on the built tree, without port drivers
set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]

# One corner is loaded, so the model holds that corner's delays alone.
write_timing_model -scene $corner $views/${design}_$corner.lib

# Insertion delay by clock
# Earliest and latest arrival of the rising edge over every register and macro clock pin, for
# the check of the model's clock tree paths. The model's delays carry no on-chip variation
# derate (the parent applies its own), so the figures are read without it. Register files'
# write clock pins are no registers' clock pins, so macro pins are taken from the clocks that
# reach them.
unset_timing_derate
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input"} { lappend macro_pins $pin }
  }
}
set latency [open $views/${design}_$corner.latency w]
puts $latency "# clock sinks earliest_ps latest_ps ($corner corner, 6_final.odb, no derate)"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] { dict set sinks [get_full_name $pin] $pin }
  foreach pin $macro_pins {
    if {$clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set early [lmap pin [dict values $sinks] {get_property $pin arrival_min_rise}]
  set late [lmap pin [dict values $sinks] {get_property $pin arrival_max_rise}]
  puts $latency [format "%s %d %.2f %.2f" $clock [dict size $sinks] [tcl::mathfunc::min {*}$early] \
    [tcl::mathfunc::max {*}$late]]
}
close $latency

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
}
