# Macro placement from the data flow: receive row north, staging row south, register files beside their logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Every macro has its pins on M4 along its west edge, so each keeps its west edge there (N, or FS for
# the receive row) and gets a free channel beside it. The taps step cuts the rows over the channels.
set channel 8.0
set row_height 0.27
set site_width 0.054

proc macros_under {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[string first "$unit." [$inst getName]] != 0} continue
    lappend found [$inst getName]
  }
  set found [lsort -dictionary $found]
  if {![llength $found]} { utl::error FLW 801 "no $master under $unit" }
  return $found
}

# Every macro's pins lie on M4 at multiples of 0.048 um from its origin, and M4's tracks are
# 0.048 um apart from 0.012 um. A macro off that grid has pins that the router cannot reach, so
# each origin's y goes onto it, down unless that leaves the core.
proc put_macro {name x y {orientation R0}} {
  upvar core_x core_x core_y core_y site_width site_width
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set track [expr {round(0.048 * $dbu)}]
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {round(($core_y + $y) * $dbu)}]
  set y [expr {($y / $track) * $track}]
  if {$y < round($core_y * $dbu)} { incr y $track }
  # Mirrored top to bottom, a pin that stood 0.012 um above a grid line of the origin stands 0.012
  # um below one (the banks are a whole number of tracks tall), so the origin moves half a track up.
  if {$orientation eq "MX"} { incr y [expr {$track / 2}] }
  place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$y / double($dbu)}]] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Receive banks, one row along the north edge, ending at the east edge
# A bank's clock pin is at its top corner, which in this row meets the core's edge with no row of
# cells near it, so its clock buffer stood 84 um below it. The row is mirrored (MX), which puts
# the clock pin at the bottom, next to the rows under the banks.
set receive [macros_under u_rx_buffer fakeram_256x128]
set bank_width 16.72
set bank_height 84.0
set pitch [expr {$bank_width + $channel}]
set receive_x [expr {$core_width - [llength $receive] * $pitch}]
set receive_y [expr {floor(($core_height - $bank_height) / $row_height) * $row_height}]
set index 0
foreach name $receive {
  put_macro $name [expr {$receive_x + $index * $pitch + $channel}] $receive_y MX
  incr index
}

# Register files
set file_width 8.36
set file_height 28.0

# Host crossing register files, two columns at the east edge in the lower half, receive side on top
set crossing [concat [macros_under u_host_tx_crossing fakeregfile_64x64] [macros_under u_host_rx_crossing fakeregfile_64x64]]
set index 0
foreach name $crossing {
  set column [expr {$index % 2}]
  set level [expr {$index / 2}]
  set x [expr {$core_width - $file_width - $column * ($file_width + $channel)}]
  set y [expr {12.0 + $level * ($file_height + 6.0)}]
  put_macro $name $x $y
  incr index
}

# Staging banks, one row along the south edge east of the fragmenters
set staging [macros_under u_staging_buffer fakeram_256x128]
set staging_x 56.0
set index 0
foreach name $staging {
  put_macro $name [expr {$staging_x + $index * $pitch + $channel}] 0
  incr index
}
set staging_end [expr {$staging_x + [llength $staging] * $pitch}]

# Context register files, side by side in the band under the receive row, east of the staging row.
# The merge region sits right below them.
set context [macros_under u_frame_merge fakeregfile_64x64]
set context_x [expr {$core_width - 130.8}]
set context_y [expr {$receive_y - $row_height - $file_height}]
set index 0
foreach name $context {
  put_macro $name [expr {$context_x + $index * ($file_width + $channel) + $channel}] $context_y
  incr index
}

# Counter RAM, south edge east of the staging row
set counters [macros_under u_statistics fakeram7_128x64]
put_macro [lindex $counters 0] [expr {$staging_end + $channel + 1.0}] 0

utl::info FLW 802 "placed [expr {[llength $receive] + [llength $staging] + [llength $context] + [llength $crossing] + 1}] macros"
