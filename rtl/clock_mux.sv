// Static clock select at a clock root, select = 1 gives clk1
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // One AND-OR cell carries both clocks, so the tree starts at a single known
  // pin. The select is a static mode input and never switches under a running clock.
  AO22x2_ASAP7_75t_R mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
