# Offload engine, functional mode (times in ps, capacitance in fF)

# Clocks
create_clock -name core_clk -period 781.25 [get_ports core_clk]
create_clock -name host_clk -period 769.2 [get_ports host_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 23 [get_clocks {core_clk host_clk}]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk host_clk ring_clk}]

# Mode
# The clock muxes at the roots pass the functional clocks, and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in every functional cycle, and the tester owns it in shift.
set_case_analysis 0 [get_ports scan_en]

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

# Ports by interface
set usb_inputs [get_ports {usb*_rx_valid usb*_rx_data* usb*_rx_last usb*_tx_credit_valid usb*_tx_credit_ring*}]
set usb_outputs [get_ports {usb*_rx_credit usb*_tx_valid usb*_tx_data* usb*_tx_last usb*_tx_ring*}]
set host_inputs [get_ports {host_rx_tready host_tx_tdata* host_tx_tkeep* host_tx_tlast host_tx_tuser* host_tx_tvalid}]
set host_outputs [get_ports {host_rx_tdata* host_rx_tkeep* host_rx_tlast host_rx_tuser* host_rx_tvalid host_tx_tready}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

# Drivers and loads
# The block's timing views leave the driver out (views_without_drivers), since the timing model
# would otherwise count it into every arc from a port.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# USB4 ports, core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 310 $usb_inputs
set_input_delay {*}$core_outside -min 0 $usb_inputs
set_output_delay {*}$core_outside -max 310 $usb_outputs
set_output_delay {*}$core_outside -min 0 $usb_outputs

# Host streams, host_clk
set host_outside [at_mean_arrival host_clk]
set_input_delay {*}$host_outside -max 385 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 385 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# Register ring, ring_clk
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports
# Chains 0 to 13 shift on core_clk, chain 14 on host_clk and chain 15 on ring_clk. The ports
# carry nothing in func, but each gets its chain's clock and a token budget of 100 ps, so that
# scan_out keeps a hold check and every port is constrained.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$host_outside -max 100 [get_ports {scan_in[14]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$host_outside -max 100 [get_ports {scan_out[14]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$ring_outside -max 100 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# Each reset is asserted asynchronously and reaches only its domain's synchronizer here. We bound
# its spread to one period of that domain, and the synchronizer's two stages cover the release.
set_max_delay -ignore_clock_latency 781.25 -from [get_ports core_rst_n] ;# asynchronous, bounded to a core period
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous input, no hold relation
set_max_delay -ignore_clock_latency 769.2 -from [get_ports host_rst_n] ;# asynchronous, bounded to a host period
set_false_path -hold -from [get_ports host_rst_n] ;# asynchronous input, no hold relation
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n] ;# asynchronous, bounded to a ring period
set_false_path -hold -from [get_ports ring_rst_n] ;# asynchronous input, no hold relation

# Clock-domain crossings
# core_clk and host_clk are asynchronous. Gray pointers, peer-reset levels and the flop column of
# the host crossings pass through synchronizers, so we bound each path to the shorter period to
# keep Gray bits and held data within one capture edge, and drop the meaningless hold check.
set_max_delay -ignore_clock_latency 769.2 -from [get_clocks core_clk] -to [get_clocks host_clk] ;# asynchronous crossing, bounded
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk] ;# asynchronous crossing, no hold relation
set_max_delay -ignore_clock_latency 769.2 -from [get_clocks host_clk] -to [get_clocks core_clk] ;# asynchronous crossing, bounded
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk] ;# asynchronous crossing, no hold relation
# ring_clk and core_clk are asynchronous. The control crossing's toggles are synchronized and
# its data words are held until the toggle arrives, so one core period bounds them.
set_max_delay -ignore_clock_latency 781.25 -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# asynchronous crossing, bounded
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# asynchronous crossing, no hold relation
set_max_delay -ignore_clock_latency 781.25 -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# asynchronous crossing, bounded
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# asynchronous crossing, no hold relation
# host_clk and ring_clk are asynchronous. The control crossing takes the host reset level and the
# Gray-coded count of dropped host frames into the ring domain through synchronizers.
set_max_delay -ignore_clock_latency 769.2 -from [get_clocks host_clk] -to [get_clocks ring_clk] ;# asynchronous crossing, bounded
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks ring_clk] ;# asynchronous crossing, no hold relation
