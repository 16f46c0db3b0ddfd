# Scan flops in place of the plain ones, after the floorplan

# Synthesis maps every register to DFFHQN, whose twin SDFH adds SE and SI. No ASAP7 scan flop has an
# asynchronous reset, so the reset synchronizers' DFFASRHQN stay plain and out of the chains.
# SI takes the D net until the chains are stitched, so shift repeats the functional capture meanwhile.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size threshold]} continue
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $data
  incr swapped
}

# Any other register left plain outside the reset synchronizers would be missing from the chains.
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match SDFH* [$master getName]] || [$master isBlock]} continue
  if {[string match ICG* [$master getName]]} continue
  if {[string first u_clock_reset. [$inst getName]] == 0} continue
  lappend plain [$inst getName]
}
utl::info FLW 821 "swapped $swapped flops for scan flops, [llength $plain] registers left plain outside u_clock_reset"
foreach name [lrange $plain 0 19] { utl::warn FLW 822 "plain register $name" }
