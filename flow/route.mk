# Routing

# Signals on M2 to M7 (floorplan.mk); the tree's leaves from M4 up, as the platform sets
export MIN_CLK_ROUTING_LAYER = M4

# Repair buffers after global routing join their loads' unit regions before legalization.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/unit_regions.tcl

# The ECO stage takes the routed design with its fillers, so the stock copy to 5_route is not used.
export DETAILED_ROUTE_END_ITERATION = 64
