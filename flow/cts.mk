# Clock tree

export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_SL
export CTS_MAX_SKEW = 40

# Grid of core_clk regions, columns and rows, each at the end of its own trunk branch
export CLOCK_REGIONS = 3 2

# Macro clock pins clocked ahead of their registers, as pattern:levels above the nearest leaf
export CLOCK_EARLY_PINS =

# Repair runs in the hook, after the constraints are read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
