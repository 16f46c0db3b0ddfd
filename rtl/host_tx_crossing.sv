// Transmit crossing from host_clk to core_clk.
// Beats go into two register files side by side under Gray-coded pointers, and
// a flop column beside them holds each beat's last flag and byte count, so the
// core side streams a frame of any length without waiting for its end. Each
// frame's request goes into a descriptor FIFO in flops with the first beat, and
// the core side takes it with that beat. Both sides hold their pointers at
// zero while either domain is in reset.
module host_tx_crossing
  import offload_pkg::*;
(
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  // host side
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [4:0]   write_bytes,
  input  logic         write_last,
  input  logic         write_first,
  input  logic [5:0]   write_request,
  output logic         write_room,
  output logic         core_in_reset,

  // core side
  output logic         beat_valid,
  output stream_beat_t beat,
  input  logic         beat_ready,
  output logic         host_in_reset
);

  localparam int DESCRIPTORS = 16;
  localparam int QUEUE = 3;

  // Pointers pass through three stages and the peer's reset through two, so
  // that a side sees the peer in reset no later than the jump of the peer's
  // pointer to zero, which is not a Gray step.
  localparam int POINTER_STAGES = 3;

  // ---------------------------------------------------------------------------
  // host side
  // ---------------------------------------------------------------------------

  logic core_rst_n_host;

  synchronizer #(.WIDTH(1), .STAGES(2)) core_reset_sync (
    .clk (host_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_host)
  );

  assign core_in_reset = !core_rst_n_host;

  logic host_hold;
  logic write_enable;

  assign host_hold = !host_rst_n || core_in_reset;
  assign write_enable = write_valid && !host_hold;

  // write pointers
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_gray;
  logic [6:0] write_pointer_next;
  logic [4:0] descriptor_write_pointer;
  logic [4:0] descriptor_write_gray;
  logic [4:0] descriptor_write_next;

  assign write_pointer_next = write_pointer + 7'd1;
  assign descriptor_write_next = descriptor_write_pointer + 5'd1;

  always_ff @(posedge host_clk) begin
    if (host_hold) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      descriptor_write_pointer <= '0;
      descriptor_write_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      if (write_first) begin
        descriptor_write_pointer <= descriptor_write_next;
        descriptor_write_gray <= descriptor_write_next ^ (descriptor_write_next >> 1);
      end
    end
  end

  // flop column and descriptors
  logic       column_last [64];
  logic [4:0] column_bytes [64];
  logic [5:0] descriptor [DESCRIPTORS];

  always_ff @(posedge host_clk) begin
    if (write_enable) begin
      column_last[write_pointer[5:0]] <= write_last;
      column_bytes[write_pointer[5:0]] <= write_bytes;
      if (write_first) begin
        descriptor[descriptor_write_pointer[3:0]] <= write_request;
      end
    end
  end

  // register files
  logic        read_enable;
  logic [6:0]  read_pointer;
  logic [63:0] read_low;
  logic [63:0] read_high;

  regfile_64x64 data_low (
    .write_clk     (host_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    (write_data[63:0]),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_low)
  );

  regfile_64x64 data_high (
    .write_clk     (host_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    (write_data[127:64]),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_high)
  );

  // room
  logic [6:0] read_pointer_gray;
  logic [4:0] descriptor_read_gray;
  logic [6:0] read_gray_host;
  logic [4:0] descriptor_read_gray_host;
  logic [6:0] read_binary_host;
  logic [4:0] descriptor_read_binary_host;
  logic [6:0] beats_used;
  logic [4:0] descriptors_used;

  synchronizer #(.WIDTH(7), .STAGES(POINTER_STAGES)) read_pointer_sync (
    .clk (host_clk),
    .d   (read_pointer_gray),
    .q   (read_gray_host)
  );

  synchronizer #(.WIDTH(5), .STAGES(POINTER_STAGES)) descriptor_read_sync (
    .clk (host_clk),
    .d   (descriptor_read_gray),
    .q   (descriptor_read_gray_host)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_binary_host[i] = ^(read_gray_host >> i);
    end
    for (int i = 0; i < 5; i++) begin
      descriptor_read_binary_host[i] = ^(descriptor_read_gray_host >> i);
    end
  end

  assign beats_used = write_pointer - read_binary_host;
  assign descriptors_used = descriptor_write_pointer - descriptor_read_binary_host;

  // host_tx_stream keeps four beats and four descriptors in hand
  assign write_room = !host_hold && beats_used <= 7'd60 && descriptors_used <= 5'd12;

  // ---------------------------------------------------------------------------
  // core side
  // ---------------------------------------------------------------------------

  logic host_rst_n_core;

  synchronizer #(.WIDTH(1), .STAGES(2)) host_reset_sync (
    .clk (core_clk),
    .d   (host_rst_n),
    .q   (host_rst_n_core)
  );

  assign host_in_reset = !host_rst_n_core;

  logic core_hold;

  assign core_hold = !core_rst_n || host_in_reset;

  logic [6:0] write_gray_core;
  logic [4:0] descriptor_write_gray_core;

  synchronizer #(.WIDTH(7), .STAGES(POINTER_STAGES)) write_pointer_sync (
    .clk (core_clk),
    .d   (write_pointer_gray),
    .q   (write_gray_core)
  );

  synchronizer #(.WIDTH(5), .STAGES(POINTER_STAGES)) descriptor_write_sync (
    .clk (core_clk),
    .d   (descriptor_write_gray),
    .q   (descriptor_write_gray_core)
  );

  // read issue
  logic [4:0] descriptor_read_pointer;
  logic [6:0] read_pointer_next;
  logic [4:0] descriptor_read_next;
  logic       beats_waiting;
  logic       descriptor_waiting;
  logic       frame_start;
  logic [5:0] current_request;
  logic [5:0] issue_request;
  logic [1:0] queue_count;
  logic       in_flight;
  logic       room_ahead;

  assign read_pointer_next = read_pointer + 7'd1;
  assign descriptor_read_next = descriptor_read_pointer + 5'd1;
  assign beats_waiting = write_gray_core != read_pointer_gray;
  assign descriptor_waiting = descriptor_write_gray_core != descriptor_read_gray;
  assign room_ahead = ({1'b0, queue_count} + {2'd0, in_flight}) < 3'(QUEUE);
  assign read_enable = !core_hold && beats_waiting && room_ahead && (!frame_start || descriptor_waiting);
  assign issue_request = frame_start ? descriptor[descriptor_read_pointer[3:0]] : current_request;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      descriptor_read_pointer <= '0;
      descriptor_read_gray <= '0;
      frame_start <= 1'b1;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      frame_start <= column_last[read_pointer[5:0]];
      if (frame_start) begin
        descriptor_read_pointer <= descriptor_read_next;
        descriptor_read_gray <= descriptor_read_next ^ (descriptor_read_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      current_request <= issue_request;
    end
  end

  // read in flight
  logic [4:0] flight_bytes;
  logic       flight_last;
  logic [5:0] flight_request;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= read_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      flight_bytes <= column_bytes[read_pointer[5:0]];
      flight_last <= column_last[read_pointer[5:0]];
      flight_request <= issue_request;
    end
  end

  // output queue
  stream_beat_t queue [QUEUE];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic         queue_pop;

  assign beat_valid = queue_count != 2'd0;
  assign beat = queue[queue_head];
  assign queue_pop = beat_valid && beat_ready;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (in_flight) begin
        queue_tail <= (queue_tail == 2'(QUEUE - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 2'(QUEUE - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + {1'b0, in_flight} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_flight) begin
      queue[queue_tail].data <= {read_high, read_low};
      queue[queue_tail].bytes <= flight_bytes;
      queue[queue_tail].last <= flight_last;
      queue[queue_tail].user <= {2'b00, flight_request};
    end
  end

endmodule
