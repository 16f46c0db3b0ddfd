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
  # The new cell's name takes a number, so it is found as the port net's one load.
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets $port] -filter "direction == input"]]
  if {[llength $buffer] != 1} { utl::error FLW 873 "$port has [llength $buffer] loads after its buffer" }
  set_dont_touch $buffer
}

# Test mode select
# The inverted test_mode net drives the three root muxes, which are dont_touch, and the reset
# bypass muxes beside the synchronizers. Repair leaves a net with dont_touch loads alone, and on
# two layouts its long wire took these pins up to 8.9 ps over the slew limit at SS. The root
# muxes and the bypass muxes each get a buffer of their own.
set select_net [get_nets -of_objects [get_pins u_clock_reset.core_clock_mux.mux/A2]]
set mux_pins {}
set bypass_pins {}
foreach pin [get_pins -of_objects $select_net] {
  if {[get_property $pin direction] ne "input"} continue
  if {[string match *clock_mux* [get_full_name $pin]]} {
    lappend mux_pins $pin
  } else {
    lappend bypass_pins $pin
  }
}
if {[llength $mux_pins] != 3 || ![llength $bypass_pins]} {
  utl::error FLW 872 "test mode select: [llength $mux_pins] root mux pins, [llength $bypass_pins] bypass pins"
}
set root_muxes [get_cells -of_objects $mux_pins]
unset_dont_touch $root_muxes
insert_buffer -load_pins $mux_pins -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name test_mode_mux_buffer \
  -net_name test_mode_mux
set_dont_touch $root_muxes
insert_buffer -load_pins $bypass_pins -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name test_mode_bypass_buffer \
  -net_name test_mode_bypass
detailed_placement

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
