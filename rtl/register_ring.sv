// Node of the daisy-chained register ring.
// A packet is a command beat and a data beat on consecutive cycles, after at
// least one idle cycle. Every packet passes the node two cycles after it
// enters. A packet for this node that is not yet done is answered in place:
// the command beat leaves with done (and error for a bad access) set, and a
// read's data beat leaves with the register value. Beats that do not form a
// packet, such as the tail of a packet cut by a ring reset, are dropped.
module register_ring #(
  parameter logic [7:0] NODE_ID = 8'h01
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // register access
  output logic [15:0] register_address,
  output logic        register_write_access,
  output logic        register_write,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,
  input  logic        register_error
);

  // command beat fields
  localparam int WRITE_BIT = 31;
  localparam int DONE_BIT = 30;
  localparam int ERROR_BIT = 29;

  logic        input_was_valid;
  logic        input_is_command;
  logic        input_is_data;
  logic        stage_valid;
  logic        stage_is_command;
  logic [31:0] stage_data;
  logic        stage_hit;
  logic        stage_forward;

  // This flop has no reset: it samples the input in reset too, so that the
  // first cycle after release knows whether a packet was already running.
  always_ff @(posedge clk) begin
    input_was_valid <= ring_in_valid;
  end

  assign input_is_command = ring_in_valid && !input_was_valid;
  assign input_is_data = ring_in_valid && input_was_valid && stage_valid && stage_is_command;

  // input stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_is_command <= 1'b0;
    end else begin
      stage_valid <= input_is_command || input_is_data;
      stage_is_command <= input_is_command;
    end
  end

  always_ff @(posedge clk) begin
    if (input_is_command || input_is_data) begin
      stage_data <= ring_in_data;
    end
    if (input_is_command) begin
      register_address <= ring_in_data[15:0];
      register_write_access <= ring_in_data[WRITE_BIT];
    end
  end

  // A lone command beat is dropped with its missing data beat
  assign stage_forward = stage_valid && (!stage_is_command || input_is_data);

  // packet for this node, still to be answered
  logic command_hit;
  assign command_hit = stage_is_command && !stage_data[DONE_BIT] && stage_data[23:16] == NODE_ID;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_hit <= 1'b0;
    end else begin
      stage_hit <= command_hit && input_is_data;
    end
  end

  // the access takes place with the data beat
  assign register_write = stage_hit && register_write_access && !register_error;
  assign register_write_data = stage_data;

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= stage_forward;
      if (stage_forward) begin
        ring_out_data <= stage_data;
        if (command_hit) begin
          ring_out_data[DONE_BIT] <= 1'b1;
          ring_out_data[ERROR_BIT] <= register_error;
        end
        if (stage_hit && !register_write_access) begin
          ring_out_data <= register_error ? 32'd0 : register_read_data;
        end
      end
    end
  end

endmodule
