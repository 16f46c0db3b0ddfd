// Scan shift through every chain of the offload engine netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 256;
  localparam real SCAN_PERIOD_NS = 10.0;

  // ports
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic usb0_rx_valid = 1'b0;
  logic [63:0] usb0_rx_data = '0;
  logic usb0_rx_last = 1'b0;
  wire usb0_rx_credit;
  logic usb1_rx_valid = 1'b0;
  logic [63:0] usb1_rx_data = '0;
  logic usb1_rx_last = 1'b0;
  wire usb1_rx_credit;

  wire usb0_tx_valid;
  wire [63:0] usb0_tx_data;
  wire usb0_tx_last;
  wire [3:0] usb0_tx_ring;
  logic usb0_tx_credit_valid = 1'b0;
  logic [3:0] usb0_tx_credit_ring = '0;
  wire usb1_tx_valid;
  wire [63:0] usb1_tx_data;
  wire usb1_tx_last;
  wire [3:0] usb1_tx_ring;
  logic usb1_tx_credit_valid = 1'b0;
  logic [3:0] usb1_tx_credit_ring = '0;

  wire [127:0] host_rx_tdata;
  wire [15:0] host_rx_tkeep;
  wire host_rx_tlast;
  wire [7:0] host_rx_tuser;
  wire host_rx_tvalid;
  logic host_rx_tready = 1'b0;

  logic [127:0] host_tx_tdata = '0;
  logic [15:0] host_tx_tkeep = '0;
  logic host_tx_tlast = 1'b0;
  logic [7:0] host_tx_tuser = '0;
  logic host_tx_tvalid = 1'b0;
  wire host_tx_tready;

  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  offload_engine dut (.*);

  // Shift
  // A chain of N flops shows the bit shifted in at cycle t at its output after cycle
  // t + N - 1, inverted when the chain takes an odd number of QN outputs. The flops start
  // unknown, so the first cycle with a known output gives the length, and every later
  // cycle must then follow the pattern.
  logic [CHAINS-1:0] shifted [$];
  int length [CHAINS];
  logic inverted [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int constant [CHAINS];
  logic [CHAINS-1:0] first_out;
  int cycles;
  int scan_flops;
  int longest;
  int failures;
  int total;
  bit done;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("SCAN FAIL: no +scan_flops given");
      $fatal(1);
    end
    longest = scan_flops;
    void'($value$plusargs("longest=%d", longest));
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      checked[c] = 0;
      errors[c] = 0;
      constant[c] = 1;
    end

    cycles = 0;
    done = 1'b0;
    while (!done && cycles < longest + CHECKED_BITS) begin
      scan_in = CHAINS'($urandom);
      shifted.push_back(scan_in);
      #(SCAN_PERIOD_NS / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2) scan_clk = 1'b0;
      if (cycles == 0) first_out = scan_out;
      done = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        if (scan_out[c] !== first_out[c]) constant[c] = 0;
        if (length[c] == 0 && !$isunknown(scan_out[c])) begin
          length[c] = cycles + 1;
          inverted[c] = scan_out[c] ^ shifted[cycles - length[c] + 1][c];
        end
        if (length[c] > 0) begin
          if (scan_out[c] !== (shifted[cycles - length[c] + 1][c] ^ inverted[c])) errors[c]++;
          checked[c]++;
        end
        if (checked[c] < CHECKED_BITS) done = 1'b0;
      end
      cycles++;
    end

    // Verdict by chain
    failures = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $display("chain %0d: scan_out[%0d] still unknown after %0d cycles FAIL", c, c, cycles);
        failures++;
      end else if (constant[c] && checked[c] >= CHECKED_BITS) begin
        $display("chain %0d: scan_out[%0d] stays at %b, no chain FAIL", c, c, first_out[c]);
        failures++;
      end else if (errors[c] > 0 || checked[c] < CHECKED_BITS) begin
        $display("chain %0d: %0d of %0d bits wrong after %0d flops FAIL", c, errors[c], checked[c], length[c]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits checked%s pass", c, length[c], checked[c],
                 inverted[c] ? ", inverted" : "");
        total += length[c];
      end
    end
    $display("scan_chains_passing %0d limit %0d %s", CHAINS - failures, CHAINS, failures == 0 ? "pass" : "FAIL");
    if (failures == 0 && total != scan_flops) begin
      $display("scan_flops_in_chains %0d limit %0d FAIL", total, scan_flops);
      failures++;
    end else if (failures == 0) begin
      $display("scan_flops_in_chains %0d limit %0d pass", total, scan_flops);
    end
    $display("scan shift: %0d cycles of scan_clk at %.1f ns", cycles, SCAN_PERIOD_NS);
    if (failures > 0) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
