# Placement

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains by domain in scan port order, stitched by location once the cells have places
export SCAN_CHAINS = core_clk:14 host_clk:1 ring_clk:1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Wide selects get a buffer tree by location before the resizer's repair.
export PRE_RESIZE_TCL = $(FLOW_DIR)/fanout_trees.tcl

# Buffers of the resizer join their loads' unit regions before legalization.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/unit_regions.tcl

# Setup repair before the tree, so placed timing shows what the logic can reach
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
