# Clock tree

# Repair runs in the hook, after the constraints are read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export HOLD_SLACK_MARGIN = 10
