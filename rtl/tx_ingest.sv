// Transmit ingest: takes host frames from host_tx_crossing into staging pages.
// A frame is admitted on its first beat when its port has a frame slot and a
// page within its share, gets the next frame ID of its ring, and is written one
// beat a word through the staging write queue, with its pages linked in order.
// Beside the write, a pipeline parses Ethernet II with IPv4 or IPv6 and sums the
// TCP or UDP segment with its pseudo-header; once the checksum is folded and the
// frame's words have left the write queue, the frame goes to its port's
// fragmenter. Frames of a ring that timed out on their port are dropped whole.
module tx_ingest
  import offload_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  /* verilator lint_off UNUSEDSIGNAL */ // receive fields of the configuration
  input  core_config_t                        core_config,
  /* verilator lint_on UNUSEDSIGNAL */

  // host_tx_crossing
  input  logic                                beat_valid,
  input  stream_beat_t                        beat,
  output logic                                beat_ready,
  input  logic                                host_in_reset,

  // staging_buffer
  output logic                                stage_write_valid,
  output logic [TX_PAGE_BITS-1:0]             stage_write_page,
  output logic [3:0]                          stage_write_word,
  output logic [127:0]                        stage_write_data,
  input  logic                                stage_write_ready,
  input  logic [TX_WRITE_QUEUE-1:0]           stage_write_pending,
  input  logic [TX_WRITE_QUEUE-1:0]           stage_write_issue,
  output logic                                link_write_valid,
  output logic [TX_PAGE_BITS-1:0]             link_write_page,
  output logic [TX_PAGE_BITS-1:0]             link_write_next,

  // tx_fragmenter, index = port
  output logic [1:0]                          frame_valid,
  output tx_frame_t                           frame,
  input  logic [1:0]                          page_free_valid,
  input  logic [1:0][TX_PAGE_BITS-1:0]        page_free_page,
  input  logic [1:0]                          frame_retired,
  input  logic [1:0]                          frame_discarded,
  input  logic [1:0][15:0]                    ring_timed_out,

  // events
  output logic                                event_tx_frames,
  output logic                                event_tx_bad_requests,
  output logic                                event_tx_ring_timeouts
);

  // Two frames in the finalize queue cover the six cycles from a last beat to its checksum,
  // for frames of two beats or more.
  localparam int FINALIZE = 2;
  localparam int FINALIZE_BITS = $clog2(FINALIZE);
  localparam int MIN_SHARE = 8192 / 256 + 1;
  localparam logic [5:0] EVENT_BACKLOG_LIMIT = 6'd32;
  localparam int SLOT_BITS = $clog2(TX_FRAME_SLOTS + 1);

  // ---------------------------------------------------------------------------
  // admission
  // ---------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */ // reserved bits
  tx_request_t request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        abort_beat;

  assign request = tx_request_t'(beat.user);
  assign abort_beat = beat.last && beat.bytes == 5'd0;

  // fragment size, a multiple of 8 from 128 to 256
  logic [8:0] size_setting;

  always_comb begin
    if (core_config.tx_fragment_size < 9'd128) begin
      size_setting = 9'd128;
    end else if (core_config.tx_fragment_size > 9'd256) begin
      size_setting = 9'd256;
    end else begin
      size_setting = {core_config.tx_fragment_size[8:3], 3'b000};
    end
  end

  // frame state
  logic                    in_frame;
  logic                    dropping;
  logic                    frame_port;
  logic [3:0]              frame_ring;
  logic [15:0]             frame_id;
  logic                    frame_checksum_request;
  logic [8:0]              beat_index;
  logic [8:0]              frame_size;
  logic [TX_PAGE_BITS-1:0] current_page;
  logic [TX_PAGE_BITS-1:0] first_page;
  logic [TX_PAGES-1:0]     frame_pages;
  logic [5:0]              frame_page_count;

  // shared state
  logic [1:0][6:0]         pages_held;
  logic [1:0][SLOT_BITS-1:0] frames_held;
  logic [1:0]              page_room;
  logic [1:0]              slot_room;
  logic [1:0]              offer_count;
  logic [TX_PAGE_BITS-1:0] offer_page [2];
  logic [1:0][15:0]        timed_out;
  logic [5:0]              event_backlog;
  logic [FINALIZE_BITS:0]  finalize_count;
  logic [FINALIZE_BITS-1:0] finalize_tail;
  logic [FINALIZE_BITS-1:0] finalize_head;
  logic                    s1_valid;

  logic                    starting;
  logic                    port;
  logic                    page_ok;
  logic                    need_page;
  logic                    s1_free;
  logic                    finalize_ok;
  logic                    event_room;
  logic [TX_PAGE_BITS-1:0] next_free;

  assign starting = !in_frame && !dropping;
  assign port = starting ? request.port : frame_port;
  assign next_free = offer_page[0];
  assign page_ok = offer_count != 2'd0 && page_room[port];
  assign need_page = beat_index[3:0] == 4'd0;
  assign s1_free = !s1_valid || stage_write_ready;
  assign finalize_ok = finalize_count < (FINALIZE_BITS + 1)'(FINALIZE);
  assign event_room = event_backlog < EVENT_BACKLOG_LIMIT;

  // The fragmenters sit at the far side of the staging row, so we take their ring
  // timeouts into local flops before the admission decision. A ring therefore starts and
  // stops dropping new frames one cycle after its fragmenter changes state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timed_out <= '0;
    end else begin
      timed_out <= ring_timed_out;
    end
  end

  logic accept;
  logic take_frame;
  logic drop_frame;
  logic abort_frame;
  logic stage_beat;

  // The request fields arrive with the beat, so the first-beat decision is worked out
  // for each port and the request's port picks one at the end.
  logic       room_for_beat;
  logic [1:0] port_admits;
  logic [1:0] port_drops;

  assign room_for_beat = offer_count != 2'd0 && s1_free && (!beat.last || finalize_ok);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_drops[p] = timed_out[p][request.ring];
      port_admits[p] = !port_drops[p] && slot_room[p] && page_room[p] && room_for_beat;
    end
  end

  always_comb begin
    accept = 1'b0;
    take_frame = 1'b0;
    drop_frame = 1'b0;
    abort_frame = 1'b0;
    stage_beat = 1'b0;
    if (beat_valid && !host_in_reset) begin
      if (dropping) begin
        accept = 1'b1;
      end else if (starting) begin
        if (abort_beat) begin
          accept = 1'b1;
        end else if (event_room) begin
          drop_frame = port_drops[request.port];
          take_frame = port_admits[request.port];
          accept = drop_frame || take_frame;
          stage_beat = take_frame;
        end
      end else if (abort_beat) begin
        accept = 1'b1;
        abort_frame = 1'b1;
      end else if (s1_free && (!need_page || page_ok) && (!beat.last || finalize_ok)) begin
        accept = 1'b1;
        stage_beat = 1'b1;
      end
    end
  end

  assign beat_ready = accept;

  // A host reset cuts the open frame too. We free the cut frame's pages in the next
  // cycle, and the frame's records hold until then because a new frame changes them only
  // at the edge that ends that cycle.
  logic abort_all;
  logic abort_pending;
  logic allocate;

  assign abort_all = abort_frame || (host_in_reset && in_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
    end else begin
      abort_pending <= abort_all;
    end
  end
  assign allocate = stage_beat && need_page;

  // ---------------------------------------------------------------------------
  // frame bookkeeping
  // ---------------------------------------------------------------------------

  logic [8:0]              size_now;
  logic [TX_PAGE_BITS-1:0] beat_page;
  logic [15:0]             id_now;
  logic [15:0]             id_start;

  assign size_now = starting ? size_setting : frame_size;
  assign beat_page = need_page ? next_free : current_page;
  assign id_now = starting ? id_start : frame_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      beat_index <= '0;
    end else if (host_in_reset) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      beat_index <= '0;
    end else if (accept) begin
      if (drop_frame) begin
        dropping <= !beat.last;
      end else if (dropping) begin
        dropping <= !beat.last;
      end else if (abort_frame) begin
        in_frame <= 1'b0;
        beat_index <= '0;
      end else if (stage_beat) begin
        in_frame <= !beat.last;
        beat_index <= beat.last ? 9'd0 : beat_index + 9'd1;
      end
    end
  end

  // The frame's records load in every cycle between frames, so that only the page and
  // the beat state wait for the admission decision.
  always_ff @(posedge clk) begin
    if (starting) begin
      frame_port <= request.port;
      frame_ring <= request.ring;
      frame_id <= id_start;
      frame_checksum_request <= request.checksum_request;
      frame_size <= size_setting;
      first_page <= next_free;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_beat) begin
      current_page <= beat_page;
    end
  end

  // pages of the open frame, freed together on an abort
  always_ff @(posedge clk) begin
    if (allocate) begin
      if (starting) begin
        frame_pages <= TX_PAGES'(1) << next_free;
        frame_page_count <= 6'd1;
      end else begin
        frame_pages[next_free] <= 1'b1;
        frame_page_count <= frame_page_count + 6'd1;
      end
    end
  end

  // page links
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_write_valid <= 1'b0;
    end else begin
      link_write_valid <= allocate && !starting;
    end
  end

  always_ff @(posedge clk) begin
    link_write_page <= current_page;
    link_write_next <= next_free;
  end

  // frame IDs, one counter a ring across both ports
  // A taken ID is written back one cycle later, and a frame of the same ring in that
  // cycle takes the new value from the write-back register.
  logic [15:0] ring_frame_id [16];
  logic        id_write_valid;
  logic [3:0]  id_write_ring;
  logic [15:0] id_write_value;

  assign id_start = (id_write_valid && id_write_ring == request.ring) ? id_write_value : ring_frame_id[request.ring];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_write_valid <= 1'b0;
    end else begin
      id_write_valid <= take_frame;
    end
  end

  always_ff @(posedge clk) begin
    id_write_ring <= request.ring;
    id_write_value <= id_start + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 16; r++) begin
        ring_frame_id[r] <= '0;
      end
    end else if (id_write_valid) begin
      ring_frame_id[id_write_ring] <= id_write_value;
    end
  end

  // ---------------------------------------------------------------------------
  // length and fragment count, one cycle behind the beat
  // ---------------------------------------------------------------------------

  logic                     count_valid;
  logic [4:0]               count_bytes;
  logic                     count_first;
  logic                     count_last;
  logic [8:0]               count_size;
  logic [FINALIZE_BITS-1:0] count_entry;
  logic [13:0]              frame_length;
  logic [6:0]               fragment_count;
  logic [8:0]               fragment_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= stage_beat;
    end
  end

  always_ff @(posedge clk) begin
    count_bytes <= beat.bytes;
    count_first <= starting;
    count_last <= beat.last;
    count_size <= size_now;
    count_entry <= finalize_tail;
  end

  // fragment_room is the room left in the frame's last fragment, so a beat that brings
  // more bytes starts a new one. Both outcomes are worked out beside the compare.
  logic [13:0] length_next;
  logic [8:0]  room;
  logic [8:0]  room_left;
  logic [8:0]  room_after_cut;
  logic        crosses;
  logic [6:0]  count_next;

  assign length_next = (count_first ? 14'd0 : frame_length) + {9'd0, count_bytes};
  assign room = count_first ? 9'd0 : fragment_room;
  assign crosses = {4'd0, count_bytes} > room;
  assign room_left = room - {4'd0, count_bytes};
  assign room_after_cut = room + count_size - {4'd0, count_bytes};
  assign count_next = (count_first ? 7'd0 : fragment_count) + {6'd0, crosses};

  always_ff @(posedge clk) begin
    if (count_valid) begin
      frame_length <= length_next;
      fragment_count <= count_next;
      fragment_room <= crosses ? room_after_cut : room_left;
    end
  end

  // ---------------------------------------------------------------------------
  // page allocation
  // ---------------------------------------------------------------------------

  // Two free pages wait on offer, so the admission only takes the first one and the
  // search has a cycle of its own. Returned pages reach the search one cycle late.
  logic [TX_PAGES-1:0] free_pages;
  logic [TX_PAGES-1:0] returns;
  logic [TX_PAGES-1:0] returned;

  always_comb begin
    returns = abort_pending ? frame_pages : '0;
    for (int p = 0; p < 2; p++) begin
      if (page_free_valid[p]) begin
        returns[page_free_page[p]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= returns;
    end
  end

  // search in two levels: the lowest free page of each group of 8, and the lowest group
  logic [7:0]              group_any;
  logic [7:0]              group_lower;
  logic [7:0]              group_first;
  logic [2:0]              group_offset [8];
  logic [TX_PAGE_BITS-1:0] found_page;
  logic                    found;
  logic [TX_PAGES-1:0]     found_mask;
  logic                    refill;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free_pages[8*g +: 8];
      group_offset[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (free_pages[8*g + i]) begin
          group_offset[g] = 3'(i);
        end
      end
    end
    for (int g = 0; g < 8; g++) begin
      group_lower[g] = 1'b0;
      for (int h = 0; h < g; h++) begin
        group_lower[g] = group_lower[g] | group_any[h];
      end
      group_first[g] = group_any[g] && !group_lower[g];
    end
    found = |group_any;
    found_page = '0;
    for (int g = 0; g < 8; g++) begin
      if (group_first[g]) begin
        found_page = found_page | {3'(g), group_offset[g]};
      end
    end
    for (int g = 0; g < 8; g++) begin
      for (int i = 0; i < 8; i++) begin
        found_mask[8*g + i] = group_first[g] && group_offset[g] == 3'(i);
      end
    end
  end

  assign refill = found && offer_count != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pages <= '1;
      offer_count <= '0;
    end else begin
      free_pages <= (free_pages & ~(refill ? found_mask : '0)) | returned;
      offer_count <= offer_count - 2'(allocate) + 2'(refill);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      offer_page[0] <= (offer_count == 2'd2) ? offer_page[1] : found_page;
    end else if (offer_count == 2'd0) begin
      offer_page[0] <= found_page;
    end
    if (offer_count != 2'd2) begin
      offer_page[1] <= found_page;
    end
  end

  // pages and frames held by each port
  // Allocations and frees reach pages_held one cycle late, and the page room flag counts
  // the allocations at once but leaves out the frees of the cycle it is worked out in,
  // which only makes the share check stricter for that cycle. The room flags for the next
  // cycle are worked out for both outcomes of this cycle's admission.
  logic [1:0]      pages_taken;
  logic [1:0][6:0] pages_freed;
  logic [1:0][6:0] pages_now;
  logic [1:0][SLOT_BITS-1:0] frames_freed;
  logic [1:0][SLOT_BITS-1:0] frames_kept;
  logic [1:0][6:0] share_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages_taken <= '0;
      pages_freed <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pages_taken[p] <= allocate && port == p[0];
        pages_freed[p] <= {6'd0, page_free_valid[p]}
                          + ((abort_pending && frame_port == p[0]) ? {1'b0, frame_page_count} : 7'd0);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      frames_freed[p] = SLOT_BITS'(frame_retired[p]) + SLOT_BITS'(abort_pending && frame_port == p[0]);
      pages_now[p] = pages_held[p] + {6'd0, pages_taken[p]};
      frames_kept[p] = frames_held[p] - frames_freed[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages_held <= '0;
      frames_held <= '0;
      page_room <= '0;
      slot_room <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pages_held[p] <= pages_now[p] - pages_freed[p];
        if (allocate && port == p[0]) begin
          page_room[p] <= pages_now[p] + 7'd1 < share_limit[p];
        end else begin
          page_room[p] <= pages_now[p] < share_limit[p];
        end
        if (take_frame && request.port == p[0]) begin
          frames_held[p] <= frames_kept[p] + SLOT_BITS'(1);
          slot_room[p] <= frames_kept[p] + SLOT_BITS'(1) < SLOT_BITS'(TX_FRAME_SLOTS);
        end else begin
          frames_held[p] <= frames_kept[p];
          slot_room[p] <= frames_kept[p] < SLOT_BITS'(TX_FRAME_SLOTS);
        end
      end
    end
  end

  // A share below 33 pages acts as 33. An 8 KB frame takes 32 pages and leaves only once
  // all of them are staged, so a smaller share would stop the stream for good, and with
  // exactly 32 the next 8 KB frame of the port could only finish staging after the last
  // page of the one before was sent, which left the port idle for about 27 cycles.
  // The limits are registered, since the configuration is static between frames.
  always_ff @(posedge clk) begin
    share_limit[0] <= (core_config.tx_stage_share0 < 7'(MIN_SHARE)) ? 7'(MIN_SHARE) : core_config.tx_stage_share0;
    share_limit[1] <= (core_config.tx_stage_share1 < 7'(MIN_SHARE)) ? 7'(MIN_SHARE) : core_config.tx_stage_share1;
  end

  // ring timeout events
  // Drops here and discards in both fragmenters can come in one cycle, so they
  // wait in a backlog. New frames wait while it holds 32, which bounds it below 64.
  // A drop enters the backlog one cycle after its admission decision.
  logic [6:0] event_total;
  logic       drop_event;

  assign event_total = {1'b0, event_backlog} + {6'd0, drop_event}
                       + {6'd0, frame_discarded[0]} + {6'd0, frame_discarded[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      event_backlog <= '0;
      event_tx_ring_timeouts <= 1'b0;
    end else begin
      drop_event <= drop_frame;
      event_tx_ring_timeouts <= event_total != 7'd0;
      event_backlog <= (event_total != 7'd0) ? 6'(event_total - 7'd1) : 6'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // finalize queue
  // ---------------------------------------------------------------------------

  // Written in frame order at the last beat (frame fields), a cycle later (length and
  // count), two cycles later (parse results and the write queue entries still ahead of the
  // frame's last word), and when the checksum is folded; read when all are in.
  logic                      entry_port [FINALIZE];
  logic [TX_PAGE_BITS-1:0]   entry_first_page [FINALIZE];
  logic [15:0]               entry_frame_id [FINALIZE];
  logic [3:0]                entry_ring [FINALIZE];
  logic [13:0]               entry_length [FINALIZE];
  logic [6:0]                entry_count [FINALIZE];
  logic [5:0]                entry_size [FINALIZE];
  logic                      entry_request [FINALIZE];
  logic                      entry_checksum_ok [FINALIZE];
  logic                      entry_udp [FINALIZE];
  logic [6:0]                entry_position [FINALIZE];
  logic [TX_WRITE_QUEUE-1:0] entry_writes [FINALIZE];
  logic                      entry_summed [FINALIZE];
  logic [15:0]               entry_checksum [FINALIZE];

  logic finalize_push;
  logic finalize_pop;

  assign finalize_push = stage_beat && beat.last;

  // The free tail entry takes the current beat's fields in every cycle, and the push
  // only moves the tail past it.
  always_ff @(posedge clk) begin
    if (finalize_ok) begin
      entry_port[finalize_tail] <= port;
      entry_first_page[finalize_tail] <= starting ? next_free : first_page;
      entry_frame_id[finalize_tail] <= id_now;
      entry_ring[finalize_tail] <= starting ? request.ring : frame_ring;
      entry_size[finalize_tail] <= size_now[8:3];
      entry_request[finalize_tail] <= starting ? request.checksum_request : frame_checksum_request;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid && count_last) begin
      entry_length[count_entry] <= length_next;
      entry_count[count_entry] <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finalize_tail <= '0;
      finalize_head <= '0;
      finalize_count <= '0;
    end else begin
      if (finalize_push) begin
        finalize_tail <= finalize_tail + 1'b1;
      end
      if (finalize_pop) begin
        finalize_head <= finalize_head + 1'b1;
      end
      finalize_count <= finalize_count + (FINALIZE_BITS + 1)'(finalize_push) - (FINALIZE_BITS + 1)'(finalize_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // stage 1: staging write
  // ---------------------------------------------------------------------------

  logic [127:0]             s1_data;
  logic                     s1_last;
  logic                     s1_first;
  logic [8:0]               s1_index;
  logic [TX_PAGE_BITS-1:0]  s1_page;
  logic [FINALIZE_BITS-1:0] s1_entry;
  logic                     s1_move;
  logic [127:0]             beat_kept;

  // bytes past the frame end go out as zero
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_kept[8*i +: 8] = (5'(i) < beat.bytes) ? beat.data[8*i +: 8] : 8'd0;
    end
  end

  assign s1_move = s1_valid && stage_write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_free) begin
      s1_valid <= stage_beat;
    end
  end

  // stage 1 loads whenever it is free, and s1_valid says whether a beat came in
  always_ff @(posedge clk) begin
    if (s1_free) begin
      s1_data <= beat_kept;
      s1_last <= beat.last;
      s1_first <= starting;
      s1_index <= beat_index;
      s1_page <= beat_page;
      s1_entry <= finalize_tail;
    end
  end

  assign stage_write_valid = s1_valid;
  assign stage_write_page = s1_page;
  assign stage_write_word = s1_index[3:0];
  assign stage_write_data = s1_data;

  // ---------------------------------------------------------------------------
  // header parse
  // ---------------------------------------------------------------------------

  // Beat 0 gives the ethertype and version, and beat 1 the IP fields. Behind an 802.1Q
  // tag the inner ethertype and the version sit in beat 1 as well, and every IP field
  // moves 4 bytes up, which still leaves all of them in beat 1. We work out the segment
  // bounds as beat 1 leaves stage 1, so they hold for beat 2 in the next cycle.
  logic [15:0] outer_type;
  logic [7:0]  outer_version;
  logic        vlan_tagged;
  logic        kind_ipv4;
  logic        kind_ipv6;

  always_ff @(posedge clk) begin
    if (s1_move && s1_index == 9'd0) begin
      outer_type <= {s1_data[12*8 +: 8], s1_data[13*8 +: 8]};
      outer_version <= s1_data[14*8 +: 8];
      vlan_tagged <= {s1_data[12*8 +: 8], s1_data[13*8 +: 8]} == 16'h8100;
    end
  end

  // IP header bytes 2 to 9 of beat 1, whether tagged or not
  /* verilator lint_off UNUSEDSIGNAL */ // byte 6 is the IPv4 TTL
  logic [63:0] ip_bytes;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] ethertype;
  logic [7:0]  version_ihl;
  logic        beat_is_ipv4;
  logic        beat_is_ipv6;
  logic        is_ipv4;
  logic        is_ipv6;

  assign ip_bytes = vlan_tagged ? s1_data[4*8 +: 64] : s1_data[0 +: 64];
  assign ethertype = vlan_tagged ? {s1_data[0*8 +: 8], s1_data[1*8 +: 8]} : outer_type;
  assign version_ihl = vlan_tagged ? s1_data[2*8 +: 8] : outer_version;
  assign beat_is_ipv4 = ethertype == 16'h0800 && version_ihl[7:4] == 4'd4 && version_ihl[3:0] >= 4'd5;
  assign beat_is_ipv6 = ethertype == 16'h86dd && version_ihl[7:4] == 4'd6;

  // the kind found on beat 1 holds for the rest of the frame
  always_ff @(posedge clk) begin
    if (s1_move && s1_index == 9'd1) begin
      kind_ipv4 <= beat_is_ipv4;
      kind_ipv6 <= beat_is_ipv6;
    end
  end

  assign is_ipv4 = (s1_index == 9'd1) ? beat_is_ipv4 : kind_ipv4;
  assign is_ipv6 = (s1_index == 9'd1) ? beat_is_ipv6 : kind_ipv6;

  // fields of beat 1
  logic [15:0] ipv4_total;
  logic [15:0] ipv6_payload;
  logic [13:0] fragment_offset;
  logic [7:0]  protocol;
  logic        is_tcp;
  logic        is_udp;
  logic [5:0]  ip_header_bytes;
  logic [4:0]  l4_minimum;
  logic [4:0]  l3_start;
  logic [6:0]  l4_offset;

  assign ipv4_total = {ip_bytes[0*8 +: 8], ip_bytes[1*8 +: 8]};
  assign ipv6_payload = {ip_bytes[2*8 +: 8], ip_bytes[3*8 +: 8]};
  assign fragment_offset = {ip_bytes[4*8 +: 6], ip_bytes[5*8 +: 8]};
  assign protocol = beat_is_ipv4 ? ip_bytes[7*8 +: 8] : ip_bytes[4*8 +: 8];
  assign is_tcp = protocol == 8'd6;
  assign is_udp = protocol == 8'd17;
  assign ip_header_bytes = {version_ihl[3:0], 2'b00};
  assign l4_minimum = is_udp ? 5'd8 : 5'd20;
  assign l3_start = vlan_tagged ? 5'd18 : 5'd14;
  assign l4_offset = {2'd0, l3_start} + (beat_is_ipv4 ? {1'b0, ip_header_bytes} : 7'd40);

  // both pseudo-header sums are formed beside the kind compare, which only picks one
  logic [16:0] pseudo_ipv4;
  logic [16:0] pseudo_ipv6;

  assign pseudo_ipv4 = {9'd0, ip_bytes[7*8 +: 8]} + {1'b0, ipv4_total - {10'd0, ip_header_bytes}};
  assign pseudo_ipv6 = {9'd0, ip_bytes[4*8 +: 8]} + {1'b0, ipv6_payload};

  logic        header_ok;
  logic [16:0] ip_end;
  logic [6:0]  l4_start;
  logic [6:0]  checksum_position;
  logic [16:0] pseudo_header;
  logic        udp_frame;

  always_ff @(posedge clk) begin
    if (s1_move && s1_index == 9'd1) begin
      header_ok <= (is_tcp || is_udp)
                   && ((beat_is_ipv4 && fragment_offset == 14'd0
                        && ipv4_total >= {10'd0, ip_header_bytes} + {11'd0, l4_minimum})
                       || (beat_is_ipv6 && ipv6_payload >= {11'd0, l4_minimum}));
      ip_end <= {12'd0, l3_start} + (beat_is_ipv4 ? {1'b0, ipv4_total} : 17'd40 + {1'b0, ipv6_payload});
      l4_start <= l4_offset;
      checksum_position <= l4_offset + (is_udp ? 7'd6 : 7'd16);
      pseudo_header <= beat_is_ipv4 ? pseudo_ipv4 : pseudo_ipv6;
      udp_frame <= is_udp;
    end
  end

  // ---------------------------------------------------------------------------
  // byte selection for the sum
  // ---------------------------------------------------------------------------

  // The sum takes the addresses and the segment from l4_start to ip_end, less the
  // checksum field itself, so whatever the host left there has no effect. Each bound is
  // one compare on the beat number and a lane mask, not a compare for every byte. Beat 1
  // never holds segment bytes, and its bounds are not known yet.
  logic [15:0] address_lanes;
  logic [15:0] segment_lanes;
  logic [15:0] lanes_selected;

  function automatic logic [15:0] from_offset(logic [8:0] beat_number, logic [12:0] bound_beat,
                                              logic [3:0] bound_lane);
    logic [15:0] lanes;
    for (int i = 0; i < 16; i++) begin
      lanes[i] = {4'd0, beat_number} > bound_beat || ({4'd0, beat_number} == bound_beat && 4'(i) >= bound_lane);
    end
    return lanes;
  endfunction

  always_comb begin
    logic [5:0] address_low;
    logic [5:0] address_high;
    address_low = (is_ipv4 ? 6'd12 : 6'd8) + {1'b0, l3_start};
    address_high = is_ipv4 ? 6'd20 + {1'b0, l3_start} : (is_ipv6 ? 6'd40 + {1'b0, l3_start} : 6'd0);
    address_lanes = from_offset(s1_index, {11'd0, address_low[5:4]}, address_low[3:0])
                    & ~from_offset(s1_index, {11'd0, address_high[5:4]}, address_high[3:0]);
    segment_lanes = from_offset(s1_index, {10'd0, l4_start[6:4]}, l4_start[3:0])
                    & ~from_offset(s1_index, ip_end[16:4], ip_end[3:0]);
    if (s1_index < 9'd2) begin
      segment_lanes = '0;
    end
    if (s1_index == {6'd0, checksum_position[6:4]}) begin
      for (int i = 0; i < 16; i++) begin
        if (3'(i >> 1) == checksum_position[3:1]) begin
          segment_lanes[i] = 1'b0;
        end
      end
    end
    lanes_selected = address_lanes | segment_lanes;
  end

  // ---------------------------------------------------------------------------
  // stage 2: selected bytes
  // ---------------------------------------------------------------------------

  logic         s2_valid;
  logic [127:0] s2_data;
  logic         s2_last;
  logic         s2_first;
  logic [FINALIZE_BITS-1:0]   s2_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_move;
    end
  end

  // s2_valid qualifies stage 2, so its data loads in every cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      s2_data[8*i +: 8] <= lanes_selected[i] ? s1_data[8*i +: 8] : 8'd0;
    end
    s2_last <= s1_last;
    s2_first <= s1_first;
    s2_entry <= s1_entry;
  end

  // parse results go into the finalize queue with the last beat
  always_ff @(posedge clk) begin
    for (int e = 0; e < FINALIZE; e++) begin
      entry_writes[e] <= entry_writes[e] & ~stage_write_issue;
    end
    if (s2_valid && s2_last) begin
      entry_checksum_ok[s2_entry] <= header_ok && ip_end <= {3'd0, entry_length[s2_entry]};
      entry_udp[s2_entry] <= udp_frame;
      entry_position[s2_entry] <= checksum_position;
      entry_writes[s2_entry] <= stage_write_pending & ~stage_write_issue;
    end
  end

  // beat sum in two halves, network order, so the lower byte address is the upper half of
  // each word; the pseudo-header's protocol and length ride on the last beat
  logic [18:0] beat_sum_low;
  logic [18:0] beat_sum_high;

  always_comb begin
    beat_sum_low = s2_last ? {2'd0, pseudo_header} : 19'd0;
    beat_sum_high = '0;
    for (int j = 0; j < 4; j++) begin
      beat_sum_low = beat_sum_low + {3'd0, s2_data[16*j +: 8], s2_data[16*j+8 +: 8]};
      beat_sum_high = beat_sum_high + {3'd0, s2_data[16*j+64 +: 8], s2_data[16*j+72 +: 8]};
    end
  end

  // ---------------------------------------------------------------------------
  // stage 3: frame sum
  // ---------------------------------------------------------------------------

  logic        s3_valid;
  logic [18:0] s3_sum_low;
  logic [18:0] s3_sum_high;
  logic        s3_last;
  logic        s3_first;
  logic [FINALIZE_BITS-1:0]  s3_entry;
  logic [27:0] frame_sum;
  logic [27:0] frame_sum_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_sum_low <= beat_sum_low;
    s3_sum_high <= beat_sum_high;
    s3_last <= s2_last;
    s3_first <= s2_first;
    s3_entry <= s2_entry;
  end

  assign frame_sum_next = (s3_first ? 28'd0 : frame_sum) + {9'd0, s3_sum_low} + {9'd0, s3_sum_high};

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      frame_sum <= frame_sum_next;
    end
  end

  // ---------------------------------------------------------------------------
  // fold
  // ---------------------------------------------------------------------------

  logic        f1_valid;
  logic [27:0] f1_sum;
  logic [FINALIZE_BITS-1:0]  f1_entry;
  logic        f2_valid;
  logic [16:0] f2_fold;
  logic [FINALIZE_BITS-1:0]  f2_entry;
  logic [15:0] folded;
  logic [15:0] checksum_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
    end else begin
      f1_valid <= s3_valid && s3_last;
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    f1_sum <= frame_sum_next;
    f1_entry <= s3_entry;
    f2_fold <= {1'b0, f1_sum[15:0]} + {5'd0, f1_sum[27:16]};
    f2_entry <= f1_entry;
  end

  assign folded = f2_fold[15:0] + {15'd0, f2_fold[16]};

  // UDP sends a zero result as all ones
  always_comb begin
    checksum_value = ~folded;
    if (entry_udp[f2_entry] && checksum_value == 16'd0) begin
      checksum_value = 16'hffff;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < FINALIZE; e++) begin
        entry_summed[e] <= 1'b0;
      end
    end else begin
      if (finalize_push) begin
        entry_summed[finalize_tail] <= 1'b0;
      end
      if (f2_valid) begin
        entry_summed[f2_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (f2_valid) begin
      entry_checksum[f2_entry] <= checksum_value;
    end
  end

  // ---------------------------------------------------------------------------
  // frame out
  // ---------------------------------------------------------------------------

  // A frame leaves only once the write queue holds none of its words, so that the
  // fragmenter never reads a word before it is written.
  assign finalize_pop = finalize_count != '0
                        && entry_summed[finalize_head]
                        && entry_writes[finalize_head] == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= '0;
      event_tx_frames <= 1'b0;
      event_tx_bad_requests <= 1'b0;
    end else begin
      frame_valid[0] <= finalize_pop && !entry_port[finalize_head];
      frame_valid[1] <= finalize_pop && entry_port[finalize_head];
      event_tx_frames <= finalize_pop;
      event_tx_bad_requests <= finalize_pop && entry_request[finalize_head] && !entry_checksum_ok[finalize_head];
    end
  end

  // frame_valid qualifies the record, so it loads in every cycle
  always_ff @(posedge clk) begin
    frame.first_page <= entry_first_page[finalize_head];
    frame.frame_id <= entry_frame_id[finalize_head];
    frame.ring <= entry_ring[finalize_head];
    frame.frame_length <= entry_length[finalize_head];
    frame.count <= entry_count[finalize_head];
    frame.fragment_size <= {entry_size[finalize_head], 3'b000};
    frame.checksum_valid <= entry_request[finalize_head] && entry_checksum_ok[finalize_head];
    frame.checksum_position <= {7'd0, entry_position[finalize_head]};
    frame.checksum <= entry_checksum[finalize_head];
  end

endmodule
