// Control outputs of the offload engine netlist after reset, from unknown state
module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF_NS = 0.391;
  localparam real HOST_HALF_NS = 0.385;
  localparam real RING_HALF_NS = 2.5;
  localparam real RESET_NS = 100.0;
  localparam real AFTER_NS = 300.0;

  // Stimulus
  // Handshake inputs are held idle, and data, framing and scan inputs stay unknown, so an
  // output that depends on data that no valid qualifies shows up as unknown too.
  // ports
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  wire  [15:0] scan_out;

  logic usb0_rx_valid = 1'b0;
  logic [63:0] usb0_rx_data = 'x;
  logic usb0_rx_last = 1'bx;
  wire usb0_rx_credit;
  logic usb1_rx_valid = 1'b0;
  logic [63:0] usb1_rx_data = 'x;
  logic usb1_rx_last = 1'bx;
  wire usb1_rx_credit;

  wire usb0_tx_valid;
  wire [63:0] usb0_tx_data;
  wire usb0_tx_last;
  wire [3:0] usb0_tx_ring;
  logic usb0_tx_credit_valid = 1'b0;
  logic [3:0] usb0_tx_credit_ring = 'x;
  wire usb1_tx_valid;
  wire [63:0] usb1_tx_data;
  wire usb1_tx_last;
  wire [3:0] usb1_tx_ring;
  logic usb1_tx_credit_valid = 1'b0;
  logic [3:0] usb1_tx_credit_ring = 'x;

  wire [127:0] host_rx_tdata;
  wire [15:0] host_rx_tkeep;
  wire host_rx_tlast;
  wire [7:0] host_rx_tuser;
  wire host_rx_tvalid;
  logic host_rx_tready = 1'b1;

  logic [127:0] host_tx_tdata = 'x;
  logic [15:0] host_tx_tkeep = 'x;
  logic host_tx_tlast = 1'bx;
  logic [7:0] host_tx_tuser = 'x;
  logic host_tx_tvalid = 1'b0;
  wire host_tx_tready;

  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = 'x;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  offload_engine dut (.*);

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(HOST_HALF_NS) host_clk = ~host_clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // Control outputs
  localparam int OUTPUTS = 10;
  string names [OUTPUTS] = '{"usb0_rx_credit", "usb1_rx_credit", "usb0_tx_valid", "usb1_tx_valid",
    "usb0_tx_last", "usb1_tx_last", "host_rx_tvalid", "host_rx_tlast", "host_tx_tready", "ring_out_valid"};
  wire [OUTPUTS-1:0] controls = {ring_out_valid, host_tx_tready, host_rx_tlast, host_rx_tvalid, usb1_tx_last,
    usb0_tx_last, usb1_tx_valid, usb0_tx_valid, usb1_rx_credit, usb0_rx_credit};

  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  int samples;
  int failures;
  bit checking;

  // Sampled on the fastest clock from the end of the reset window on
  always @(negedge host_clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0) first_unknown[i] = $realtime;
          unknown[i]++;
        end
      end
    end
  end

  initial begin
    checking = 1'b0;
    samples = 0;
    for (int i = 0; i < OUTPUTS; i++) unknown[i] = 0;

    #(RESET_NS);
    checking = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(AFTER_NS);
    checking = 1'b0;

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] > 0) begin
        $display("%s unknown in %0d of %0d samples, first at %.3f ns FAIL", names[i], unknown[i], samples,
                 first_unknown[i]);
        failures++;
      end else begin
        $display("%s known in all %0d samples pass", names[i], samples);
      end
    end
    $display("xprop_unknown_controls %0d limit 0 %s", failures, failures == 0 ? "pass" : "FAIL");
    if (failures > 0) begin
      $display("XPROP FAIL");
      $fatal(1);
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
