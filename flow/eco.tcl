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
