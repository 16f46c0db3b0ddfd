# Floorplan

# Outline at 63% after routing, 1.4:1. The receive repairs grew the cells, taps and macros to
# about 40,800 um2 once routed, so the core is 301.644 x 215.46 um (5,586 sites by 798 rows,
# 64,992 um2) and the die 303.804 x 217.62 um with 1.08 um to each edge.
export DIE_AREA = 0 0 303.804 217.62
export CORE_AREA = 1.08 1.08 302.724 216.54

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Signals on M1 to M7, M8 for the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
