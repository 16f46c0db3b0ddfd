# Design, libraries, constraints and parasitics for one corner and mode

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check error: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    puts "check error: cannot read $path"
    exit 2
  }
  return $path
}

set platform_dir [require_env PLATFORM_DIR]
set database [require_file [require_env CHECK_DEF]]

foreach lef [require_env CHECK_LEFS] {
  read_lef [require_file $lef]
}
foreach liberty [require_env CHECK_LIBS] {
  read_liberty [require_file $liberty]
}
read_def $database

# Limits that the constraints set on clock paths
# We read set_max_transition through a wrapper so that the limit comes out exactly as the
# constraints evaluate it, variables and all.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set words {}
    foreach word $args {
      if {![string match -* $word]} { lappend words $word }
    }
    lappend ::clock_path_limits [list [lindex $words 0] [lrange $words 1 end]]
  }
  sdc_set_max_transition {*}$args
}

# Constraints on the built tree
set ::clock_tree_built 1
foreach sdc [require_env CHECK_SDC] {
  read_sdc [require_file $sdc]
}
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted with the platform's rules, a placed one is estimated.
proc database_is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

if {[database_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [require_file $platform_dir/rcx_patterns.rules]
  # Extraction alone leaves the timer with pin loads only, so the wires reach it through a SPEF.
  set spef_channel [file tempfile spef_path check.spef]
  close $spef_channel
  write_spef $spef_path
  if {[catch {read_spef $spef_path} message]} {
    puts "check error: cannot read the extracted parasitics: $message"
    exit 2
  }
  file delete $spef_path
  set parasitics extracted
} else {
  source [require_file $platform_dir/setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
