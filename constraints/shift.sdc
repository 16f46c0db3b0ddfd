# Offload engine, scan shift mode (times in ps, capacitance in fF)

# Clock
# scan_clk replaces each functional root through the clock muxes in u_clock_reset.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Test mode selects scan_clk at every root and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they take twice the standard-cell derate.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_128x64}]
# Above 64 open frames the context moves to the 128-entry register file.
set memories [concat $memories [get_lib_cells -quiet */fakeregfile_128x64]]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set functional_inputs [get_ports {usb*_rx_valid usb*_rx_data* usb*_rx_last usb*_tx_credit_valid usb*_tx_credit_ring*
  host_rx_tready host_tx_tdata* host_tx_tkeep* host_tx_tlast host_tx_tuser* host_tx_tvalid ring_in_*}]
set functional_outputs [get_ports {usb*_rx_credit usb*_tx_valid usb*_tx_data* usb*_tx_last usb*_tx_ring*
  host_rx_tdata* host_rx_tkeep* host_rx_tlast host_rx_tuser* host_rx_tvalid host_tx_tready ring_out_*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan data, scan_clk
set_input_delay {*}$scan_outside -max 2000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 2000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# Functional ports, held still and unobserved by the tester while shifting, get the scan budget
set_input_delay {*}$scan_outside -max 2000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 2000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# Resets
# With the synchronizers bypassed each reset reaches its domain's flops as a plain input. The
# tester holds it inactive while shifting, so we bound it like the scan data and drop hold.
set_max_delay -ignore_clock_latency 2000 -from [get_ports {core_rst_n host_rst_n ring_rst_n}] ;# held still in shift, bounded
set_false_path -hold -from [get_ports {core_rst_n host_rst_n ring_rst_n}] ;# held still in shift, no hold relation
