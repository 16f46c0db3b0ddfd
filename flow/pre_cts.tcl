# Clock roots at the south edge, macro clock pins set aside, trunks to the middle of each domain

source $::env(FLOW_DIR)/clock_domain.tcl
source $::env(FLOW_DIR)/unit_regions.tcl

# Clock wires on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]

# Root muxes
# Each mux goes to the first row straight above its clock pin, so that every tree starts at the
# edge. The mux and the clock gates take the SLVT cells of their kind, which have the same
# function, to keep the insertion delay under its limit.
set fast_mux [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
foreach domain {core host ring} {
  set mux [$block findInst "u_clock_reset.${domain}_clock_mux.mux"]
  if {$mux eq "NULL"} { utl::error FLW 851 "no clock mux for $domain" }
  set pin [[$block findBTerm ${domain}_clk] getBBox]
  $mux setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMin] + $row_height}]
  $mux setPlacementStatus PLACED
  $mux setDoNotTouch 0
  $mux swapMaster $fast_mux
  $mux setDoNotTouch 1
}

# Clock gates
set fast_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $fast_gate
  incr gates
}
utl::info FLW 854 "$gates clock gates on [$fast_gate getName]"

# Macro clock pins
# The tree builder would give the macros a tree of their own, clocked far from their registers.
# Their clock pins leave the tree here and join the register tree once it stands (post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    lappend ::macro_clock_pins [list $inst [[$iterm getMTerm] getName] [clock_domain $net]]
    $iterm disconnect
  }
}
utl::info FLW 852 "[llength $::macro_clock_pins] macro clock pins set aside"

# Trunks
# core_clk and host_clk run from the mux on a chain of large buffers on M6 and M7 to the middle of
# their registers. From there core_clk branches out on like chains to the middle of the registers
# in each region of a grid (CLOCK_REGIONS, columns and rows), and the tree builder makes the local
# trees below the branches. The first buffer stands at the mux, and each stage's wire is near 90 um.
# At 45 um a stage took 19 to 27 ps, mostly the buffer's own delay, while 90 um of M6 or M7 adds
# only a few ps of wire, so the longer step saves about 40 ps on the core trunk.
set chain_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
set chain_step [expr {round(90.0 * $dbu)}]
set chain_nets {}

# A chain of buffers from one point to another, up or down first, then across
proc buffer_chain {name net start end} {
  upvar chain_master master chain_step step chain_nets chain_nets
  set block [ord::get_db_block]
  lassign $start start_x start_y
  lassign $end end_x end_y
  set rise [expr {$end_y - $start_y}]
  set run [expr {$end_x - $start_x}]
  set length [expr {abs($rise) + abs($run)}]
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {double($length) * $stage / $stages}]
    if {$along <= abs($rise)} {
      set point [list $start_x [expr {round($start_y + ($rise < 0 ? -$along : $along))}]]
    } else {
      set across [expr {$along - abs($rise)}]
      set point [list [expr {round($start_x + ($run < 0 ? -$across : $across))}] $end_y]
    }
    lappend chain_nets [$net getName]
    set buffer [odb::dbInst_create $block $master "${name}_$stage"]
    [$buffer findITerm A] connect $net
    # The net takes its own name, since a netlist cannot hold a cell and a wire of one name.
    set net [odb::dbNet_create $block "${name}_${stage}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells ${name}_$stage]
  }
  return $net
}

proc middle {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Root delays
# In shift mode scan_clk reaches every domain through that domain's tree, so a host or ring tree
# far shorter than the core tree launches early into core registers and onto the outputs. A
# chain of buffers right after the host and ring muxes (CLOCK_ROOT_DELAY, domain:stages) brings
# their insertion near the core's. The chain goes between the mux and its loads, and a trunk
# starts at the chain's end.
# A chain of delay buffers beside a point, from a net; returns the chain's last net
proc delay_chain {name net point stages} {
  upvar row_height row_height
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUF)]
  lassign $point x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${stage}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x + ($stage % 4) * [$master getWidth]}] [expr {$y + ($stage / 4) * $row_height}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells ${name}_$stage]
  }
  return $net
}

foreach entry $::env(CLOCK_ROOT_DELAY) {
  lassign [split $entry :] domain stages
  set mux [$block findInst "u_clock_reset.${domain}_clock_mux.mux"]
  set root [[$mux findITerm Y] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  set net [delay_chain ${domain}_clock_delay $root [inst_center $mux] $stages]
  move_sinks $loads $net
  set root_net($domain) $net
  set root_point($domain) [inst_center $mux]
  utl::info FLW 856 "$domain clock: $stages delay buffers after the root mux"
}

lassign $::env(CLOCK_REGIONS) columns rows
set core_x [$core xMin]
set core_y [$core yMin]
foreach domain {core host} {
  set mux [$block findInst "u_clock_reset.${domain}_clock_mux.mux"]
  set root [[$mux findITerm Y] getNet]
  set start [inst_center $mux]
  if {[info exists root_net($domain)]} {
    set root $root_net($domain)
    set start $root_point($domain)
  }
  set sinks {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  set center [middle $sinks]
  set tap [buffer_chain ${domain}_clock_trunk $root $start $center]
  move_sinks $sinks $tap
  utl::info FLW 853 [format "%s trunk to (%.1f %.1f) um, %d sinks" $domain \
    [expr {[lindex $center 0] / double($dbu)}] [expr {[lindex $center 1] / double($dbu)}] [llength $sinks]]
  if {$domain ne "core" || $columns * $rows == 1} continue

  # Regions of core_clk
  set regions [dict create]
  foreach iterm $sinks {
    lassign [inst_center [$iterm getInst]] x y
    set column [expr {min($columns - 1, int(double($x - $core_x) * $columns / [$core dx]))}]
    set row [expr {min($rows - 1, int(double($y - $core_y) * $rows / [$core dy]))}]
    dict lappend regions "${column}_$row" $iterm
  }
  # A region whose registers the tree reaches early gets delay buffers ahead of its branch
  # (CLOCK_REGION_DELAY, region:stages).
  set region_delay [dict create]
  foreach entry $::env(CLOCK_REGION_DELAY) {
    lassign [split $entry :] region stages
    dict set region_delay $region $stages
  }
  dict for {region members} $regions {
    set end [middle $members]
    set from $tap
    if {[dict exists $region_delay $region]} {
      set from [delay_chain core_clock_delay_$region $tap $center [dict get $region_delay $region]]
    }
    set branch [buffer_chain core_clock_branch_$region $from $center $end]
    move_sinks $members $branch
    utl::info FLW 855 [format "core_clk region %s: branch to (%.1f %.1f) um, %d sinks" $region \
      [expr {[lindex $end 0] / double($dbu)}] [expr {[lindex $end 1] / double($dbu)}] [llength $members]]
  }
}

# Trunk and branches on M6 and M7, by the router's own net rule (a hook of the tool set)
set ::trunk_nets $chain_nets
source $::env(TRUNK_LAYERS_TCL)

# The tree builder leaves the clock ports' short nets into the muxes alone.
set_cts_config -skip_nets [get_nets {core_clk host_clk ring_clk core_clk_port host_clk_port ring_clk_port}]

detailed_placement

# The tree builder starts from the clock sources and keeps the trunks, which are dont_touch. Named
# nets (-clk_nets) would leave the branches behind clock gates unbalanced.
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr half]
