# Offload engine: the specification's targets, one flat level on ASAP7

kind = "block"
kit = "asap7"

# Twice the planned 80,000 cells
cells = 160000

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.78125
uncertainty_ns = [0.008, 0.023]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 0.7692
uncertainty_ns = [0.008, 0.023]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# USB4 ports, west edge
[[timing.port]]
name = "usb*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Host streams, east edge
[[timing.port]]
name = "host_rx_*"
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "host_tx_*"
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Register ring, south edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan data in shift, south edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 3

# Signals on M1 to M7
[routing]
top_layer = "M7"

# Macro power counted for static drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5

# Throughput, one beat per port per core cycle
[[goal]]
figure = "bench_rx_throughput_pct"
min = 100

[[goal]]
figure = "bench_tx_throughput_pct"
min = 100

# First beat at the host crossing after the completing fragment
[[goal]]
figure = "bench_rx_latency_cycles"
max = 11

# Outline at 63% utilization (cells, taps and macros over the core, 1.4:1), within 3 points;
# the outline grows with the cell area
[[goal]]
figure = "utilisation_pct"
min = 60
max = 66
