// Clock roots and reset synchronizers of the three functional domains
module clock_reset (
  input  logic core_clk,
  input  logic host_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic host_rst_n,
  input  logic ring_rst_n,
  output logic core_root_clk,
  output logic host_root_clk,
  output logic ring_root_clk,
  output logic core_sync_rst_n,
  output logic host_sync_rst_n,
  output logic ring_sync_rst_n
);

  // clock roots, scan_clk in test mode
  clock_mux core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_root_clk)
  );

  clock_mux host_clock_mux (
    .clk0    (host_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (host_root_clk)
  );

  clock_mux ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_root_clk)
  );

  // resets
  reset_synchronizer core_reset_sync (
    .clk       (core_root_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_rst_n)
  );

  reset_synchronizer host_reset_sync (
    .clk       (host_root_clk),
    .rst_in_n  (host_rst_n),
    .test_mode (test_mode),
    .rst_out_n (host_sync_rst_n)
  );

  reset_synchronizer ring_reset_sync (
    .clk       (ring_root_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_sync_rst_n)
  );

endmodule
