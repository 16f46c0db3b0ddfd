// Host transmit stream on host_clk.
// We register the AXI4-Stream, count each frame's bytes and write the beats
// into host_tx_crossing, with the frame's request on its first beat. While the
// core side is in reset tready is low, and the frame that the reset cut is
// dropped up to its tlast once the core is back; a frame over 8192 bytes, or
// one ending on a beat with no byte kept, is cut with an abort beat (last with
// zero bytes). Every cut frame is counted once.
module host_tx_stream
  import offload_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // host DMA
  input  logic [127:0]              host_tx_tdata,
  input  logic [15:0]               host_tx_tkeep,
  input  logic                      host_tx_tlast,
  /* verilator lint_off UNUSEDSIGNAL */ // reserved bits
  input  logic [7:0]                host_tx_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      host_tx_tvalid,
  output logic                      host_tx_tready,

  // host side of host_tx_crossing
  input  logic                      crossing_room,
  input  logic                      core_in_reset,
  output logic                      write_valid,
  output logic [127:0]              write_data,
  output logic [4:0]                write_bytes,
  output logic                      write_last,
  output logic                      write_first,
  output logic [5:0]                write_request,

  // status
  output logic [HOST_DROP_BITS-1:0] dropped_gray
);

  localparam logic [13:0] MAX_FRAME_BYTES = 14'd8192;

  // input registers
  logic         in_valid;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic [5:0]   in_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= host_tx_tvalid && host_tx_tready;
    end
  end

  // in_valid qualifies the beat, so the port registers load in every cycle and tvalid
  // drives no enable
  always_ff @(posedge clk) begin
    in_data <= host_tx_tdata;
    in_keep <= host_tx_tkeep;
    in_last <= host_tx_tlast;
    in_user <= host_tx_tuser[5:0];
  end

  // tready
  // We need room for three beats: the input register, the beat taken now and the
  // one taken in the cycle before tready can fall. The crossing leaves four.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_tx_tready <= 1'b0;
    end else begin
      host_tx_tready <= crossing_room && !core_in_reset;
    end
  end

  // byte count
  logic        in_frame;
  logic        dropping;
  logic [13:0] byte_count;
  logic [4:0]  beat_bytes;
  logic        too_long;
  logic        empty_end;
  logic        beat_aborts;
  logic        newly_cut;
  logic [4:0]  in_kept;

  always_comb begin
    in_kept = '0;
    for (int i = 0; i < 16; i++) begin
      in_kept = in_kept + {4'd0, in_keep[i]};
    end
  end

  assign beat_bytes = in_last ? in_kept : 5'd16;
  // Every beat before the current one carried 16 bytes, so the count only adds 16, and
  // the frame runs over 8192 bytes exactly when 8192 are in already.
  assign too_long = in_frame && byte_count >= MAX_FRAME_BYTES;
  assign empty_end = in_last && in_kept == 5'd0;
  assign beat_aborts = in_valid && !dropping && !core_in_reset && (too_long || empty_end);

  // A frame is cut by an abort, by a core reset at one of its beats, or by a
  // core reset while it is open with no beat in the input register.
  assign newly_cut = !dropping && ((in_valid && (core_in_reset || too_long || empty_end))
                                   || (!in_valid && core_in_reset && in_frame));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      byte_count <= '0;
    end else if (in_valid) begin
      in_frame <= !in_last;
      dropping <= (dropping || newly_cut) && !in_last;
      byte_count <= (in_frame ? byte_count : 14'd0) + 14'd16;
    end else begin
      dropping <= dropping || newly_cut;
    end
  end

  // crossing write
  // The input register drives the crossing directly, and the crossing's own write is
  // the second register stage.
  assign write_valid = in_valid && !dropping && !core_in_reset;
  assign write_data = in_data;
  assign write_bytes = beat_aborts ? 5'd0 : beat_bytes;
  assign write_last = in_last || beat_aborts;
  assign write_first = !in_frame;
  assign write_request = in_user[5:0];

  // dropped frames
  // The count leaves in Gray code so that the ring side can sample it through a synchronizer.
  logic [HOST_DROP_BITS-1:0] dropped_count;
  logic [HOST_DROP_BITS-1:0] dropped_next;
  logic                      cut_seen;

  assign dropped_next = dropped_count + {{(HOST_DROP_BITS-1){1'b0}}, cut_seen};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_seen <= 1'b0;
      dropped_count <= '0;
      dropped_gray <= '0;
    end else begin
      cut_seen <= newly_cut;
      dropped_count <= dropped_next;
      dropped_gray <= dropped_next ^ (dropped_next >> 1);
    end
  end

endmodule
