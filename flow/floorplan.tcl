# Scan flops, then regions from the data flow

# The placer closes a region to every cell outside its group, buffers and clock tree included,
# so each region is cut to its unit's cell area at the given fill, keeping the edge named by anchor.
proc region {name anchor fill x0 y0 x1 y1 units} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $units} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lappend members $inst
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {![llength $members]} { utl::error FLW 831 "no cells under $units" }
  set height [expr {min($y1 - $y0, $area / $fill / ($x1 - $x0))}]
  if {$anchor eq "north"} { set y0 [expr {$y1 - $height}] } else { set y1 [expr {$y0 + $height}] }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
    [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  utl::info FLW 832 [format "region %s: %d cells, %.0f um2, in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] $area $x0 $y0 $x1 $y1]
}

# The swap puts new flops in place of the old, so it comes before the regions take their members.
source $::env(FLOW_DIR)/scan_swap.tcl

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

# Match array in the west strip beside the parsers, from the north edge down
region match north 0.55 0 84 72 $height u_frame_match

# Each unit beside the macros it serves, so that the placer does not split it across the die.
# Without these the staging logic and the read muxes were spread on both sides of the staging
# row, and 1,000 nets of each crossed the middle of the die, which global routing could not fit.

# Staging logic in the band above the staging row, at the top of the bank channels
region staging south 0.55 56 84 150 112 u_staging_buffer

# Merge right below its context register files, whose row follows the core's height
region merge north 0.55 [expr {$width - 124.8}] 40 [expr {$width - 94.8}] [expr {$height - 116.88}] u_frame_merge

# Read muxes and realigner below the east end of the receive row
region reader north 0.60 [expr {$width - 94.8}] 40 [expr {$width - 38.8}] [expr {$height - 84.3}] u_rx_reader

# Ingest beside the host crossing register files
region ingest south 0.60 [expr {$width - 94.8}] 0 [expr {$width - 38.8}] 40 u_tx_ingest

# Fragmenters in the south-west corner, beside the USB4 transmit pins
region fragmenters south 0.50 0 0 56 96 {u_tx_fragmenter0 u_tx_fragmenter1}

# Clock root muxes
# Repair may otherwise clone a root mux, which leaves its clock port driving several cells with
# no buffer between (ring_clk had eight muxes on its port in the first routed layout).
foreach domain {core host ring} {
  set mux [[ord::get_db_block] findInst "u_clock_reset.${domain}_clock_mux.mux"]
  if {$mux eq "NULL"} { utl::error FLW 833 "no clock mux for $domain" }
  $mux setDoNotTouch 1
}
