// Inter-domain networking offload engine of the USB4 host-to-host controller
module offload_engine (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         host_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         host_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // USB4 port 0, receive
  input  logic         usb0_rx_valid,
  input  logic [63:0]  usb0_rx_data,
  input  logic         usb0_rx_last,
  output logic         usb0_rx_credit,

  // USB4 port 1, receive
  input  logic         usb1_rx_valid,
  input  logic [63:0]  usb1_rx_data,
  input  logic         usb1_rx_last,
  output logic         usb1_rx_credit,

  // USB4 port 0, transmit
  output logic         usb0_tx_valid,
  output logic [63:0]  usb0_tx_data,
  output logic         usb0_tx_last,
  output logic [3:0]   usb0_tx_ring,
  input  logic         usb0_tx_credit_valid,
  input  logic [3:0]   usb0_tx_credit_ring,

  // USB4 port 1, transmit
  output logic         usb1_tx_valid,
  output logic [63:0]  usb1_tx_data,
  output logic         usb1_tx_last,
  output logic [3:0]   usb1_tx_ring,
  input  logic         usb1_tx_credit_valid,
  input  logic [3:0]   usb1_tx_credit_ring,

  // host receive stream
  output logic [127:0] host_rx_tdata,
  output logic [15:0]  host_rx_tkeep,
  output logic         host_rx_tlast,
  output logic [7:0]   host_rx_tuser,
  output logic         host_rx_tvalid,
  input  logic         host_rx_tready,

  // host transmit stream
  input  logic [127:0] host_tx_tdata,
  input  logic [15:0]  host_tx_tkeep,
  input  logic         host_tx_tlast,
  input  logic [7:0]   host_tx_tuser,
  input  logic         host_tx_tvalid,
  output logic         host_tx_tready,

  // register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

endmodule
