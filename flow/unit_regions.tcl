# Buffers into their loads' unit regions
#
# The placer keeps every cell outside a unit region unless it belongs to the region's group, and
# the tree builder's and the repairs' buffers belong to none. Legalization then put the leaf
# buffers of the fenced units outside their regions, up to 90 um from their registers, and the
# clock slew on those leaves reached 143 ps. So before each legalization, a buffer or inverter
# whose loads lie mostly in one region joins that region's group, at its loads' centre. Passes
# repeat until none joins, so a buffer that drives such buffers follows them.

proc unit_region_boxes {block} {
  set boxes [dict create]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
      dict set boxes [$group getName] [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc join_unit_regions {} {
  set block [ord::get_db_block]
  set boxes [unit_region_boxes $block]
  if {[dict size $boxes] == 0} { return 0 }
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set total 0

  for {set pass 0} {$pass < 8} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$inst isDoNotTouch]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} continue
      # Port buffers stay at their ports.
      if {[regexp {^(input|output)[0-9]+$|_port_buffer} [$inst getName]]} continue

      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
      }
      if {$output eq "" || [$output getNet] eq "NULL"} continue

      set count [dict create]
      set loads 0
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        incr loads
        set group [[$load getInst] getGroup]
        if {$group ne "NULL"} { dict lappend count [$group getName] [$load getInst] }
      }
      if {$loads == 0} continue

      dict for {name members} $count {
        if {2 * [llength $members] <= $loads} continue
        lassign [dict get $boxes $name] group x0 y0 x1 y1
        set sum_x 0
        set sum_y 0
        foreach member $members {
          set box [$member getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {min(max($sum_x / [llength $members], $x0 + $margin), $x1 - $margin - [$master getWidth])}]
        set y [expr {min(max($sum_y / [llength $members], $y0 + $margin), $y1 - $margin - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $group addInst $inst
        incr joined
      }
    }
    incr total $joined
    if {$joined == 0} break
  }
  utl::info FLW 870 "$total buffers joined their loads' regions"
  return $total
}

# Every legalization of the stage joins the buffers first.
if {[info commands detailed_placement_of_stage] eq ""} {
  rename detailed_placement detailed_placement_of_stage
  proc detailed_placement {args} {
    join_unit_regions
    uplevel 1 [list detailed_placement_of_stage {*}$args]
  }
}
