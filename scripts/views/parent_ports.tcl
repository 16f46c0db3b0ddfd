# Boundary figures of the block as a parent level sees it: LEF abstract and Liberty model only

read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIBERTY)
read_verilog $::env(VIEW_PARENT_NETLIST)
link_design $::env(VIEW_PARENT)

# Every signal pin of the abstract must be a pin of the model.
set lef_pins {}
foreach mterm [[[ord::get_db] findMaster $::env(VIEW_DESIGN)] getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} { lappend lef_pins [$mterm getName] }
}
set missing {}
foreach name $lef_pins {
  if {![llength [get_pins -quiet u_block/$name]]} { lappend missing $name }
}
puts "pins: [llength $lef_pins] signal pins in the abstract, [llength $missing] of them missing in the model"
if {![llength $lef_pins] || [llength $missing]} {
  puts "check error: abstract and model disagree ([lrange $missing 0 4])"
  exit 2
}

# Clocks on the parent's ports
create_clock -name core_clk -period 781.25 [get_ports core_clk]
create_clock -name host_clk -period 769.2 [get_ports host_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 23 [get_clocks {core_clk host_clk}]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk host_clk ring_clk}]
set_propagated_clock [all_clocks]

# On-chip variation, the parent's own, which falls on the model's delay arcs as on any cell
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Ports with no outside delay, each against its interface's clock
set_input_delay 0 -clock core_clk [get_ports {usb*_rx_valid usb*_rx_data* usb*_rx_last usb*_tx_credit_*}]
set_output_delay 0 -clock core_clk [get_ports {usb*_rx_credit usb*_tx_valid usb*_tx_data* usb*_tx_last usb*_tx_ring*}]
set_input_delay 0 -clock host_clk [get_ports {host_rx_tready host_tx_tdata* host_tx_tkeep* host_tx_tlast host_tx_tuser*
  host_tx_tvalid}]
set_output_delay 0 -clock host_clk [get_ports {host_rx_tdata* host_rx_tkeep* host_rx_tlast host_rx_tuser* host_rx_tvalid
  host_tx_tready}]
set_input_delay 0 -clock ring_clk [get_ports ring_in_*]
set_output_delay 0 -clock ring_clk [get_ports ring_out_*]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] port_arcs.tcl]
report_port_arcs $::env(VIEW_INPUTS) $::env(VIEW_OUTPUTS)
