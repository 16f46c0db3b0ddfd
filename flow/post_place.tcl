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
detailed_placement

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
