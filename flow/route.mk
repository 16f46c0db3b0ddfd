# Routing

# Signals on M2 to M7 (floorplan.mk); the tree's leaves from M4 up, as the platform sets
export MIN_CLK_ROUTING_LAYER = M4

# The ECO stage takes the routed design with its fillers, so the stock copy to 5_route is not used.
export DETAILED_ROUTE_END_ITERATION = 64
