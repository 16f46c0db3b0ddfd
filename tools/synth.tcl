# Synthesis of the offload engine at the slow corner, run as: gatesyn synth.tcl

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Every threshold of the slow corner goes in, and the memories' typical views come last.
foreach lib $::env(SYNTH_CELL_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

# No flop without a scan twin, and no scan flop before the layout swaps them in.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Registers keep their names and polarity, so that equivalence and the layout's checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every memory outside the macro wrappers is meant as flops, the largest being the reader's completion queue.
set_memory_limit 65536

# Units stay whole, so that every cell carries its unit's name for regions and reports.
set_keep_hierarchy {*}$::env(SYNTH_UNITS)

# Design
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/$top.v
