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

# Input budgets with a margin for the repair
# Port budgets count from the clock arrival of a reference register near each clock's mean. The
# constraints choose that register when they are read, before the timer has any wire, and on
# the parser-fix layout the router's timer read +0.5 ps at host_rx_tready where sign-off read
# -49 ps. The repair therefore works to every input budget ECO_PORT_MARGIN later, and the
# budgets are set back before the constraints are written.
proc input_budgets {margin} {
  set budgets [list \
    {usb*_rx_valid usb*_rx_data* usb*_rx_last usb*_tx_credit_valid usb*_tx_credit_ring*} core_clk 310 \
    {host_rx_tready host_tx_tdata* host_tx_tkeep* host_tx_tlast host_tx_tuser* host_tx_tvalid} host_clk 385 \
    {ring_in_valid ring_in_data*} ring_clk 2000]
  foreach {ports clock budget} $budgets {
    set_input_delay {*}[at_mean_arrival $clock] -max [expr {$budget + $margin}] [get_ports $ports]
  }
}

if {$::env(ECO_REPAIR)} {
  input_budgets $::env(ECO_PORT_MARGIN)
  # Repair with routing of the changed nets, by the router's own command (a hook of the tool set)
  source $::env(ECO_REPAIR_TCL)
  input_budgets 0
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Late clock branches
# The receive queue rows each have one clock gate for 128 registers that lie up to 160 um apart,
# so the gate's own subtree of small buffers runs long wires, and those rows came out core_clk's
# latest registers at 381 ps at SS in the project's clock check (limit 380). On the routed design,
# with its extracted wires, every buffer on the way to a register later than CLOCK_ECO_LATEST is
# sized up to CLOCK_ECO_BUFFER, and the change is placed, routed and timed again (a hook of the
# tool set), round by round. The router's timer reads these arrivals about 7 ps later than the
# clock check does.
proc late_clock_buffers {} {
  set latest 0.0
  set buffers [dict create]
  foreach clock {core_clk host_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      if {$arrival <= $::env(CLOCK_ECO_LATEST)} continue
      set iterm [sta::sta_to_db_pin $pin]
      while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^BUF} $master]} break
        # The root delay chains (flow/pre_cts.tcl) are dont_touch and keep their size.
        if {$master ne $::env(CLOCK_ECO_BUFFER) && ![$inst isDoNotTouch]} {
          dict set buffers [string map {\\ ""} [$inst getName]] 1
        }
        set iterm [$inst findITerm A]
      }
    }
  }
  if {![dict size $buffers]} { return [list $latest {}] }
  return [list $latest [get_cells [dict keys $buffers]]]
}

if {$::env(ECO_REPAIR) && $::env(CLOCK_ECO_LATEST) ne ""} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing -exact
  source $::env(CLOCK_ECO_TCL)
  # The edit session takes every filler out first.
  filler_placement $::env(FILL_CELLS)
  check_placement
  report_worst_slack -max
  report_worst_slack -min
}
# Registers at the latest ends on SLVT
# The routed repair sizes and swaps the logic of a path, not its registers. On run read_ahead the
# two ends that sign-off read short at SS (-0.8 and -0.7 ps) were RVT registers behind SLVT logic,
# and a setup margin for the repair left them short (run eco_margin). A scan register whose data
# input has less than ECO_REGISTER_VT_SLACK ps of setup slack goes to its SLVT twin, which has the
# same footprint and pins, so no wire changes. It goes back where the hold slack at its input or
# of the paths it launches falls below both HOLD_SLACK_MARGIN and what it was before.
proc launch_hold_slack {cell} {
  set paths [find_timing_paths -from $cell -path_delay min -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

if {$::env(ECO_REPAIR) && $::env(ECO_REGISTER_VT_SLACK) ne ""} {
  set db [ord::get_db]
  set kept 0
  set back 0
  set margin $::env(HOLD_SLACK_MARGIN)
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_REGISTER_VT_SLACK)]
  foreach path $ends {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![regexp {^(SDFH\w*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    set input_before [get_property $pin slack_min]
    set launch_before [launch_hold_slack $cell]
    $inst swapMaster $twin
    set input_after [get_property $pin slack_min]
    set launch_after [launch_hold_slack $cell]
    if {$input_after < min($input_before, $margin) || $launch_after < min($launch_before, $margin)} {
      $inst swapMaster $master
      incr back
    } else {
      incr kept
    }
  }
  puts [format "registers to SLVT: %d of %d ends under %s ps, %d kept, %d taken back" \
    [expr {$kept + $back}] [llength $ends] $::env(ECO_REGISTER_VT_SLACK) $kept $back]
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
  # The functional outputs get no hold buffers in this round. Their registers trail the mean
  # arrival by less than their clock-to-output, and buffers there cost func setup at the host and
  # USB4 outputs, which this mode does not see (two of them took 300 ps from host_rx_tdata at SS).
  # Sign-off still checks their hold in shift.
  set held_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} { lappend held_outputs $port }
  }
  set_false_path -hold -to $held_outputs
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
