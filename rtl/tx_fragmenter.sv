// Transmit fragmenter for one USB4 port.
// Staged frames wait in eight slots ordered by age. At each fragment boundary
// the scheduler takes the oldest slot whose ring holds a credit, so a frame
// whose ring runs dry mid-frame waits while others pass, and its fragments
// later interleave with theirs (the receiver keys frames by ring and frame ID).
// A fetcher reads each scheduled fragment's words from the staging buffer and
// frees pages behind it, and the sender puts out the header beat and the
// payload with the checksum patched in. A ring with frames waiting and no
// credit for tx_ring_timeout ticks is timed out: its slots are discarded and
// tx_ingest drops its new frames until a credit comes.
module tx_fragmenter
  import offload_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  /* verilator lint_off UNUSEDSIGNAL */ // receive and ingest fields of the configuration
  input  core_config_t            core_config,
  /* verilator lint_on UNUSEDSIGNAL */

  // tx_ingest
  input  logic                    frame_valid,
  input  tx_frame_t               frame,
  output logic                    frame_retired,
  output logic                    frame_discarded,
  output logic                    page_free_valid,
  output logic [TX_PAGE_BITS-1:0] page_free_page,
  output logic [15:0]             ring_timed_out,

  // staging_buffer
  output logic                    read_valid,
  output logic [TX_PAGE_BITS-1:0] read_page,
  output logic [3:0]              read_word,
  input  logic                    read_grant,
  input  logic                    data_valid,
  input  logic [127:0]            data,
  output logic [TX_PAGE_BITS-1:0] link_read_page,
  input  logic [TX_PAGE_BITS-1:0] link_read_next,

  // USB4 transmit port
  output logic                    usb_tx_valid,
  output logic [63:0]             usb_tx_data,
  output logic                    usb_tx_last,
  output logic [3:0]              usb_tx_ring,
  input  logic                    usb_tx_credit_valid,
  input  logic [3:0]              usb_tx_credit_ring,

  // events
  output logic                    event_frames,
  output logic                    event_fragments
);

  localparam int SLOTS = TX_FRAME_SLOTS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COMMANDS = 4;
  localparam int WORDS = 4;

  // ---------------------------------------------------------------------------
  // slots
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]        slot_valid;
  tx_frame_t               slot_frame [SLOTS];
  logic [SLOTS-1:0]        slot_issued;
  logic [6:0]              slot_index [SLOTS];
  logic [13:0]             slot_offset [SLOTS];
  logic [TX_PAGE_BITS-1:0] slot_page [SLOTS];
  logic [SLOTS-1:0]        older [SLOTS];
  logic [SLOTS-1:0]        new_slot;
  logic [SLOTS-1:0]        retire;

  // older[i][j]: slot i holds an older frame than slot j
  always_comb begin
    new_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        new_slot = SLOTS'(1) << s;
      end
    end
    if (!frame_valid) begin
      new_slot = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~retire) | new_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (new_slot[s]) begin
        slot_frame[s] <= frame;
        for (int o = 0; o < SLOTS; o++) begin
          older[s][o] <= 1'b0;
          older[o][s] <= (o != s);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // credits and ring timeouts
  // ---------------------------------------------------------------------------

  logic       credit_in_valid;
  logic [3:0] credit_in_ring;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_valid <= 1'b0;
    end else begin
      credit_in_valid <= usb_tx_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_in_ring <= usb_tx_credit_ring;
  end

  logic [7:0]       credit [16];
  logic [15:0]      has_credit;
  logic [15:0]      credit_arrival;
  logic [15:0]      credit_taken;
  logic [SLOTS-1:0] waiting;
  logic [15:0]      ring_waiting;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      has_credit[r] = credit[r] != 8'd0;
      credit_arrival[r] = credit_in_valid && credit_in_ring == 4'(r);
    end
    for (int s = 0; s < SLOTS; s++) begin
      waiting[s] = slot_valid[s] && !slot_issued[s];
    end
    ring_waiting = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (waiting[s]) begin
        ring_waiting[slot_frame[s].ring] = 1'b1;
      end
    end
  end

  // credit counts saturate at 255
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 16; r++) begin
        credit[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 16; r++) begin
        credit[r] <= credit[r]
                     + {7'd0, credit_arrival[r] && credit[r] != 8'hff}
                     - {7'd0, credit_taken[r]};
      end
    end
  end

  // timeout ticks of 1024 cycles
  logic [9:0] tick_count;
  logic       tick;
  logic [7:0] ring_timer [16];

  assign tick = &tick_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 10'd1;
    end
  end

  // A ring times out after between tx_ring_timeout - 1 and tx_ring_timeout
  // ticks with a frame waiting and no credit, and stays so until a credit
  // arrives. Zero turns the timeout off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_timed_out <= '0;
      for (int r = 0; r < 16; r++) begin
        ring_timer[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 16; r++) begin
        if (credit_arrival[r]) begin
          ring_timer[r] <= '0;
          ring_timed_out[r] <= 1'b0;
        end else if (has_credit[r] || !ring_waiting[r]) begin
          ring_timer[r] <= '0;
        end else begin
          if (tick && ring_timer[r] != 8'hff) begin
            ring_timer[r] <= ring_timer[r] + 8'd1;
          end
          if (core_config.tx_ring_timeout != 8'd0 && ring_timer[r] >= core_config.tx_ring_timeout) begin
            ring_timed_out[r] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // scheduler
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] send_ok;
  logic [SLOTS-1:0] discard_ok;
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] pick;
  logic             any_discard;
  logic             schedule;
  logic             command_room;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      send_ok[s] = waiting[s] && has_credit[slot_frame[s].ring] && core_config.tx_enable;
      discard_ok[s] = waiting[s] && ring_timed_out[slot_frame[s].ring];
    end
    any_discard = |discard_ok;
    candidates = any_discard ? discard_ok : send_ok;
    for (int s = 0; s < SLOTS; s++) begin
      pick[s] = candidates[s];
      for (int o = 0; o < SLOTS; o++) begin
        if (o != s && candidates[o] && older[o][s]) begin
          pick[s] = 1'b0;
        end
      end
    end
  end

  assign schedule = command_room && |candidates;

  // selected slot
  logic [SLOT_BITS-1:0] pick_slot;
  logic [3:0]           pick_ring;
  logic [5:0]           pick_index;
  logic [13:0]          pick_offset;
  logic [13:0]          pick_length;
  logic [8:0]           pick_size;
  logic                 pick_last;
  logic [SLOTS-1:0]     slot_last;

  always_comb begin
    pick_slot = '0;
    pick_ring = '0;
    pick_index = '0;
    pick_offset = '0;
    pick_length = '0;
    pick_size = '0;
    pick_last = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_last[s] = slot_index[s] + 7'd1 == slot_frame[s].count;
      if (pick[s]) begin
        pick_slot = SLOT_BITS'(s);
        pick_ring = slot_frame[s].ring;
        pick_index = slot_index[s][5:0];
        pick_offset = slot_offset[s];
        pick_length = slot_frame[s].frame_length;
        pick_size = slot_frame[s].fragment_size;
        pick_last = slot_last[s];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      credit_taken[r] = schedule && !any_discard && pick_ring == 4'(r);
    end
  end

  // cursor of each slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (new_slot[s]) begin
        slot_issued[s] <= 1'b0;
        slot_index[s] <= '0;
        slot_offset[s] <= '0;
      end else if (schedule && pick[s]) begin
        if (any_discard) begin
          slot_issued[s] <= 1'b1;
        end else begin
          slot_issued[s] <= slot_last[s];
          slot_index[s] <= slot_index[s] + 7'd1;
          slot_offset[s] <= slot_offset[s] + {5'd0, slot_frame[s].fragment_size};
        end
      end
    end
  end

  // command build
  logic                 build_valid;
  logic [SLOT_BITS-1:0] build_slot;
  logic                 build_discard;
  logic [5:0]           build_index;
  logic [13:0]          build_offset;
  logic [13:0]          build_length;
  logic [8:0]           build_size;
  logic                 build_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= schedule;
    end
  end

  always_ff @(posedge clk) begin
    if (schedule) begin
      build_slot <= pick_slot;
      build_discard <= any_discard;
      build_index <= pick_index;
      build_offset <= pick_offset;
      build_length <= pick_length;
      build_size <= pick_size;
      build_last <= pick_last;
    end
  end

  // ---------------------------------------------------------------------------
  // command FIFO, read by the fetcher and then by the sender
  // ---------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] command_slot [COMMANDS];
  logic                 command_discard [COMMANDS];
  logic                 command_last [COMMANDS];
  logic [5:0]           command_index [COMMANDS];
  logic [13:0]          command_offset [COMMANDS];
  logic [13:0]          command_length [COMMANDS];
  logic [2:0]           command_write;
  logic [2:0]           command_fetch;
  logic [2:0]           command_send;
  logic                 fetch_done;
  logic                 send_done;
  logic [2:0]           commands_held;

  assign commands_held = command_write - command_send;
  assign command_room = {1'b0, commands_held} + {3'd0, build_valid} < 4'(COMMANDS);

  always_ff @(posedge clk) begin
    if (build_valid) begin
      command_slot[command_write[1:0]] <= build_slot;
      command_discard[command_write[1:0]] <= build_discard;
      command_last[command_write[1:0]] <= build_last;
      command_index[command_write[1:0]] <= build_index;
      command_offset[command_write[1:0]] <= build_offset;
      if (build_discard || build_last) begin
        command_length[command_write[1:0]] <= build_length - build_offset;
      end else begin
        command_length[command_write[1:0]] <= {5'd0, build_size};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write <= '0;
      command_fetch <= '0;
      command_send <= '0;
    end else begin
      if (build_valid) begin
        command_write <= command_write + 3'd1;
      end
      if (fetch_done) begin
        command_fetch <= command_fetch + 3'd1;
      end
      if (send_done) begin
        command_send <= command_send + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // fetcher
  // ---------------------------------------------------------------------------

  logic                    fetch_active;
  logic                    fetch_load;
  logic [SLOT_BITS-1:0]    fetch_slot;
  logic                    fetch_discard;
  logic                    fetch_last;
  logic [TX_PAGE_BITS-1:0] fetch_page;
  logic [9:0]              fetch_word;
  logic [9:0]              fetch_end_word;
  logic [5:0]              fetch_page_index;
  logic [5:0]              fetch_end_page;
  logic [7:0]              fetch_next_offset;
  logic [13:0]             load_end;
  logic [13:4]             load_final;
  logic [2:0]              words_held;
  logic                    grant_delay1;
  logic                    grant_delay2;
  logic                    fetch_step_end;

  assign fetch_load = !fetch_active && command_fetch != command_write;
  assign load_end = command_offset[command_fetch[1:0]] + command_length[command_fetch[1:0]];
  assign load_final = load_end[13:4] - {9'd0, load_end[3:0] == 4'd0};

  // reads are counted from grant until the word leaves the FIFO
  assign read_valid = fetch_active && !fetch_discard
                      && {1'b0, words_held} + {3'd0, grant_delay1} + {3'd0, grant_delay2} < 4'(WORDS);
  assign read_page = fetch_page;
  assign read_word = fetch_word[3:0];
  assign link_read_page = fetch_page;

  assign fetch_step_end = fetch_discard ? fetch_page_index == fetch_end_page : fetch_word == fetch_end_word;
  assign fetch_done = fetch_active && (fetch_discard || read_grant) && fetch_step_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
    end else if (fetch_load) begin
      fetch_active <= 1'b1;
    end else if (fetch_done) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_slot <= command_slot[command_fetch[1:0]];
      fetch_discard <= command_discard[command_fetch[1:0]];
      fetch_last <= command_last[command_fetch[1:0]];
      fetch_page <= slot_page[command_slot[command_fetch[1:0]]];
      fetch_word <= command_offset[command_fetch[1:0]][13:4];
      fetch_page_index <= command_offset[command_fetch[1:0]][13:8];
      fetch_end_word <= load_final[13:4];
      fetch_end_page <= load_final[13:8];
      fetch_next_offset <= load_end[7:0];
    end else if (fetch_active && fetch_discard) begin
      fetch_page <= link_read_next;
      fetch_page_index <= fetch_page_index + 6'd1;
    end else if (read_grant) begin
      fetch_word <= fetch_word + 10'd1;
      if (fetch_word[3:0] == 4'd15) begin
        fetch_page <= link_read_next;
      end
    end
  end

  // Pages are freed once their last word is read: at a page end, at the end
  // of the frame, and along the remaining pages of a discarded frame. A page
  // whose end is shared with the next fragment stays until that one reads it.
  logic page_done;

  always_comb begin
    page_done = 1'b0;
    if (fetch_active && fetch_discard) begin
      page_done = 1'b1;
    end else if (read_grant) begin
      if (fetch_step_end) begin
        page_done = fetch_last || fetch_next_offset[7:0] == 8'd0;
      end else begin
        page_done = fetch_word[3:0] == 4'd15;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_free_valid <= 1'b0;
    end else begin
      page_free_valid <= page_done;
    end
  end

  always_ff @(posedge clk) begin
    page_free_page <= fetch_page;
  end

  // page of each slot's next fragment
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (new_slot[s]) begin
        slot_page[s] <= frame.first_page;
      end else if (fetch_done && !fetch_discard && fetch_slot == SLOT_BITS'(s)) begin
        slot_page[s] <= (fetch_next_offset[7:0] == 8'd0) ? link_read_next : fetch_page;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // word FIFO
  // ---------------------------------------------------------------------------

  logic [127:0] word_data [WORDS];
  logic [1:0]   word_head;
  logic [1:0]   word_tail;
  logic         word_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_delay1 <= 1'b0;
      grant_delay2 <= 1'b0;
      word_head <= '0;
      word_tail <= '0;
      words_held <= '0;
    end else begin
      grant_delay1 <= read_grant;
      grant_delay2 <= grant_delay1;
      if (data_valid) begin
        word_tail <= word_tail + 2'd1;
      end
      if (word_pop) begin
        word_head <= word_head + 2'd1;
      end
      words_held <= words_held + {2'd0, data_valid} - {2'd0, word_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      word_data[word_tail] <= data;
    end
  end

  // ---------------------------------------------------------------------------
  // sender
  // ---------------------------------------------------------------------------

  logic                 sending;
  logic [SLOT_BITS-1:0] send_slot;
  logic                 send_last;
  logic [5:0]           send_beat;
  logic [5:0]           send_final_beat;
  logic                 send_half;
  logic [13:0]          send_offset;
  logic [2:0]           send_pointer;
  logic                 command_ready;
  logic                 start_discard;
  logic                 start_fragment;
  logic                 payload_beat;
  logic                 final_beat;
  logic [8:0]           start_length;
  logic [5:0]           start_final;

  assign send_pointer = command_send;
  assign command_ready = !sending && send_pointer != command_write;
  assign start_discard = command_ready && command_discard[send_pointer[1:0]] && send_pointer != command_fetch;
  assign start_fragment = command_ready && !command_discard[send_pointer[1:0]] && words_held != 3'd0;
  assign payload_beat = sending && words_held != 3'd0;
  assign final_beat = payload_beat && send_beat == send_final_beat;
  assign word_pop = payload_beat && (send_half || final_beat);
  assign send_done = start_discard || final_beat;
  assign start_length = command_length[send_pointer[1:0]][8:0];
  assign start_final = 6'((start_length - 9'd1) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
    end else if (start_fragment) begin
      sending <= 1'b1;
    end else if (final_beat) begin
      sending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_fragment) begin
      send_slot <= command_slot[send_pointer[1:0]];
      send_last <= command_last[send_pointer[1:0]];
      send_beat <= '0;
      send_final_beat <= start_final;
      send_half <= command_offset[send_pointer[1:0]][3];
      send_offset <= command_offset[send_pointer[1:0]];
    end else if (payload_beat) begin
      send_beat <= send_beat + 6'd1;
      send_half <= !send_half;
      send_offset <= send_offset + 14'd8;
    end
  end

  // retire
  always_comb begin
    retire = '0;
    if (start_discard) begin
      retire[command_slot[send_pointer[1:0]]] = 1'b1;
    end
    if (final_beat && send_last) begin
      retire[send_slot] = 1'b1;
    end
  end

  // header beat
  fragment_header_t header;
  /* verilator lint_off UNUSEDSIGNAL */ // the header takes some fields, the patch others
  tx_frame_t        header_frame;

  assign header_frame = slot_frame[command_slot[send_pointer[1:0]]];

  always_comb begin
    header.reserved = '0;
    header.frame_length = header_frame.frame_length;
    header.payload_length = start_length;
    header.count = header_frame.count;
    header.index = command_index[send_pointer[1:0]];
    header.ring = header_frame.ring;
    header.frame_id = header_frame.frame_id;
  end

  // payload beat with the checksum patched in
  tx_frame_t   payload_frame;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] payload;
  logic        patch;

  assign payload_frame = slot_frame[send_slot];
  assign patch = payload_frame.checksum_valid
                 && payload_frame.checksum_position[13:3] == send_offset[13:3];

  always_comb begin
    payload = send_half ? word_data[word_head][127:64] : word_data[word_head][63:0];
    if (patch) begin
      for (int k = 0; k < 8; k += 2) begin
        if (payload_frame.checksum_position[2:0] == 3'(k)) begin
          payload[8*k +: 8] = payload_frame.checksum[15:8];
          payload[8*k+8 +: 8] = payload_frame.checksum[7:0];
        end
      end
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      usb_tx_valid <= 1'b0;
      usb_tx_last <= 1'b0;
      event_fragments <= 1'b0;
      event_frames <= 1'b0;
      frame_retired <= 1'b0;
      frame_discarded <= 1'b0;
    end else begin
      usb_tx_valid <= start_fragment || payload_beat;
      usb_tx_last <= final_beat;
      event_fragments <= start_fragment;
      event_frames <= final_beat && send_last;
      frame_retired <= |retire;
      frame_discarded <= start_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (start_fragment) begin
      usb_tx_data <= header;
      usb_tx_ring <= header_frame.ring;
    end else if (payload_beat) begin
      usb_tx_data <= payload;
    end
  end

endmodule
