# Clock tree

export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# No BUFx8: on the 63% outline the tree builder put one at a first-level branch, which left half
# the core tree about 8 ps late and the context read clock at 383.4 ps at SS against 380.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_SL
export CTS_MAX_SKEW = 40

# Grid of core_clk regions, columns and rows, each at the end of its own trunk branch. One region
# means none: the tree builder balances the whole core tree below the trunk's end. Six regions
# (3 2) brought the far corners in, but the tree builder then put seven levels of delay on the
# trunk's end to match the branches, and the flops sat at 450 to 511 ps against 380.
export CLOCK_REGIONS = 1 1

# Buffers after the host and ring root muxes, as domain:stages, so that in shift mode their trees
# launch about when the core tree does. The first routed layout had median flop latencies of
# 306 ps (core), 136 ps (host) and about 50 ps (ring). Fifteen stages then moved the host median
# to 363 ps against the core's 332 ps, about 15 ps a stage, so the host took 12 and the ring 19.
# On the first layout of release 2.0's sources twelve stages put the host median at 378 ps against the core's
# 336 ps and its latest flop at 384.6 ps, over the 380 ps cap, so the host took 10. With the head
# rows and 25-word write queues the core tree grew, the host output registers launched about 50 ps
# before the mean arrival in shift at FF, and the host takes 11.
export CLOCK_DELAY_BUF = BUFx4f_ASAP7_75t_SL
export CLOCK_ROOT_DELAY = host:11 ring:19

# Delay buffers ahead of the branches of regions that the tree reaches early, as region:stages
# (column_row). None: a trial with 2_0:3 0_0:1 0_1:1 2_1:1 raised every region's latency by
# about 55 ps and widened the spread (record "Clock tree balance trials").
export CLOCK_REGION_DELAY =

# Macro clock pins clocked ahead of their registers, as pattern:ps before the median of their
# domain's registers at SS (offset groups in flow/offsets.tcl). Each pin's buffer is fed from a
# tap that climbs the tree until the pin arrives that early (flow/post_cts.tcl).
export CLOCK_EARLY_PINS = u_rx_buffer.bank*:25 u_staging_buffer.g_bank*:50 u_frame_merge.context_*/wclk:50 \
  u_host_rx_crossing.data_*:50 u_host_tx_crossing.data_*:50 u_statistics.counters.memory*:50

# Skew bound for evening out the built trees (ps), empty for none
export CLOCK_REPAIR_SKEW = 40

# Repair runs in the hook, after the constraints are read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
