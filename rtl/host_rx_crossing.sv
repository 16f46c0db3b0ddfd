// Receive crossing from core_clk to host_clk.
// Beats go into two register files under Gray-coded pointers, with each beat's
// last flag and byte count in a flop column beside them and each frame's status
// in a descriptor FIFO written with its last beat. Both sides hold their
// pointers at zero while either domain is in reset, so the FIFO restarts empty.
module host_rx_crossing
  import offload_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  // core side
  input  logic         in_valid,
  input  stream_beat_t in_beat,
  output logic         in_ready,
  output logic         host_in_reset,
  output logic         event_rx_aborted,

  // host side
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_last,
  output rx_status_t   out_status,
  input  logic         out_ready,
  output logic         core_in_reset,
  input  logic         frame_aborted
);

  localparam int DEPTH = 64;
  localparam int FRAMES = 16;

  // A reset moves a pointer or the abort toggle to zero in one step, which is not a Gray
  // step. They pass through three stages and the peer's reset level through two, so the
  // other side sees the reset no later than the jump.
  localparam int POINTER_STAGES = 3;

  // flop column and descriptor FIFO, written on core_clk, read on host_clk
  logic [3:0]  beat_size [DEPTH];
  logic        beat_last [DEPTH];
  rx_status_t  descriptor [FRAMES];

  // peer resets
  logic host_rst_sync_n;
  logic core_rst_sync_n;

  synchronizer host_reset_sync (
    .clk (core_clk),
    .d   (host_rst_n),
    .q   (host_rst_sync_n)
  );

  synchronizer core_reset_sync (
    .clk (host_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  assign host_in_reset = !host_rst_sync_n;
  assign core_in_reset = !core_rst_sync_n;

  logic core_hold;
  logic host_hold;

  assign core_hold = !core_rst_n || !host_rst_sync_n;
  assign host_hold = !host_rst_n || !core_rst_sync_n;

  // core side pointers
  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [4:0] frame_write_pointer;
  logic [4:0] frame_write_gray;
  logic [6:0] read_gray_core;
  logic [4:0] frame_read_gray_core;
  logic       full;
  logic       frames_full;
  logic       push;
  logic [6:0] write_pointer_next;
  logic [4:0] frame_write_pointer_next;

  // host side pointers
  logic [6:0] read_pointer;
  logic [6:0] read_gray;
  logic [4:0] frame_read_pointer;
  logic [4:0] frame_read_gray;
  logic [6:0] write_gray_host;
  logic       empty;
  logic       pop;
  logic [6:0] read_pointer_next;
  logic [4:0] frame_read_pointer_next;

  synchronizer #(.WIDTH(7), .STAGES(POINTER_STAGES)) read_pointer_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  synchronizer #(.WIDTH(5), .STAGES(POINTER_STAGES)) frame_read_pointer_sync (
    .clk (core_clk),
    .d   (frame_read_gray),
    .q   (frame_read_gray_core)
  );

  synchronizer #(.WIDTH(7), .STAGES(POINTER_STAGES)) write_pointer_sync (
    .clk (host_clk),
    .d   (write_gray),
    .q   (write_gray_host)
  );

  // write side
  assign full = write_gray == {~read_gray_core[6:5], read_gray_core[4:0]};
  assign frames_full = frame_write_gray == {~frame_read_gray_core[4:3], frame_read_gray_core[2:0]};
  assign in_ready = !core_hold && !full && !frames_full;
  assign push = in_valid && in_ready;
  assign write_pointer_next = write_pointer + 7'd1;
  assign frame_write_pointer_next = frame_write_pointer + 5'd1;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      write_pointer <= '0;
      write_gray <= '0;
      frame_write_pointer <= '0;
      frame_write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      if (in_beat.last) begin
        frame_write_pointer <= frame_write_pointer_next;
        frame_write_gray <= frame_write_pointer_next ^ (frame_write_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      beat_size[write_pointer[5:0]] <= 4'(in_beat.bytes - 5'd1);
      beat_last[write_pointer[5:0]] <= in_beat.last;
      if (in_beat.last) begin
        descriptor[frame_write_pointer[3:0]] <= in_beat.user;
      end
    end
  end

  regfile_64x64 data_low (
    .write_clk     (core_clk),
    .write_enable  (push),
    .write_address (write_pointer[5:0]),
    .write_data    (in_beat.data[63:0]),
    .read_clk      (host_clk),
    .read_enable   (pop),
    .read_address  (read_pointer[5:0]),
    .read_data     (out_data[63:0])
  );

  regfile_64x64 data_high (
    .write_clk     (core_clk),
    .write_enable  (push),
    .write_address (write_pointer[5:0]),
    .write_data    (in_beat.data[127:64]),
    .read_clk      (host_clk),
    .read_enable   (pop),
    .read_address  (read_pointer[5:0]),
    .read_data     (out_data[127:64])
  );

  // read side
  assign empty = read_gray == write_gray_host;
  assign pop = !host_hold && !empty && (!out_valid || out_ready);
  assign read_pointer_next = read_pointer + 7'd1;
  assign frame_read_pointer_next = frame_read_pointer + 5'd1;

  always_ff @(posedge host_clk) begin
    if (host_hold) begin
      read_pointer <= '0;
      read_gray <= '0;
      frame_read_pointer <= '0;
      frame_read_gray <= '0;
      out_valid <= 1'b0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      if (beat_last[read_pointer[5:0]]) begin
        frame_read_pointer <= frame_read_pointer_next;
        frame_read_gray <= frame_read_pointer_next ^ (frame_read_pointer_next >> 1);
      end
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge host_clk) begin
    if (pop) begin
      out_last <= beat_last[read_pointer[5:0]];
      out_bytes <= {1'b0, beat_size[read_pointer[5:0]]} + 5'd1;
      if (beat_last[read_pointer[5:0]]) begin
        out_status <= descriptor[frame_read_pointer[3:0]];
      end else begin
        out_status <= '0;
      end
    end
  end

  // An aborted frame is reported only once the core is out of reset, so it is
  // counted after the clear that follows the reset which caused it.
  logic abort_pending;
  logic abort_toggle;
  logic abort_toggle_core;
  logic abort_seen;

  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      abort_pending <= 1'b0;
      abort_toggle <= 1'b0;
    end else if (frame_aborted) begin
      abort_pending <= 1'b1;
    end else if (abort_pending && core_rst_sync_n) begin
      abort_pending <= 1'b0;
      abort_toggle <= !abort_toggle;
    end
  end

  synchronizer #(.WIDTH(1), .STAGES(POINTER_STAGES)) abort_sync (
    .clk (core_clk),
    .d   (abort_toggle),
    .q   (abort_toggle_core)
  );

  // The tracking flop follows the host toggle while either side is in
  // reset, so no false event appears at release.
  always_ff @(posedge core_clk) begin
    abort_seen <= abort_toggle_core;
  end

  assign event_rx_aborted = !core_hold && (abort_toggle_core != abort_seen);

endmodule
