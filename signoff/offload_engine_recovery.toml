# Functional ECO of release 1.3 on the routed release 1.2 layout. Included files cannot override
# one another, so everything that the release configuration sets beside its limits stands here
# again.
include = "signoff/offload_engine.limits.toml"
name = "offload_engine-recovery"
design = "eco/recovery/design.json"
patience = 3

[files]
synth = "build/offload_engine_recovery/synth/offload_engine.v"
def = "build/offload_engine_recovery/def/final.def"
gds = "build/offload_engine_recovery/final.gds"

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
files = ["build/offload_engine_recovery/src/tb/offload_engine_tb.sv"]
plusargs = ["+test=header_only +cases=build/offload_engine_recovery/src/tests/cases/",
  "+test=header_burst +cases=build/offload_engine_recovery/src/tests/cases/"]

# Layout frozen since release 1.2
# The ECO starts from the routed database of release 1.2, so only the patch's cells, the nets
# whose pins it changes and the fill around the new cells may differ from it.
[frozen]
start = "build/offload_engine_patch/def/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Recovery count: the register of the scan's outcome, which drove nothing in release 1.2 and
  # was taken out there, comes back as a sink of the core clock tree
  "u_frame_match.recover_found*",
  # Gates of release 1.2's recovery condition and count, with the layout's repair buffers and
  # remapped gates on them, that drive nothing once the patch is in, removed by the ECO's sweep
  # (the cells removed in the comparison's report, flow/functional_eco/compare_netlists.py)
  "load_slew21676", "rebuffer15916", "rebuffer20793", "rebuffer20794", "remap29044", "remap29045",
  "remap45201", "remap45202", "remap45203", "u_page_allocator._11852_", "u_page_allocator._11870_",
  "u_page_allocator._13457_", "u_page_allocator._13627_", "u_page_allocator._13628_",
  "u_page_allocator._15232_", "u_page_allocator._16011_", "u_page_allocator._16028_",
  "u_page_allocator._16029_", "u_page_allocator._16030_", "u_page_allocator._20460_",
  "u_page_allocator._20461_", "u_page_allocator._20462_", "u_page_allocator._20463_",
  "u_page_allocator._20464_", "u_page_allocator._20465_", "u_page_allocator._20466_",
  "u_page_allocator._20467_", "u_page_allocator._20468_", "u_page_allocator._20469_",
  "u_page_allocator._20470_", "u_page_allocator._20471_", "u_rx_parser0._08287_",
  "u_rx_parser0._08288_", "u_rx_parser0._08893_", "u_rx_parser1._08183_", "u_rx_parser1._08200_",
]
reason = """The recovery scan's outcome register (recover_found) drove nothing in release 1.2 and \
was taken out by its layout. The count of page recoveries now reads it, so it comes back as a \
new flop on a leaf of the core clock tree. The recovery counts of both ports are rebuilt from their \
sources, and the gates of the old condition and count that the patch replaces drive nothing \
afterwards and are removed."""

# Size of the change
# The netlist comparison finds the scan outcome's register, the count's event and the ten bits
# of the two recovery counts changed. It rebuilds the counts and the event from their sources
# (random words never meet the rule's condition) with 75 gates and one flop, and 110 tap
# buffers carry the far inputs beside their drivers (flow/functional_eco/compare_netlists.py,
# flow/functional_eco/patch_cells.tcl); the repair inside the patch may add buffers on the new
# nets.

# 186 cells of the patch and at most 24 repair buffers on its nets
[[goal]]
figure = "cells_added"
max = 210

# The 36 cells of the old condition and count that drive nothing, and a few more if another
# synthesis of the patch leaves other dead gates
[[goal]]
figure = "cells_removed"
max = 42

# The patch's repair sizes its own cells only, so no cell of release 1.2 changes size.
[[goal]]
figure = "cells_resized"
max = 0

# Every cell of release 1.2 is locked while the patch is placed and repaired.
[[goal]]
figure = "cells_moved"
max = 0

# About 355 nets with a changed pin (the new cone, its taps and the tapped nets, the moved
# loads, the clock leaf, scan enable and the chain link), and the neighbours that detailed
# routing takes up again around them
[[goal]]
figure = "nets_rerouted"
max = 600
