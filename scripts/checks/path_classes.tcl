# Worst path of each class of the design at one corner: setup at the slow one, hold at the fast one

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] paths.tcl]

set corner [require_env CHECK_CORNER]
if {$corner ni {slow fast}} {
  puts "check error: CHECK_CORNER is $corner, not slow or fast"
  exit 2
}
set tag [dict get {slow SS fast FF} $corner]
set delay [dict get {slow max fast min} $corner]
set data_file [require_env CHECK_DATA]

# Objects by query
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_cells [get_cells [$inst getName]] }
}
set register_cells [lmap cell [get_cells [all_registers -cells]] {
  if {$cell in $macro_cells} continue
  set cell
}]

proc matching {cells patterns} {
  set found [lmap cell $cells {
    set name [get_full_name $cell]
    if {[lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] < 0} continue
    set cell
  }]
  if {[llength $found] == 0} {
    puts "check error: nothing matches $patterns"
    exit 2
  }
  return $found
}
proc macros {args} { return [matching $::macro_cells $args] }
proc registers {args} { return [matching $::register_cells $args] }

# Classes
set classes {}
proc add_class {name title from to {capture_clock ""}} {
  lappend ::classes [list $name $title $from $to $capture_clock]
}

add_class read_mux "Receive banks to rx_reader (read mux toward the host)" [macros u_rx_buffer.*] \
  [registers u_rx_reader.*]
# The match search is the compare stage (into update_*) and the update stage, which writes the
# entries and answers the parsers. The age pointer and the recovery scan are left out.
add_class match_search "Into frame_match's compare and update stages (match search)" {} \
  [registers u_frame_match.update_* u_frame_match.entry* u_frame_match.match_response* u_frame_match.last_* \
    u_frame_match.spare*]
set merge_cells [concat [registers u_frame_merge.*] [macros u_frame_merge.*]]
add_class merge_loop "Within frame_merge and its register files (merge loop)" $merge_cells $merge_cells
add_class staging_read "Staging banks to tx_fragmenter (staging read)" [macros u_staging_buffer.*] \
  [registers u_tx_fragmenter*]

# Each crossing's register files are written on one clock and read on the other.
foreach crossing {host_rx_crossing host_tx_crossing} {
  set files [macros u_$crossing.*]
  set write_clock [clock_name [lindex [get_property [get_pins -of_objects [lindex $files 0] -filter "name == wclk"] \
    clocks] 0]]
  add_class ${crossing}_write "Into the $crossing register files ($write_clock)" {} $files $write_clock
  add_class ${crossing}_read "Out of the $crossing register files" $files {}
}

# Ports by interface, named by their first two words (usb0_rx, host_tx, ring_in)
set excluded_ports {*_clk *_rst_n test_mode scan_en scan_in* scan_out*}
set interfaces [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set port [get_ports [$bterm getName]]
  set name [get_full_name $port]
  set excluded 0
  foreach pattern $excluded_ports {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} continue
  set interface [join [lrange [split $name _] 0 1] _]
  dict lappend interfaces "$interface [get_property $port direction]" $port
}
foreach key [lsort [dict keys $interfaces]] {
  lassign $key interface direction
  set ports [dict get $interfaces $key]
  if {$direction eq "input"} {
    add_class ${interface}_inputs "Inputs of $interface to registers" $ports {}
  } else {
    add_class ${interface}_outputs "Registers to outputs of $interface" {} $ports
  }
}
add_class design "Whole design" {} {}

# Launch and capture
# The clock pin that launches a path is the one with a timing arc to its first pin. Setup
# launches late and captures early, hold the other way round.
set launch_arrival [dict get {max arrival_max_rise min arrival_min_rise} $delay]
set capture_arrival [dict get {max arrival_min_rise min arrival_max_rise} $delay]

proc launch_pin {pin} {
  if {[get_property $pin is_port]} { return "" }
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {![get_property $candidate is_register_clock]} continue
    if {[llength [get_timing_edges -from $candidate -to $pin]] > 0} { return $candidate }
  }
  return ""
}

proc owner {pin} {
  if {[get_property $pin is_port]} { return "" }
  return [get_cells -of_objects $pin]
}

# Stages of a path, largest first: the launch clock to output, then each cell and wire
proc stages {path} {
  set points [dict get $path points]
  lassign [lindex $points 0] first_pin first_arrival
  set result {}
  set clock_pin [launch_pin $first_pin]
  if {$clock_pin ne ""} {
    set cell [owner $first_pin]
    lappend result [list [expr {$first_arrival - [get_property $clock_pin $::launch_arrival]}] \
      "[get_full_name $cell] ([get_property $cell ref_name]) clock to output"]
  }
  foreach previous [lrange $points 0 end-1] point [lrange $points 1 end] {
    lassign $previous previous_pin previous_arrival
    lassign $point pin arrival
    set cell [owner $pin]
    if {$cell ne "" && $cell eq [owner $previous_pin]} {
      set label "[get_full_name $cell] ([get_property $cell ref_name])"
    } else {
      set label "wire to [get_full_name $pin]"
    }
    lappend result [list [expr {$arrival - $previous_arrival}] $label]
  }
  return [lsort -real -decreasing -index 0 $result]
}

set data [open $data_file w]
write_record $data session $tag $parasitics [file tail $database]
foreach class $classes {
  lassign $class name title from to capture_clock
  set path [worst_path $delay $from $to $capture_clock]
  if {$path eq ""} {
    puts "check error: no timed path in class $name at $tag"
    exit 2
  }

  lassign [lindex [dict get $path points] 0] first_pin first_arrival
  set clock_pin [launch_pin $first_pin]
  set launch [expr {$clock_pin eq "" ? "none" : [format %.1f [get_property $clock_pin $launch_arrival]]}]
  set capture_pin [dict get $path capture_pin]
  set capture [expr {$capture_pin eq "" ? "none" : [format %.1f [get_property $capture_pin $capture_arrival]]}]
  write_record $data path $name $title [slack_of $path] [dict get $path startpoint] [dict get $path endpoint] \
    [dict get $path launch_clock] [dict get $path capture_clock] $launch $capture
  foreach stage [lrange [stages $path] 0 3] {
    lassign $stage stage_delay label
    write_record $data stage $name [format %.1f $stage_delay] $label
  }
  puts [format "path_class_%s_%s %s ps (%s to %s)" $name $tag [slack_of $path] [dict get $path startpoint] \
    [dict get $path endpoint]]
}
write_record $data end
close $data
puts "parasitics $parasitics"
