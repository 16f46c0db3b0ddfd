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

  // Test mode passes the port straight through so reset stays controllable
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
