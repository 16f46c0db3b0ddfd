# Clock offset groups, one clock_offset call each (name, -clock, -instances patterns, -offset in
# ps against the median of the unscheduled flops, -reason). The clock tree check reads this file
# and fails on any sink further than the skew limit from that median that no group lists. The
# tree takes the same offsets from CLOCK_EARLY_PINS in flow/cts.mk.

# Every macro clock pin but the context read clock is clocked early, 50 ps for most. Its read
# data then has that much more time to reach the capturing registers, and the 50 ps hold time
# of the macros' write, address and enable pins at FF is met by the early capture edge instead
# of by hold buffers on the pin-channel wires. The writers are registers next to each macro,
# so most write paths keep several hundred ps of setup.
# The receive banks are clocked only 25 ps early, because their write data comes from the write
# queues through a 25-row AND-OR and missed by 72 ps at 50 ps early, while their read data had
# 239 ps to spare (both at SS on the layout of both receive repairs).
clock_offset receive_banks -clock core_clk -instances {u_rx_buffer.bank*} -offset -25 \
  -reason "read mux toward the host crossing; hold at the write pins without buffers"

clock_offset staging_banks -clock core_clk -instances {u_staging_buffer.g_bank*} -offset -50 \
  -reason "staging read into the fragmenters; hold at the write pins without buffers"

# The context read clock stays with the registers, because its read address comes from the
# merge arbitration in the same cycle: 50 ps early left that path 81 ps short at global route.
clock_offset context_write -clock core_clk -instances {u_frame_merge.context_*/wclk} -offset -50 \
  -reason "hold at the write-back pins of the context register files without buffers"

clock_offset receive_crossing_write -clock core_clk -instances {u_host_rx_crossing.data_*} -offset -50 \
  -reason "hold at the write pins of the receive crossing without buffers"

clock_offset receive_crossing_read -clock host_clk -instances {u_host_rx_crossing.data_*} -offset -50 \
  -reason "crossing read into the host stream registers"

clock_offset transmit_crossing_write -clock host_clk -instances {u_host_tx_crossing.data_*} -offset -50 \
  -reason "hold at the write pins of the transmit crossing without buffers"

clock_offset transmit_crossing_read -clock core_clk -instances {u_host_tx_crossing.data_*} -offset -50 \
  -reason "crossing read into the ingest registers"

clock_offset statistics -clock core_clk -instances {u_statistics.counters.memory} -offset -50 \
  -reason "counter read ahead of the accumulate stage; hold at the write pins"
