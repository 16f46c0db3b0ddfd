# Floorplan

# Outline from the first placement: 15,220 um2 of cells and taps and 18,620 um2 of macros at 60%
# gave 280.8 x 200.9 um of core at 1.4:1. The parser fix for header_burst then added about 1,000
# flops, and that core came out 66.5% full once routed, over the 66% tolerance. The core is now
# 28 rows (7.56 um) taller, 280.8 x 208.44 um (1.35:1): the die of 282.96 x 210.60 um (59,591 um2)
# stays under the 59,700 um2 goal of the limits, and routed utilization is 64.0%. The extra
# height goes to the band between the receive and staging rows, where the logic sits.
export DIE_AREA = 0 0 282.96 210.60
export CORE_AREA = 1.08 1.08 281.88 209.52

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Signals on M1 to M7, M8 for the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
