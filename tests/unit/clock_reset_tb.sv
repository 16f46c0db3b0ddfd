// Unit test of clock_reset: clock selection, reset assertion, release and bypass
`timescale 1ps/1ps
module clock_reset_tb;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_root_clk;
  logic host_root_clk;
  logic ring_root_clk;
  logic core_sync_rst_n;
  logic host_sync_rst_n;
  logic ring_sync_rst_n;

  always #391 core_clk = !core_clk;
  always #385 host_clk = !host_clk;
  always #2500 ring_clk = !ring_clk;
  always #5000 scan_clk = !scan_clk;

  clock_reset dut (.*);

  int errors = 0;

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // count root edges against their sources
  int core_edges = 0;
  int ring_edges = 0;
  int scan_edges = 0;
  always @(posedge core_root_clk) core_edges++;
  always @(posedge ring_root_clk) ring_edges++;
  always @(posedge scan_clk) scan_edges++;

  // release takes exactly two edges of the domain clock
  task automatic release_and_count(output int edges);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    edges = 0;
    while (!core_sync_rst_n) begin
      @(posedge core_root_clk);
      #1;
      edges++;
    end
  endtask

  initial begin
    int edges;
    int start;

    // functional mode
    repeat (10) @(posedge ring_clk);
    check(!core_sync_rst_n && !host_sync_rst_n && !ring_sync_rst_n, "resets not asserted");
    release_and_count(edges);
    check(edges == 2, $sformatf("core reset released after %0d edges", edges));
    host_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    check(host_sync_rst_n && ring_sync_rst_n, "host or ring reset not released");

    start = core_edges;
    repeat (10) @(posedge ring_clk);
    check(core_edges - start >= 63 && core_edges - start <= 65, $sformatf("core root has %0d edges in 10 ring cycles", core_edges - start));

    // assertion is immediate, without a clock edge
    @(negedge core_clk);
    #100;
    core_rst_n = 1'b0;
    #1;
    check(!core_sync_rst_n, "core reset assertion waited for a clock");
    release_and_count(edges);

    // test mode: scan_clk at every root, resets follow the ports
    test_mode = 1'b1;
    start = ring_edges;
    edges = scan_edges;
    repeat (20) @(posedge scan_clk);
    check(ring_edges - start == scan_edges - edges, "ring root does not follow scan_clk");
    ring_rst_n = 1'b0;
    #1;
    check(!ring_sync_rst_n, "ring reset not bypassed in test mode");
    ring_rst_n = 1'b1;
    #1;
    check(ring_sync_rst_n, "ring reset release not bypassed in test mode");

    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("PASS clock_reset_tb");
    end else begin
      $display("FAIL clock_reset_tb");
    end
    $finish;
  end

endmodule
