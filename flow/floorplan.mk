# Floorplan

# Outline from the first synthesis at 16 open frames: 12,840 um2 of cells, 16% more after scan,
# tree and repair, taps and 18,620 um2 of macros at 63% give 275.0 x 196.6 um of core at 1.4:1.
export DIE_AREA = 0 0 277.182 198.72
export CORE_AREA = 1.08 1.08 276.102 197.64

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Signals on M1 to M7, M8 for the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
