# Floorplan

# Outline from the first placement: 15,220 um2 of cells and taps and 18,620 um2 of macros at 60%
# give 280.8 x 200.9 um of core at 1.4:1. The tree, hold buffers and repair bring the final
# figure up toward 63%. The first outline, at 63% placed, left the unit regions too little room.
export DIE_AREA = 0 0 282.96 203.04
export CORE_AREA = 1.08 1.08 281.88 201.96

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Signals on M1 to M7, M8 for the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
