// Transmit crossing from host_clk to core_clk.
// Beats go into two register files side by side under Gray-coded pointers, and a
// flop column beside them holds each beat's last flag, so the core side streams a
// frame of any length without waiting for its end. Each frame has a descriptor in
// flops with its request, written with the first beat, and the byte count of its
// last beat, written with that beat; the core side frees it after the last beat.
// The register file output is the core side's output stage, backed by one skid entry,
// so that the next read never waits for tx_ingest's ready in the same cycle. Both sides
// hold their pointers at zero while either domain is in reset.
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
  // Every beat but a frame's last carries 16 bytes, so only the last beat's count is kept,
  // in the frame's descriptor.
  logic       column_last [64];
  logic [5:0] descriptor [DESCRIPTORS];
  logic [4:0] descriptor_bytes [DESCRIPTORS];
  logic [3:0] frame_descriptor;
  logic [3:0] last_descriptor;

  assign last_descriptor = write_first ? descriptor_write_pointer[3:0] : frame_descriptor;

  always_ff @(posedge host_clk) begin
    if (write_enable) begin
      column_last[write_pointer[5:0]] <= write_last;
      if (write_first) begin
        descriptor[descriptor_write_pointer[3:0]] <= write_request;
        frame_descriptor <= descriptor_write_pointer[3:0];
      end
      if (write_last) begin
        descriptor_bytes[last_descriptor] <= write_bytes;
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

  // We register the read pointers in binary ahead of the room check. A pointer seen a
  // cycle late only makes the room smaller.
  always_ff @(posedge host_clk) begin
    for (int i = 0; i < 7; i++) begin
      read_binary_host[i] <= ^(read_gray_host >> i);
    end
    for (int i = 0; i < 5; i++) begin
      descriptor_read_binary_host[i] <= ^(descriptor_read_gray_host >> i);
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

  // descriptor prefetch
  // Up to three frames' requests wait in core flops, read from the descriptor flops once
  // the synchronized write pointer shows them. The head is the request of the frame being
  // read. Each read copies it beside the beat, and the read of the frame's last beat takes
  // it off, so tx_ingest's ready reaches no flop of the queue. A descriptor slot is freed
  // only after its frame's last beat is read, since that read takes the byte count from
  // the slot.
  localparam int REQUESTS = 3;

  logic [4:0] fetch_pointer;
  logic [4:0] fetch_gray;
  logic [4:0] fetch_next;
  logic       fetch;
  logic [1:0] requests_held;
  logic [5:0] request_queue [REQUESTS];
  logic [5:0] fetched_request;
  logic       request_pop;
  logic       out_valid;
  logic       out_last;

  assign fetch_next = fetch_pointer + 5'd1;
  assign fetch = !core_hold && descriptor_write_gray_core != fetch_gray && requests_held != 2'(REQUESTS);
  assign fetched_request = descriptor[fetch_pointer[3:0]];

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      fetch_pointer <= '0;
      fetch_gray <= '0;
      requests_held <= '0;
    end else begin
      if (fetch) begin
        fetch_pointer <= fetch_next;
        fetch_gray <= fetch_next ^ (fetch_next >> 1);
      end
      requests_held <= requests_held - 2'(request_pop) + 2'(fetch);
    end
  end

  // The queue shifts on a pop, and a fetched request goes to the first free place after it.
  // Both outcomes come from flops, and the pop only picks one.
  logic [5:0] request_stay [REQUESTS];
  logic [5:0] request_shift [REQUESTS];

  always_comb begin
    for (int k = 0; k < REQUESTS; k++) begin
      request_stay[k] = (fetch && 2'(k) == requests_held) ? fetched_request : request_queue[k];
      request_shift[k] = request_queue[k];
      if (k + 1 < REQUESTS && 2'(k + 1) < requests_held) begin
        request_shift[k] = request_queue[(k + 1) % REQUESTS];
      end else if (fetch && 2'(k + 1) == requests_held) begin
        request_shift[k] = fetched_request;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < REQUESTS; k++) begin
      request_queue[k] <= request_pop ? request_shift[k] : request_stay[k];
    end
  end

  // read issue
  // The register file holds its output until the next read. A read goes in whenever the
  // skid entry is empty, and a beat still on offer at that edge moves into the skid entry,
  // so the read decision comes from flops alone and tx_ingest's ready only steers the two
  // output registers. The skid entry is offered first, since it holds the older beat. A
  // frame's first beat is read only when its request is in the queue.
  logic [4:0] descriptor_read_pointer;
  logic [6:0] read_pointer_next;
  logic [4:0] descriptor_read_next;
  logic       beats_waiting;
  logic       request_ready;
  logic       frame_start;
  logic       read_last;
  logic [4:0] out_bytes;
  logic       skid_valid;
  logic       skid_last;
  logic [4:0] skid_bytes;
  logic [127:0] skid_data;
  logic [5:0] out_user;
  logic [5:0] skid_user;
  logic       out_taken;
  logic       skid_taken;

  assign read_pointer_next = read_pointer + 7'd1;
  assign descriptor_read_next = descriptor_read_pointer + 5'd1;
  assign beats_waiting = write_gray_core != read_pointer_gray;
  assign request_ready = requests_held != 2'd0;
  assign read_enable = !core_hold && beats_waiting && !skid_valid && (!frame_start || request_ready);

  // The last flag of the beat at the read pointer is looked up a cycle ahead, at the pointer
  // that the next cycle will hold, so that the queue pop and the descriptor free start from a
  // flop. A beat is read only once the synchronized write pointer shows it, three core edges
  // after its host write, so the lookup one edge ahead of the read finds its flag written and
  // stable; the host writes the slot again only after it sees the read.
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      read_last <= column_last[0];
    end else if (read_enable) begin
      read_last <= column_last[read_pointer_next[5:0]];
    end else begin
      read_last <= column_last[read_pointer[5:0]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      assert (read_last == column_last[read_pointer[5:0]])
        else $error("host_tx_crossing: last flag looked up ahead is %0d, slot %0d holds %0d",
                    read_last, read_pointer[5:0], column_last[read_pointer[5:0]]);
    end
  end
  assign out_taken = out_valid && !skid_valid && beat_ready;
  assign skid_taken = skid_valid && beat_ready;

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
      frame_start <= read_last;
      if (read_last) begin
        descriptor_read_pointer <= descriptor_read_next;
        descriptor_read_gray <= descriptor_read_next ^ (descriptor_read_next >> 1);
      end
    end
  end

  // output stage
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      out_valid <= 1'b0;
    end else if (read_enable) begin
      out_valid <= 1'b1;
    end else if (out_taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      out_bytes <= read_last ? descriptor_bytes[descriptor_read_pointer[3:0]] : 5'd16;
      out_last <= read_last;
      out_user <= request_queue[0];
    end
  end

  // skid entry
  // Its data loads in every cycle in which it is empty, and skid_valid says whether a
  // beat was kept.
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !skid_taken;
    end else begin
      skid_valid <= read_enable && out_valid && !out_taken;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!skid_valid) begin
      skid_data <= {read_high, read_low};
      skid_bytes <= out_bytes;
      skid_last <= out_last;
      skid_user <= out_user;
    end
  end

  assign request_pop = read_enable && read_last;

  assign beat_valid = skid_valid || out_valid;
  assign beat.data = skid_valid ? skid_data : {read_high, read_low};
  assign beat.bytes = skid_valid ? skid_bytes : out_bytes;
  assign beat.last = skid_valid ? skid_last : out_last;
  assign beat.user = {2'b00, skid_valid ? skid_user : out_user};

endmodule
