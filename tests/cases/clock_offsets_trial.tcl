# Trial offset groups for the offset table of the clock tree check, none of them in the flow.
# Each sink stays clocked as the flow built it, so the measured offsets are those of the layout.

clock_offset receive_banks -clock core_clk -instances {u_rx_buffer.bank*.memory} -offset -40 \
  -reason "Trial: the read mux toward the host would borrow from the receive banks' clock"
clock_offset staging_banks -clock core_clk -instances {u_staging_buffer.g_bank*.memory} -offset -20 \
  -reason "Trial: the staging read into the fragmenters would borrow from the banks' clock"
clock_offset context_files -clock core_clk -instances {u_frame_merge.context_*.memory} -offset -40 \
  -reason "Trial: the merge loop would borrow from the context read"
clock_offset crossing_files_core -clock core_clk -instances {u_host_rx_crossing.data_* u_host_tx_crossing.data_*} \
  -offset 0 -reason "Trial: core side of the host crossing register files"
clock_offset crossing_files_host -clock host_clk -instances {u_host_rx_crossing.data_* u_host_tx_crossing.data_*} \
  -offset 0 -reason "Trial: host side of the host crossing register files"
clock_offset statistics_counters -clock core_clk -instances {u_statistics.counters.memory} -offset 0 \
  -reason "Trial: counter RAM of the statistics unit"
