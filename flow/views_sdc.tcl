# Hand-off constraints of one mode, as the timer holds them on the final layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set design $::env(DESIGN_NAME)

# The port budgets follow the registers' mean clock arrival, so the wires are read before the
# constraints. Both corners are loaded, so that each budget's reference register is the one
# nearest the mean at both: chosen at SS alone, it lay 1.3 ps from the mean at FF on run
# register_vt, and the hand-off constraints read the worst setup at FF 1.3 ps apart from the
# project's. The file holds no delay of either corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/${design}_${corner}.spef
}

# The written file holds every port delay, driver, load, case and exception as a number or a
# named object, with the reference register that each budget counts from.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
# With both corners loaded the timer names the library of each driving cell, which a session of
# one corner does not have, so the names go: the file gives the cell alone, as the project's does.
set written $views/${design}_$mode.sdc
write_sdc -digits 4 $written
set channel [open $written]
set text [read $channel]
close $channel
set channel [open $written w]
puts -nonewline $channel [regsub -all -- {-library \S+ } $text ""]
close $channel
