// Transmit fragmenter for one USB4 port.
// Staged frames wait in eight slots ordered by age, and at each fragment boundary we take
// the oldest slot whose ring holds a credit, so a ring that runs dry stops only its own
// frames. A fetcher reads the chosen fragment's words from the staging buffer into a
// three-word FIFO and frees pages behind it, and the sender puts out the header beat and
// then the payload with the checksum patched in. A ring with frames waiting and no credit
// for tx_ring_timeout ticks is timed out: its slots are discarded and tx_ingest drops its
// new frames until a credit comes.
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
  /* verilator lint_off UNUSEDSIGNAL */ // the position is below 128 and the size a multiple of 8
  input  tx_frame_t               frame,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // Three words cover the staging read. A word granted in cycle t is in the FIFO from
  // t + 2 and sent in t + 2 and t + 3. Two words were enough inside a fragment, but a
  // fragment that ends on a half word (136 bytes, for example) left no slack for the next
  // fragment's first read, which then lost a port cycle to every bank conflict.
  localparam int WORDS = 3;

  // ---------------------------------------------------------------------------
  // slots
  // ---------------------------------------------------------------------------

  // Offsets are kept in 8-byte units, since every fragment but the last is a multiple of 8.
  typedef struct packed {
    logic [15:0] frame_id;
    logic [3:0]  ring;
    logic [13:0] frame_length;
    logic [6:0]  count;
    logic [5:0]  size;
    logic        checksum_valid;
    logic [6:0]  checksum_position;
    logic [15:0] checksum;
  } slot_t;

  logic [SLOTS-1:0]        slot_valid;
  slot_t                   slot [SLOTS];
  logic [SLOTS-1:0]        slot_issued;
  logic [5:0]              slot_index [SLOTS];
  logic [5:0]              slot_left [SLOTS];
  logic [9:0]              slot_offset [SLOTS];
  logic [TX_PAGE_BITS-1:0] slot_page [SLOTS];
  logic [SLOTS-1:0]        older [SLOTS];
  logic [SLOTS-1:0]        new_slot;
  logic [SLOTS-1:0]        retire;

  // lowest free slot takes the frame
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

  // older[i][j]: slot i holds an older frame than slot j
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (new_slot[s]) begin
        slot[s].frame_id <= frame.frame_id;
        slot[s].ring <= frame.ring;
        slot[s].frame_length <= frame.frame_length;
        slot[s].count <= frame.count;
        slot[s].size <= frame.fragment_size[8:3];
        slot[s].checksum_valid <= frame.checksum_valid;
        slot[s].checksum_position <= frame.checksum_position[6:0];
        slot[s].checksum <= frame.checksum;
        for (int o = 0; o < SLOTS; o++) begin
          older[s][o] <= 1'b0;
          older[o][s] <= (o != s);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // credits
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

  // A taken credit is counted off in the next cycle, with the ring's count read through
  // the same mux as the arrival's, so the scheduler's late pick drives no adder. Whether a
  // ring holds a credit in the next cycle is worked out from the counts for both outcomes
  // of this cycle's pick, and the pick only selects one.
  logic [7:0]  credit [16];
  logic [15:0] one_next;
  logic [15:0] two_next;
  logic [15:0] has_credit_next;
  logic [15:0] credit_arrival;
  logic [15:0] credit_taken;
  logic        taken_valid;
  logic [3:0]  taken_ring;
  logic [15:0] taken_pending;
  logic [7:0]  arrival_count;
  logic [7:0]  taken_count;
  logic [3:0]  pick_ring;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      credit_arrival[r] = credit_in_valid && credit_in_ring == 4'(r);
      taken_pending[r] = taken_valid && taken_ring == 4'(r);
    end
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      if (taken_pending[r] && !credit_arrival[r]) begin
        one_next[r] = credit[r] >= 8'd2;
        two_next[r] = credit[r] >= 8'd3;
      end else if (!taken_pending[r] && credit_arrival[r]) begin
        one_next[r] = 1'b1;
        two_next[r] = credit[r] != 8'd0;
      end else begin
        one_next[r] = credit[r] != 8'd0;
        two_next[r] = credit[r] >= 8'd2;
      end
      has_credit_next[r] = credit_taken[r] ? two_next[r] : one_next[r];
    end
  end

  assign arrival_count = credit[credit_in_ring];
  assign taken_count = credit[taken_ring];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= |credit_taken;
    end
  end

  // taken_valid qualifies the ring, so it loads in every cycle
  always_ff @(posedge clk) begin
    taken_ring <= pick_ring;
  end

  // counts saturate at 255
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 16; r++) begin
        credit[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 16; r++) begin
        if (taken_pending[r] && !credit_arrival[r]) begin
          credit[r] <= taken_count - 8'd1;
        end else if (!taken_pending[r] && credit_arrival[r] && arrival_count != 8'hff) begin
          credit[r] <= arrival_count + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ring timeouts
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] slot_credit;
  logic [SLOTS-1:0] slot_arrival;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      waiting[s] = slot_valid[s] && !slot_issued[s];
      slot_arrival[s] = credit_arrival[slot[s].ring];
    end
  end

  // each slot's copy of its ring's credit flag, so the pick starts from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_credit <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_credit[s] <= new_slot[s] ? has_credit_next[frame.ring] : has_credit_next[slot[s].ring];
      end
    end
  end

  // The configuration comes from the far side of the block, so the fields used in the
  // scheduler and the timeout compare are registered here. Both are static between frames.
  logic [7:0]           timeout_limit;
  logic                 send_enable;

  always_ff @(posedge clk) begin
    timeout_limit <= core_config.tx_ring_timeout;
    send_enable <= core_config.tx_enable;
  end

  // We time frames, not rings. A ring's frames only join while it has no credit, so its
  // oldest waiting frame has waited as long as the ring. One incrementer and comparator
  // serve every slot: slot s counts its tick in cycle 1024 - SLOTS + s of each tick.
  logic [9:0]           tick_count;
  logic                 visit;
  logic [SLOT_BITS-1:0] visit_slot;
  logic [7:0]           slot_timer [SLOTS];
  logic [7:0]           visit_timer;
  logic [7:0]           visit_next;
  logic                 visit_expired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 10'd1;
    end
  end

  assign visit = &tick_count[9:SLOT_BITS];
  assign visit_slot = tick_count[SLOT_BITS-1:0];
  assign visit_timer = slot_timer[visit_slot];
  assign visit_next = (visit_timer == 8'hff) ? 8'hff : visit_timer + 8'd1;
  assign visit_expired = timeout_limit != 8'd0 && visit_next >= timeout_limit;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!waiting[s] || slot_credit[s] || slot_arrival[s]) begin
        slot_timer[s] <= '0;
      end else if (visit && visit_slot == SLOT_BITS'(s)) begin
        slot_timer[s] <= visit_next;
      end
    end
  end

  // A ring times out after between tx_ring_timeout - 1 and tx_ring_timeout ticks with a
  // frame waiting and no credit, and stays so until a credit arrives. Zero turns it off.
  // The expiry takes effect in the cycle after the visit, and a credit in that cycle wins.
  logic       expired;
  logic [3:0] expired_ring;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expired <= 1'b0;
    end else begin
      expired <= visit && visit_expired && waiting[visit_slot] && !slot_credit[visit_slot]
                 && !slot_arrival[visit_slot];
    end
  end

  always_ff @(posedge clk) begin
    expired_ring <= slot[visit_slot].ring;
  end

  logic [15:0] timed_out_next;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      timed_out_next[r] = ring_timed_out[r];
      if (credit_arrival[r]) begin
        timed_out_next[r] = 1'b0;
      end else if (expired && expired_ring == 4'(r)) begin
        timed_out_next[r] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_timed_out <= '0;
    end else begin
      ring_timed_out <= timed_out_next;
    end
  end

  // Each slot keeps its ring's timeout in a flop of its own, loaded from the next state
  // above, so the scheduler sees the same value without the ring lookup.
  logic [SLOTS-1:0] slot_timed_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_timed_out <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_timed_out[s] <= timed_out_next[new_slot[s] ? frame.ring : slot[s].ring];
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
  logic [SLOTS-1:0] slot_last;
  logic             any_discard;
  logic             schedule;
  logic             command_room;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      send_ok[s] = waiting[s] && slot_credit[s] && send_enable;
      discard_ok[s] = waiting[s] && slot_timed_out[s];
      slot_last[s] = slot_left[s] == 6'd0;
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

  always_comb begin
    pick_ring = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_ring = pick_ring | (pick[s] ? slot[s].ring : 4'd0);
    end
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      credit_taken[r] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (pick[s] && slot[s].ring == 4'(r)) begin
          credit_taken[r] = schedule && !any_discard;
        end
      end
    end
  end

  // cursor of each slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (new_slot[s]) begin
        slot_issued[s] <= 1'b0;
        slot_index[s] <= '0;
        slot_left[s] <= 6'(frame.count - 7'd1);
        slot_offset[s] <= '0;
      end else if (schedule && pick[s]) begin
        if (any_discard) begin
          slot_issued[s] <= 1'b1;
        end else begin
          slot_issued[s] <= slot_last[s];
          slot_index[s] <= slot_index[s] + 6'd1;
          slot_left[s] <= slot_left[s] - 6'd1;
          slot_offset[s] <= slot_offset[s] + {4'd0, slot[s].size};
        end
      end
    end
  end

  // command build
  logic                 build_valid;
  logic [SLOT_BITS-1:0] build_slot;
  logic                 build_discard;
  logic                 build_last;
  logic [5:0]           build_index;
  logic [9:0]           build_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= schedule;
    end
  end

  always_ff @(posedge clk) begin
    if (schedule) begin
      build_discard <= any_discard;
      for (int s = 0; s < SLOTS; s++) begin
        if (pick[s]) begin
          build_slot <= SLOT_BITS'(s);
          build_last <= slot_last[s];
          build_index <= slot_index[s];
          build_offset <= slot_offset[s];
        end
      end
    end
  end

  // fragment end, in bytes from the frame start
  /* verilator lint_off UNUSEDSIGNAL */ // each view of a slot takes some of its fields
  slot_t       build_frame;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] build_end;

  assign build_frame = slot[build_slot];
  assign build_end = (build_discard || build_last) ? build_frame.frame_length
                                                    : {1'b0, build_offset, 3'b000} + {5'd0, build_frame.size, 3'b000};

  // ---------------------------------------------------------------------------
  // command FIFO, read by the fetcher and then by the sender
  // ---------------------------------------------------------------------------

  // Three commands are held, so the fetcher can work up to two fragments ahead of the
  // sender. With two, the first fragment of a frame that follows a short last fragment was
  // scheduled only when the fragment before that ended, and its first word came one to
  // three cycles late.
  localparam int COMMANDS = 4;
  localparam int COMMANDS_AHEAD = 3;

  logic [SLOT_BITS-1:0] command_slot [COMMANDS];
  logic                 command_discard [COMMANDS];
  logic                 command_last [COMMANDS];
  logic [5:0]           command_index [COMMANDS];
  logic [9:0]           command_offset [COMMANDS];
  logic [13:0]          command_end [COMMANDS];
  logic [2:0]           command_write;
  logic [2:0]           command_fetch;
  logic [2:0]           command_send;
  logic                 fetch_done;
  logic                 send_done;
  logic [2:0]           commands_held;

  assign commands_held = command_write - command_send;
  assign command_room = commands_held + {2'd0, build_valid} < 3'(COMMANDS_AHEAD);

  always_ff @(posedge clk) begin
    if (build_valid) begin
      command_slot[command_write[1:0]] <= build_slot;
      command_discard[command_write[1:0]] <= build_discard;
      command_last[command_write[1:0]] <= build_last;
      command_index[command_write[1:0]] <= build_index;
      command_offset[command_write[1:0]] <= build_offset;
      command_end[command_write[1:0]] <= build_end;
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
  logic                    fetch_discard;
  logic                    fetch_last;
  logic [SLOT_BITS-1:0]    fetch_slot;
  logic [TX_PAGE_BITS-1:0] fetch_page;
  logic [9:0]              fetch_word;
  logic [9:0]              fetch_end_word;
  logic [5:0]              fetch_page_index;
  logic [5:0]              fetch_end_page;
  logic                    fetch_page_ends;
  logic [13:0]             load_end;
  logic [13:4]             load_final;
  logic [1:0]              words_held;
  logic                    read_in_flight;
  logic [2:0]              words_counted;
  logic                    word_pop;
  logic                    fetch_step_end;

  assign fetch_load = !fetch_active && command_fetch != command_write;
  assign load_end = command_end[command_fetch[1:0]];
  assign load_final = load_end[13:4] - {9'd0, load_end[3:0] == 4'd0};

  // a word counts from its grant until it leaves the FIFO
  assign words_counted = {1'b0, words_held} + {2'd0, read_in_flight};
  assign read_valid = fetch_active && !fetch_discard && (words_counted < 3'(WORDS) || word_pop);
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
      fetch_word <= {1'b0, command_offset[command_fetch[1:0]][9:1]};
      fetch_page_index <= {1'b0, command_offset[command_fetch[1:0]][9:5]};
      fetch_end_word <= load_final[13:4];
      fetch_end_page <= load_final[13:8];
      fetch_page_ends <= load_end[7:0] == 8'd0;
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

  // Pages are freed once their last word is read: at a page end, at the end of the frame,
  // and along the remaining pages of a discarded frame. A page whose end is shared with
  // the next fragment stays until that one reads it.
  logic page_done;

  always_comb begin
    page_done = 1'b0;
    if (fetch_active && fetch_discard) begin
      page_done = 1'b1;
    end else if (read_grant) begin
      if (fetch_step_end) begin
        page_done = fetch_last || fetch_page_ends;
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
  // The link of the fetch page is registered for this. A fragment that ends at a page end
  // and is not its frame's last holds 128 bytes or more on that page, so the page has been
  // in fetch_page for several cycles by its last read.
  logic [TX_PAGE_BITS-1:0] fetch_link;

  always_ff @(posedge clk) begin
    fetch_link <= link_read_next;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (new_slot[s]) begin
        slot_page[s] <= frame.first_page;
      end else if (fetch_done && !fetch_discard && fetch_slot == SLOT_BITS'(s)) begin
        slot_page[s] <= fetch_page_ends ? fetch_link : fetch_page;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && fetch_done && !fetch_discard && fetch_page_ends && !fetch_last) begin
      assert (fetch_link == link_read_next)
        else $error("tx_fragmenter: next page taken from a link read for another page");
    end
  end

  // ---------------------------------------------------------------------------
  // word FIFO
  // ---------------------------------------------------------------------------

  logic [127:0]     word_data [WORDS];
  logic [1:0]       word_head;
  logic [WORDS-1:0] word_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
      word_head <= '0;
      word_tail <= WORDS'(1);
      words_held <= '0;
    end else begin
      read_in_flight <= read_grant;
      if (data_valid) begin
        word_tail <= {word_tail[WORDS-2:0], word_tail[WORDS-1]};
      end
      if (word_pop) begin
        word_head <= (word_head == 2'(WORDS - 1)) ? 2'd0 : word_head + 2'd1;
      end
      words_held <= words_held + {1'b0, data_valid} - {1'b0, word_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      for (int k = 0; k < WORDS; k++) begin
        if (word_tail[k]) begin
          word_data[k] <= data;
        end
      end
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
  logic                 send_at_final;
  logic                 send_half;
  logic [10:0]          send_offset;
  logic [1:0]           send_command;
  logic                 command_ready;
  logic                 start_discard;
  logic                 start_fragment;
  logic                 payload_beat;
  logic                 final_beat;
  logic [8:0]           start_length;

  assign send_command = command_send[1:0];
  assign command_ready = !sending && command_send != command_write;
  assign start_discard = command_ready && command_discard[send_command] && command_send != command_fetch;
  assign start_fragment = command_ready && !command_discard[send_command] && words_held != 2'd0;
  assign payload_beat = sending && words_held != 2'd0;
  assign final_beat = payload_beat && send_at_final;
  assign word_pop = payload_beat && (send_half || final_beat);
  assign send_done = start_discard || final_beat;
  // a fragment holds at most 256 bytes, so nine bits of the difference are enough
  assign start_length = command_end[send_command][8:0] - {command_offset[send_command][5:0], 3'b000};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
    end else if (start_fragment) begin
      sending <= 1'b1;
    end else if (final_beat) begin
      sending <= 1'b0;
    end
  end

  // send_at_final is kept as a flop, since word_pop reaches the staging arbiter through
  // read_valid
  logic [5:0] start_final;

  assign start_final = 6'((start_length - 9'd1) >> 3);

  always_ff @(posedge clk) begin
    if (start_fragment) begin
      send_slot <= command_slot[send_command];
      send_last <= command_last[send_command];
      send_beat <= '0;
      send_final_beat <= start_final;
      send_at_final <= start_final == 6'd0;
      send_half <= command_offset[send_command][0];
      send_offset <= {1'b0, command_offset[send_command]};
    end else if (payload_beat) begin
      send_beat <= send_beat + 6'd1;
      send_at_final <= send_beat + 6'd1 == send_final_beat;
      send_half <= !send_half;
      send_offset <= send_offset + 11'd1;
    end
  end

  // retire
  always_comb begin
    retire = '0;
    if (start_discard) begin
      retire[command_slot[send_command]] = 1'b1;
    end
    if (final_beat && send_last) begin
      retire[send_slot] = 1'b1;
    end
  end

  // header beat
  fragment_header_t header;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t            header_frame;
  /* verilator lint_on UNUSEDSIGNAL */

  assign header_frame = slot[command_slot[send_command]];

  always_comb begin
    header.reserved = '0;
    header.frame_length = header_frame.frame_length;
    header.payload_length = start_length;
    header.count = header_frame.count;
    header.index = command_index[send_command];
    header.ring = header_frame.ring;
    header.frame_id = header_frame.frame_id;
  end

  // payload beat with the checksum patched in
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t       payload_frame;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  payload;
  logic         patch;
  logic [127:0] head_word;

  always_comb begin
    case (word_head)
      2'd1: head_word = word_data[1];
      2'd2: head_word = word_data[2];
      default: head_word = word_data[0];
    endcase
  end

  assign payload_frame = slot[send_slot];
  assign patch = payload_frame.checksum_valid && payload_frame.checksum_position[6:3] == send_offset[3:0]
                 && send_offset[10:4] == 7'd0;

  always_comb begin
    payload = send_half ? head_word[127:64] : head_word[63:0];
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

  // The data register loads in every cycle, and it is read only with usb_tx_valid.
  always_ff @(posedge clk) begin
    usb_tx_data <= start_fragment ? header : payload;
    if (start_fragment) begin
      usb_tx_ring <= header_frame.ring;
    end
  end

endmodule
