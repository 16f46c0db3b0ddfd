include = "signoff/offload_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/offload_engine/synth/offload_engine.v"
def = "build/offload_engine/def/final.def"
gds = "build/offload_engine/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Ports the locked limits leave out
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan data ports carry nothing in func, so each has its chain's clock with no outside budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 5

# Functional ports in scan shift carry the scan budget
[[timing.port]]
name = "usb*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan chains are stitched by location in the layout; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the sixteen chains are stitched after global placement, so the RTL's scan outputs are tied low"

# Reserved request bits, ignored as the interface specifies
[[allow]]
what = "unread_input"
names = ["host_tx_tuser[6]", "host_tx_tuser[7]"]
reason = "bits 7:6 of the host transmit request are reserved and ignored"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_control_crossing.config_ack", "u_control_crossing.config_request", "u_control_crossing.counter_ack",
  "u_control_crossing.counter_toggle", "u_host_rx_crossing.abort_toggle", "u_host_rx_crossing.frame_read_gray",
  "u_host_rx_crossing.read_gray", "u_host_rx_crossing.write_gray", "u_host_tx_crossing.descriptor_read_gray",
  "u_host_tx_crossing.descriptor_write_gray", "u_host_tx_crossing.read_pointer_gray",
  "u_host_tx_crossing.write_pointer_gray", "u_host_tx_stream.dropped_gray"]
reason = "Gray pointers of the host crossings' FIFOs and toggle handshakes of the control crossing, three stages each so that the peer's two-stage reset level arrives first, and the host drop count in two stages, taken by the ring side only when two samples agree"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.core_reset_sync.stage"]
reason = "core reset port into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_clock_reset.host_reset_sync.stage"]
reason = "host reset port into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock_reset.ring_reset_sync.stage"]
reason = "ring reset port into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.core_reset_sync.stage[1]", "u_clock_reset.host_reset_sync.stage[1]",
  "u_clock_reset.ring_reset_sync.stage[1]"]
reason = "each crossing unit synchronizes the other side's reset again, to hold its FIFO empty on both sides"

[[crossing]]
scheme = "qualified"
from = ["u_host_tx_crossing.descriptor", "u_host_tx_crossing.descriptor_bytes", "u_host_tx_crossing.column_last",
  "u_host_rx_crossing.descriptor", "u_host_rx_crossing.beat_size", "u_host_rx_crossing.beat_last",
  "u_control_crossing.counter_value_hold", "u_control_crossing.counter_index_hold", "u_control_crossing.config_hold"]
reason = "FIFO words and held values, read only once the synchronized pointer or toggle shows them written and stable"

# The sign-off command takes twelve runs in design.json, so the others stand here
[[extra_bench]]
top = "offload_engine_tb"
files = ["tb/offload_engine_tb.sv"]
plusargs = ["+test=header_only", "+test=header_burst"]
