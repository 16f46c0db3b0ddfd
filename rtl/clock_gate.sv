// Clock gate on the kit's integrated gating cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The cell is instantiated rather than described as a latch and an AND, so
  // that the tree builder and timing see an integrated gate with its own checks.
  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
