# Timing of the patched, routed database on extracted wires, with repair of setup, hold and
# slew confined to the patch: every other cell and net is held by dont_touch.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(RESULTS_DIR)/patch_objects.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc sta_cells {names} {
  set cells {}
  foreach name $names { lappend cells [get_cells -quiet [string map {\\ ""} $name]] }
  return [get_cells $cells]
}

set new_cells [sta_cells $patch_new_cells]
set nets {}
foreach name $patch_nets {
  set net [get_nets -quiet [string map {\\ ""} $name]]
  if {[llength $net]} { lappend nets $net }
}

# Slack of the paths through the patch, and of the whole, at both corners
proc report_patch {label} {
  global new_cells
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing -exact
  set pins [get_pins -of_objects $new_cells]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "%s: worst setup %.1f ps, hold %.1f ps (whole design)" $label $setup $hold]
  report_checks -path_delay max -through $pins -format end -group_path_count 5
  report_checks -path_delay min -through $pins -format end -group_path_count 5
  report_check_types -max_slew -max_capacitance -violators
  return [list $setup $hold]
}

lassign [report_patch "func mode before repair"] setup hold
report_checks -path_delay max -through [get_pins -of_objects $new_cells] -group_path_count 1

# Repair inside the patch: the release's cells and nets are held.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
# Fillers stay free, so that new buffers find room. Every other cell of the release is locked
# in place as well as held, since the repair's legalization otherwise moved six of them next
# to its new buffers (by up to 0.16 um, sign-off's frozen placement check).
proc repair_patch {} {
  global new_cells nets block patch_new_cells
  set new_names [dict create]
  foreach name $patch_new_cells { dict set new_names $name 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match FILLER_* [$inst getName]]} continue
    if {[dict exists $new_names [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_dont_touch [get_cells -filter "ref_name !~ FILLER* && ref_name !~ DECAP*" *]
  unset_dont_touch $new_cells
  set_dont_touch [get_nets *]
  if {[llength $nets]} { unset_dont_touch [get_nets $nets] }
  source $::env(PATCH_REPAIR_TCL)
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
repair_patch
lassign [report_patch "func mode after repair"] setup hold

# Hold in shift mode, on the new scan connections, as in the release's routed ECO
set_mode shift
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
set_propagated_clock [all_clocks]
lassign [report_patch "shift mode before repair"] setup hold
repair_patch
lassign [report_patch "shift mode after repair"] setup hold
check_placement

# What the repair added or resized, fillers aside
set patch_report [open $::env(PATCH_REPORT) w]
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER_* $name]} continue
  if {![dict exists $before $name]} {
    lappend added "$name $master"
  } elseif {[dict get $before $name] ne $master} {
    lappend resized "$name [dict get $before $name] -> $master"
  }
}
puts $patch_report "cells added by the repair: [llength $added]"
foreach line $added { puts $patch_report "  $line" }
puts $patch_report "cells resized by the repair: [llength $resized]"
foreach line $resized { puts $patch_report "  $line" }
close $patch_report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Netlist for equivalence, without the cells that have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/5_route.v
