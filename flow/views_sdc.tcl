# Hand-off constraints of one mode, as the timer holds them on the final layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set design $::env(DESIGN_NAME)

# The port budgets follow the registers' mean clock arrival, so the wires are read before the
# constraints.
read_spef $views/${design}_$::env(CORNERS).spef

# The written file holds every port delay, driver, load, case and exception as a number or a
# named object, with the reference register that each budget counts from.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $views/${design}_$mode.sdc
