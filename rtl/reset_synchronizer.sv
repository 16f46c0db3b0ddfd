// Active-low reset, asserted at once and released after two clock edges
module reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // These two flops are the only asynchronous resets in the design.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Test mode passes the port straight through so reset stays controllable. The select is
  // one AND-OR cell, as at the clock roots: with test_mode held at 0 the port's term is off,
  // so no timing arc runs from the port through the select to the reset's loads in func.
  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  AO22x2_ASAP7_75t_R bypass (
    .A1 (rst_in_n),
    .A2 (test_mode),
    .B1 (stage[1]),
    .B2 (test_mode_n),
    .Y  (rst_out_n)
  );

endmodule
