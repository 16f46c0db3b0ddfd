# Pins by interface: USB4 ports west, host streams east, ring, clocks, resets and test south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set middle [expr {$die_height / 2}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  if {![llength $names]} { utl::error FLW 811 "no port matches $args" }
  return [lsort -dictionary -unique $names]
}

# USB4 receive in the upper half of the west edge, next to the parsers
set_io_pin_constraint -pin_names [ports usb0_rx_*] -region left:[expr {$middle + 4}]-[expr {$die_height - 4}] -group -order
set_io_pin_constraint -pin_names [ports usb1_rx_*] -region left:[expr {$middle + 4}]-[expr {$die_height - 4}] -group -order

# USB4 transmit in the lower half, next to the fragmenters
set_io_pin_constraint -pin_names [ports usb0_tx_*] -region left:4-[expr {$middle - 4}] -group -order
set_io_pin_constraint -pin_names [ports usb1_tx_*] -region left:4-[expr {$middle - 4}] -group -order

# Host streams in the lower half of the east edge, beside the crossings
set_io_pin_constraint -pin_names [ports host_rx_*] -region right:4-[expr {$middle - 4}] -group -order
set_io_pin_constraint -pin_names [ports host_tx_*] -region right:4-[expr {$middle - 4}] -group -order

# Ring, clocks, resets and test east of the counter RAM
set south_start [expr {0.70 * $die_width}]
set south_end [expr {$die_width - 4}]
set_io_pin_constraint -pin_names [ports ring_in_* ring_out_*] -region bottom:$south_start-$south_end
set_io_pin_constraint -pin_names [ports *_clk *_rst_n] -region bottom:$south_start-$south_end
# The scan data pins start here and move to their chains' ends once the chains are stitched.
set_io_pin_constraint -pin_names [ports scan_* test_mode] -region bottom:$south_start-$south_end
