# Functional ECO of release 1.2 on the routed release 1.1 layout. Included files cannot override
# one another, so everything that the release configuration sets beside its limits stands here
# again.
include = "signoff/offload_engine.limits.toml"
name = "offload_engine-patch"
design = "eco/design.json"
patience = 3

[files]
synth = "build/offload_engine_patch/synth/offload_engine.v"
def = "build/offload_engine_patch/def/final.def"
gds = "build/offload_engine_patch/final.gds"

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
reason = "Gray pointers of the host crossings' FIFOs and toggle handshakes of the control crossing, two stages each"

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

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n", "ring_rst_n"]
reason = "reset assertion passes asynchronously through the synchronizers' clear to registers that are all being reset; release is synchronous"

# The sign-off command takes twelve runs in design.json, so the others stand here
[[extra_bench]]
top = "offload_engine_tb"
files = ["build/offload_engine_patch/src/tb/offload_engine_tb.sv"]
plusargs = ["+test=header_only", "+test=header_burst", "+test=header_flood"]

# Layout frozen since release 1.1
# The ECO starts from the routed release database, so only the patched cone, its nets and the
# fill around them may differ from it.
[frozen]
start = "build/offload_engine/def/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Owed-drop registers: two new flops join the clock tree, and the wider count renumbers the bits
  # of port 1
  "u_frame_merge.owed_drops*",
  # Fill and decaps, removed for the new cells and placed again after them
  "FILLER_*",
  # Placeholder: the gates of the two-bit cone that the ECO sweeps as dead, by the names that
  # the placement check prints on the first ECO layout, are not listed yet
]
reason = """The owed discard-drop count grows from two to three bits a port, so two new flops become \
sinks of the core clock tree, and the flattened bits of port 1 take new indices. The gates of the \
two-bit count that the new cone replaces are removed as dead. The fill is removed before the new \
cells are placed and is placed again after them, so fill cells in the gaps that the new cells \
take are removed or renamed."""

# Size of the change
# The patch changes one cone in frame_merge: the two-bit count had about 20 gates besides its
# four flops in the release netlist, and the three-bit count needs 8 to 30 gates and two flops.

# The new cone (at most 30 gates), six owed-drop flops under their new names, and about 24
# buffers for repair on the new nets
[[goal]]
figure = "cells_added"
max = 60

# The old cone (about 20 gates) and the four owed-drop flops that the new names replace
[[goal]]
figure = "cells_removed"
max = 30

# Drivers that take the new cone's loads, one for each of its input nets at most
[[goal]]
figure = "cells_resized"
max = 20

# Only the owed-drop flops may move, which the frozen exceptions name
[[goal]]
figure = "cells_moved"
max = 6

# Nets with a changed pin (the cone's own, its inputs, the clock leaf, scan enable and chain of the
# new flops), about 60, and about as many again of neighbours that the router takes up around them
[[goal]]
figure = "nets_rerouted"
max = 150
