# Port buffers, then setup repair on the legal placement, with ideal clocks

# Port buffers
# The clock ports meet their root muxes and host_rst_n its synchronizer, all dont_touch, so the
# placement step's port buffering leaves them bare. Each gets a buffer at its pin.
set block [ord::get_db_block]
foreach port {core_clk host_clk ring_clk scan_clk host_rst_n} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 871 "no port $port" }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 1.0}]
  insert_buffer -net [get_nets $port] -buffer_cell BUFx4f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
  set_dont_touch [get_cells ${port}_port_buffer]
}

# Test mode select
# The inverted test_mode net drives the three root muxes, which are dont_touch, and the reset
# bypass muxes beside the synchronizers. Repair leaves a net with dont_touch loads alone, and on
# one layout its long wire took the bypass mux inputs 3.6 ps over the slew limit at SS. The
# bypass muxes get a buffer of their own.
set select_net [get_nets -of_objects [get_pins u_clock_reset.core_clock_mux.mux/A2]]
set bypass_pins {}
foreach pin [get_pins -of_objects $select_net] {
  if {[get_property $pin direction] eq "input" && ![string match *clock_mux* [get_full_name $pin]]} {
    lappend bypass_pins $pin
  }
}
if {![llength $bypass_pins]} { utl::error FLW 872 "no reset bypass pins on the test mode select" }
insert_buffer -load_pins $bypass_pins -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name test_mode_bypass_buffer \
  -net_name test_mode_bypass
detailed_placement

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
