# Regions from the data flow, then scan flops

# The placer closes a region to every cell outside its group, buffers and clock tree included,
# so each region is cut to its unit's cell area at 55% fill, keeping the edge named by anchor.
proc region {name anchor x0 y0 x1 y1 units} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $units} continue
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {![llength $members]} { utl::error FLW 831 "no cells under $units" }
  set height [expr {min($y1 - $y0, $area / 0.55 / ($x1 - $x0))}]
  if {$anchor eq "north"} { set y0 [expr {$y1 - $height}] } else { set y1 [expr {$y0 + $height}] }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
    [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  utl::info FLW 832 [format "region %s: %d cells, %.0f um2, in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] $area $x0 $y0 $x1 $y1]
}

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

# Match array in the west strip beside the parsers, from the north edge down
region match north 0 84 72 $height u_frame_match

# Merge right below the middle of the receive row
region merge north [expr {$width - 130}] 40 [expr {$width - 70}] [expr {$height - 86}] u_frame_merge

# Fragmenters in the south-west corner, beside the USB4 transmit pins
region fragmenters south 0 0 40 84 {u_tx_fragmenter0 u_tx_fragmenter1}

source $::env(FLOW_DIR)/scan_swap.tcl
