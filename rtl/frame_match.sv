// Open-frame match array
//
// Every entry holds one frame keyed by ring and frame ID, with its arrival bitmap, count,
// state, generation and in-flight count. Both ports search the array every cycle: the compare
// stage matches each header against every entry, against the other port's header and against
// the headers in the update stage, and the update stage resolves the entry (taking a free one
// on a miss), answers the parser and writes the entry. A pointer visits one entry a cycle for
// the age timeout and, on request, to find the oldest open frame for page recovery.
module frame_match
  import offload_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_enable,
  // only the receive timeout is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  core_config_t                  core_config,
  // payload and frame lengths are checked by the merge
  input  match_request_t [1:0]          match_request,
  /* verilator lint_on UNUSEDSIGNAL */
  output match_response_t [1:0]         match_response,

  // frame_merge
  input  logic                          merge_done,
  input  logic                          merge_error,
  input  logic                          merge_complete,
  input  logic [ENTRY_BITS-1:0]         merge_entry,

  // rx_reader
  input  logic                          reader_started_valid,
  input  logic [ENTRY_BITS-1:0]         reader_started_entry,
  input  logic                          reader_done_valid,
  input  logic [ENTRY_BITS-1:0]         reader_done_entry,

  // page_allocator
  output logic                          sweep_valid,
  output logic [ENTRY_BITS-1:0]         sweep_entry,
  input  logic                          sweep_busy,
  input  logic                          recover_valid,
  input  logic [OPEN_FRAMES-1:0]        recover_mask,
  output logic                          recover_ack,
  output logic                          recover_found,

  // entry states
  output logic [OPEN_FRAMES-1:0]        entry_open,
  output logic [OPEN_FRAMES-1:0]        entry_discard,

  output logic                          event_timeout
);

  localparam int ENTRIES = OPEN_FRAMES;
  localparam int KEY_BITS = 20;
  localparam int AGE_BITS = 8;
  localparam int INFLIGHT_BITS = 4;

  typedef logic [ENTRIES-1:0] entry_mask_t;

  // Lowest set bit through a prefix OR, in log depth rather than through an incrementer
  function automatic entry_mask_t lowest(input entry_mask_t mask);
    entry_mask_t below;
    below = mask;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      below = below | (below << span);
    end
    return mask & ~(below << 1);
  endfunction

  function automatic logic several(input entry_mask_t mask);
    logic [ENTRIES-1:0] any;
    logic [ENTRIES-1:0] two;
    any = mask;
    two = '0;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      for (int e = 0; e + span < ENTRIES; e = e + 2 * span) begin
        two[e] = two[e] || two[e + span] || (any[e] && any[e + span]);
        any[e] = any[e] || any[e + span];
      end
    end
    return two[0];
  endfunction

  function automatic entry_mask_t highest(input entry_mask_t mask);
    entry_mask_t reversed;
    entry_mask_t found;
    for (int e = 0; e < ENTRIES; e++) begin
      reversed[e] = mask[ENTRIES - 1 - e];
    end
    reversed = lowest(reversed);
    for (int e = 0; e < ENTRIES; e++) begin
      found[e] = reversed[ENTRIES - 1 - e];
    end
    return found;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input entry_mask_t mask);
    logic [ENTRY_BITS-1:0] number;
    number = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (mask[e]) begin
        number = number | ENTRY_BITS'(e);
      end
    end
    return number;
  endfunction

  function automatic entry_mask_t decode(input logic [ENTRY_BITS-1:0] number);
    return entry_mask_t'(1) << number;
  endfunction

  // entry storage
  entry_mask_t                        open_q;
  entry_mask_t                        complete_q;
  entry_mask_t                        discard_q;
  entry_mask_t                        queued_q;
  entry_mask_t                        started_q;
  entry_mask_t                        sweep_q;
  entry_mask_t                        aged_q;
  logic [KEY_BITS-1:0]                key_q [ENTRIES];
  logic [63:0]                        bitmap_q [ENTRIES];
  logic [6:0]                         count_q [ENTRIES];
  logic [6:0]                         arrived_q [ENTRIES];
  logic [GEN_BITS-1:0]                generation_q [ENTRIES];
  logic [INFLIGHT_BITS-1:0]           inflight_q [ENTRIES];
  logic [AGE_BITS-1:0]                stamp_q [ENTRIES];
  entry_mask_t                        live;

  assign live = open_q | complete_q | discard_q;
  assign entry_open = open_q;
  assign entry_discard = discard_q;

  // update stage registers
  logic [1:0]                         update_valid;
  logic [1:0][KEY_BITS-1:0]           update_key;
  logic [1:0][5:0]                    update_index;
  logic [1:0][6:0]                    update_count;
  entry_mask_t [1:0]                  update_hit;
  logic [1:0]                         update_hit_any;
  entry_mask_t [1:0]                  update_bit;
  logic [1:0][1:0]                    update_forward;
  logic [1:0][1:0]                    update_forward_same;
  logic                               update_cross;
  logic                               update_cross_same;

  // last cycle's resolved entries, for the forward from the update stage
  entry_mask_t [1:0]                  last_entry;
  logic [1:0]                         last_valid;

  // allocation candidates, lowest and highest free entry
  entry_mask_t [1:0]                  spare;
  logic [1:0]                         spare_valid;

  // compare stage
  logic [1:0][KEY_BITS-1:0]           request_key;
  entry_mask_t [1:0]                  compare_hit;
  entry_mask_t [1:0]                  compare_bit;
  logic [1:0][1:0]                    compare_forward;
  logic [1:0][1:0]                    compare_forward_same;
  logic                               compare_cross;
  logic                               compare_cross_same;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      request_key[p] = {match_request[p].ring, match_request[p].frame_id};
    end
  end

  // The key compare fans out to every entry from both ports, so nothing else sits in front
  // of it. Every entry's bit at the header's index is read beside it and registered, and
  // the hit picks one in the update stage.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [63:0] index_bit;
      entry_mask_t bit_set;
      index_bit = 64'd1 << match_request[p].index;
      for (int e = 0; e < ENTRIES; e++) begin
        compare_hit[p][e] = live[e] && key_q[e] == request_key[p];
        bit_set[e] = (bitmap_q[e] & index_bit) != 64'd0;
      end
      compare_bit[p] = bit_set;
      for (int r = 0; r < 2; r++) begin
        compare_forward[p][r] = update_valid[r] && update_key[r] == request_key[p];
        compare_forward_same[p][r] = compare_forward[p][r]
                                     && update_index[r] == match_request[p].index;
      end
    end
    compare_cross = match_request[0].valid && request_key[0] == request_key[1];
    compare_cross_same = compare_cross && match_request[0].index == match_request[1].index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= {match_request[1].valid, match_request[0].valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      update_key[p] <= request_key[p];
      update_index[p] <= match_request[p].index;
      update_count[p] <= match_request[p].count;
      update_hit[p] <= compare_hit[p];
      update_hit_any[p] <= compare_hit[p] != '0;
      update_bit[p] <= compare_bit[p];
      update_forward[p] <= compare_forward[p];
      update_forward_same[p] <= compare_forward_same[p];
    end
    update_cross <= compare_cross;
    update_cross_same <= compare_cross_same;
  end

  // update stage: resolve the entry. The entry's state is read from the registered hit and
  // forward vectors, never through the resolved select, which arrives late.
  entry_mask_t [1:0]                  forward_entry;
  logic [1:0]                         forwarded;
  logic [1:0]                         found;
  logic [1:0]                         allocate;
  logic [1:0]                         new_frame;
  entry_mask_t [1:0]                  select;
  logic [1:0]                         resolved;
  logic [1:0]                         seen;
  entry_mask_t                        started_now;
  logic [1:0]                         hit_open;
  logic [1:0]                         hit_complete;
  logic [1:0]                         hit_started;
  logic [1:0]                         hit_starting;
  logic [1:0][GEN_BITS-1:0]           hit_generation;
  logic [1:0][GEN_BITS-1:0]           spare_generation;
  logic [1:0][6:0]                    hit_count;

  // A reader start in this cycle counts as begun for a late duplicate.
  assign started_now = reader_started_valid ? decode(reader_started_entry) : '0;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      entry_mask_t known;
      forward_entry[p] = '0;
      for (int r = 0; r < 2; r++) begin
        if (update_forward[p][r] && last_valid[r]) begin
          forward_entry[p] = forward_entry[p] | last_entry[r];
        end
      end
      forwarded[p] = (update_forward[p][0] && last_valid[0])
                     || (update_forward[p][1] && last_valid[1]);
      found[p] = update_hit_any[p] || forwarded[p];
      known = update_hit[p] | forward_entry[p];
      hit_open[p] = (known & open_q) != '0;
      hit_complete[p] = (known & complete_q) != '0;
      hit_started[p] = (known & started_q) != '0;
      hit_starting[p] = (known & started_now) != '0;
      hit_generation[p] = '0;
      spare_generation[p] = '0;
      hit_count[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        hit_generation[p] = hit_generation[p] | (known[e] ? generation_q[e] : '0);
        hit_count[p] = hit_count[p] | (known[e] ? count_q[e] : '0);
        spare_generation[p] = spare_generation[p] | (spare[p][e] ? generation_q[e] : '0);
      end
    end

    // Port 0 takes the lowest free entry. Port 1 follows port 0 on the same key, or takes the
    // next candidate.
    allocate[0] = update_valid[0] && !found[0] && spare_valid[0];
    resolved[0] = update_valid[0] && (found[0] || spare_valid[0]);
    select[0] = found[0] ? (update_hit[0] | forward_entry[0]) : spare[0];
    if (update_cross) begin
      allocate[1] = 1'b0;
      resolved[1] = update_valid[1] && resolved[0];
      select[1] = select[0];
    end else begin
      allocate[1] = update_valid[1] && !found[1]
                    && (allocate[0] ? spare_valid[1] : spare_valid[0]);
      resolved[1] = update_valid[1] && (found[1] || allocate[1]);
      select[1] = found[1] ? (update_hit[1] | forward_entry[1])
                           : (allocate[0] ? spare[1] : spare[0]);
    end
    new_frame[0] = allocate[0];
    new_frame[1] = allocate[1] || (update_cross && allocate[0]);

    for (int p = 0; p < 2; p++) begin
      seen[p] = (update_hit[p] & update_bit[p]) != '0
                || (update_forward_same[p][0] && last_valid[0])
                || (update_forward_same[p][1] && last_valid[1]);
    end
    seen[1] = seen[1] || (update_cross_same && resolved[0]);
  end

  // A length error that the merge finds in this cycle discards the frame before a header in
  // this update stage can join it. In order on one port, the next fragment's update falls in
  // the cycle that the previous fragment's merge decides.
  logic [1:0]                         hit_erring;
  logic [1:0]                         hit_completing;
  entry_mask_t                        merge_mask;

  assign merge_mask = decode(merge_entry);

  // A frame that completes in this cycle can go to the reader in this same cycle, so a
  // duplicate for it is taken as a late duplicate, never as one of an open frame.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      hit_erring[p] = merge_error
                      && ((update_hit[p] | forward_entry[p]) & merge_mask & open_q) != '0;
      hit_completing[p] = merge_complete
                          && ((update_hit[p] | forward_entry[p]) & merge_mask & open_q) != '0;
    end
  end

  // update stage: action
  logic [1:0][1:0]                    action;
  logic [1:0]                         accept;
  logic [1:0]                         drop_frame;
  logic [1:0]                         drop_unless_starting;
  logic [1:0]                         starting_now;
  logic [1:0][GEN_BITS-1:0]           response_generation;
  logic [1:0]                         count_agrees;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic is_open;
      logic is_complete;
      logic has_started;
      logic erring;
      logic completing;
      logic [GEN_BITS-1:0] generation;
      if (p == 1 && update_cross) begin
        erring = hit_erring[0];
        completing = hit_completing[0];
        is_open = hit_open[0];
        is_complete = hit_complete[0];
        has_started = hit_started[0];
        starting_now[p] = hit_starting[0];
        generation = found[0] ? hit_generation[0] : spare_generation[0];
        count_agrees[p] = (found[0] ? hit_count[0] : update_count[0]) == update_count[p];
      end else begin
        erring = hit_erring[p];
        completing = hit_completing[p];
        is_open = hit_open[p];
        is_complete = hit_complete[p];
        has_started = hit_started[p];
        starting_now[p] = hit_starting[p];
        generation = found[p] ? hit_generation[p]
                               : ((p == 1 && allocate[0]) ? spare_generation[1]
                                                           : spare_generation[0]);
        count_agrees[p] = !found[p] || hit_count[p] == update_count[p];
      end
      response_generation[p] = new_frame[p] ? generation + GEN_BITS'(1) : generation;

      accept[p] = 1'b0;
      drop_frame[p] = 1'b0;
      drop_unless_starting[p] = 1'b0;
      if (!resolved[p]) begin
        action[p] = MATCH_NO_ENTRY;
      end else if (is_open && erring) begin
        action[p] = MATCH_DISCARDED;
      end else if (new_frame[p] || is_open) begin
        if (seen[p] && completing) begin
          action[p] = MATCH_DUPLICATE;
          drop_unless_starting[p] = 1'b1;
        end else if (seen[p]) begin
          action[p] = MATCH_DUPLICATE;
          drop_frame[p] = 1'b1;
        end else begin
          action[p] = MATCH_ACCEPT;
          accept[p] = 1'b1;
        end
      end else if (is_complete) begin
        // A reader start comes late from rx_reader, so it is applied after the rest.
        action[p] = MATCH_DUPLICATE;
        drop_unless_starting[p] = !has_started;
      end else begin
        action[p] = MATCH_DISCARDED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        match_response[p].valid <= 1'b0;
      end
      last_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        match_response[p].valid <= update_valid[p];
      end
      last_valid <= resolved;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      match_response[p].action <= action[p];
      match_response[p].entry <= encode(select[p]);
      match_response[p].generation <= response_generation[p];
      match_response[p].count_agrees <= count_agrees[p];
      last_entry[p] <= select[p];
    end
  end

  // Allocation candidates for the next cycle, lowest and highest free entry. The three
  // cases (no, one or two allocations now) are formed from registers and picked late.
  always_ff @(posedge clk) begin
    entry_mask_t [2:0] free_next;
    free_next[0] = ~live;
    free_next[1] = ~live & ~spare[0];
    free_next[2] = ~live & ~spare[0] & ~spare[1];
    if (!rst_n) begin
      spare[0] <= entry_mask_t'(1);
      spare[1] <= entry_mask_t'(1) << (ENTRIES - 1);
      spare_valid <= 2'b11;
    end else begin
      for (int n = 0; n < 3; n++) begin
        if ((n == 0 && allocate == 2'b00) || (n == 1 && allocate[0] != allocate[1])
            || (n == 2 && allocate == 2'b11)) begin
          spare[0] <= lowest(free_next[n]);
          spare[1] <= highest(free_next[n]);
          spare_valid[0] <= free_next[n] != '0;
          spare_valid[1] <= several(free_next[n]);
        end
      end
    end
  end

  // age: ticks of TIMEOUT_TICK_CYCLES, timeout T held to 1 to 63
  logic [$clog2(TIMEOUT_TICK_CYCLES)-1:0] tick_count;
  logic [AGE_BITS-1:0]                now;
  logic [AGE_BITS-1:0]                timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      now <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
      if (tick_count == '1) begin
        now <= now + 1'b1;
      end
    end
  end

  // An entry lives at most T ticks from its allocation, and 64 ticks is the shortest return
  // of a frame ID (one-byte frames on both ports), so T stays below 64.
  always_ff @(posedge clk) begin
    if (core_config.rx_timeout == 8'd0) begin
      timeout <= 8'd1;
    end else if (core_config.rx_timeout > 8'd63) begin
      timeout <= 8'd63;
    end else begin
      timeout <= core_config.rx_timeout;
    end
  end

  // Sweep pointer. The age of the visited entry is taken in one cycle and acted on in the
  // next, and a free entry is not visited at all.
  logic [ENTRY_BITS-1:0]              pointer;
  entry_mask_t                        pointer_mask;
  logic [ENTRY_BITS-1:0]              visit_entry;
  logic [AGE_BITS-1:0]                visit_age;
  logic                               visit_valid;
  logic                               visit_expired;
  entry_mask_t                        visit_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      pointer_mask <= entry_mask_t'(1);
      visit_valid <= 1'b0;
    end else begin
      pointer <= (pointer == ENTRY_BITS'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
      pointer_mask <= {pointer_mask[ENTRIES-2:0], pointer_mask[ENTRIES-1]};
      visit_valid <= live[pointer];
    end
  end

  // The stamp is picked by the one-hot copy of the pointer, an AND-OR in front of the subtract.
  always_ff @(posedge clk) begin
    logic [AGE_BITS-1:0] stamp;
    logic [AGE_BITS-1:0] age;
    stamp = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      stamp = stamp | (pointer_mask[e] ? stamp_q[e] : '0);
    end
    age = now - stamp;
    visit_entry <= pointer;
    visit_age <= age;
    visit_expired <= age >= timeout;
  end

  assign visit_mask = visit_valid ? decode(visit_entry) : '0;

  // Page recovery scans every entry once and moves the oldest open frame in the mask to
  // discard. The next request is taken only after the acknowledge has gone out. Once a chosen
  // frame leaves the open state, before the decision or in its cycle, the scan discards
  // nothing, because its entry may already hold a new frame by then.
  logic                               scanning;
  logic [ENTRY_BITS:0]                scan_count;
  logic                               scan_decide;
  logic                               best_valid;
  logic                               best_left;
  logic [ENTRY_BITS-1:0]              best_entry;
  logic [AGE_BITS-1:0]                best_age;
  entry_mask_t                        recover_now;
  logic                               candidate;

  assign candidate = scanning && (visit_mask & recover_mask & open_q) != '0
                     && (!best_valid || visit_age > best_age);
  assign recover_now = (scan_decide && best_valid && !best_left)
                       ? decode(best_entry) & open_q & ~complete_now & ~timeout_now : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_decide <= 1'b0;
      recover_ack <= 1'b0;
      recover_found <= 1'b0;
      best_valid <= 1'b0;
      best_left <= 1'b0;
      scan_count <= '0;
    end else begin
      scan_decide <= 1'b0;
      recover_ack <= scan_decide;
      recover_found <= recover_now != '0;
      if (!scanning && !scan_decide && !recover_ack && recover_valid) begin
        scanning <= 1'b1;
        scan_count <= '0;
        best_valid <= 1'b0;
        best_left <= 1'b0;
      end else if (scanning) begin
        scan_count <= scan_count + 1'b1;
        if (candidate) begin
          best_valid <= 1'b1;
        end
        if (best_valid && !open_q[best_entry]) begin
          best_left <= 1'b1;
        end
        if (scan_count == (ENTRY_BITS+1)'(ENTRIES)) begin
          scanning <= 1'b0;
          scan_decide <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate) begin
      best_entry <= visit_entry;
      best_age <= visit_age;
    end
  end

  // discard causes and retirement, per entry
  entry_mask_t                        reader_done_mask;
  entry_mask_t                        timeout_now;
  entry_mask_t                        timeout_hold;
  entry_mask_t                        to_discard;
  entry_mask_t                        enter_discard;
  entry_mask_t                        complete_now;
  entry_mask_t                        allocated;
  entry_mask_t                        update_busy;
  entry_mask_t                        compare_busy;
  entry_mask_t                        retire;
  entry_mask_t                        sweep_pick;
  entry_mask_t                        sweep_out;

  assign reader_done_mask = reader_done_valid ? decode(reader_done_entry) : '0;
  // An open frame does not time out while a fragment of it is in flight or its header is in
  // the update stage. An accepted fragment then always merges into an open frame, so a frame
  // that expires has every late fragment dropped and counted as a discard drop.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      timeout_hold[e] = inflight_q[e] != '0 || update_busy[e];
    end
  end

  assign timeout_now = (visit_expired ? visit_mask : '0) & open_q & ~timeout_hold;
  assign allocated = (allocate[0] ? select[0] : '0) | (allocate[1] ? select[1] : '0);
  // The merge's pulses come without the entry's open state, which is applied here.
  assign complete_now = merge_complete ? merge_mask & open_q : '0;

  always_comb begin
    to_discard = timeout_now | recover_now | (merge_error ? merge_mask & open_q : '0);
    for (int p = 0; p < 2; p++) begin
      if (drop_frame[p] || (drop_unless_starting[p] && !starting_now[p])) begin
        to_discard = to_discard | select[p];
      end
    end
    enter_discard = to_discard & (open_q | complete_q | allocated);
  end

  // No entry retires while a header for it is in the compare or update stage, while a
  // fragment of it is in flight, or while its sweep is still in the page allocator.
  always_comb begin
    update_busy = '0;
    for (int p = 0; p < 2; p++) begin
      if (update_valid[p]) begin
        update_busy = update_busy | update_hit[p] | forward_entry[p];
      end
    end
    compare_busy = (match_request[0].valid ? compare_hit[0] : '0)
                   | (match_request[1].valid ? compare_hit[1] : '0);
    sweep_out = sweep_valid ? decode(sweep_entry) : '0;
    for (int e = 0; e < ENTRIES; e++) begin
      retire[e] = (complete_q[e] || (discard_q[e] && !sweep_busy
                                     && (aged_q[e] || arrived_q[e] >= count_q[e])))
                  && !queued_q[e] && inflight_q[e] == '0 && !sweep_q[e] && !sweep_out[e]
                  && !update_busy[e] && !compare_busy[e];
    end
  end

  // state flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
      complete_q <= '0;
      discard_q <= '0;
      queued_q <= '0;
      started_q <= '0;
      sweep_q <= '0;
      aged_q <= '0;
    end else begin
      open_q <= (open_q | allocated) & ~enter_discard & ~complete_now;
      complete_q <= (complete_q | complete_now) & ~enter_discard & ~retire;
      discard_q <= (discard_q | enter_discard) & ~retire;
      queued_q <= (queued_q | complete_now) & ~reader_done_mask & ~allocated;
      started_q <= (started_q | started_now) & ~reader_done_mask & ~allocated;
      sweep_q <= (sweep_q | enter_discard) & ~sweep_pick;
      aged_q <= (aged_q | timeout_now | ((visit_expired ? visit_mask : '0) & discard_q))
                & ~allocated;
    end
  end

  // sweep requests, lowest pending entry first
  assign sweep_pick = lowest(sweep_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
      event_timeout <= 1'b0;
    end else begin
      sweep_valid <= sweep_q != '0;
      event_timeout <= timeout_now != '0;
    end
  end

  always_ff @(posedge clk) begin
    sweep_entry <= encode(sweep_pick);
  end

  // per-entry counters and stamps
  logic [1:0][63:0]                   index_set;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      index_set[p] = 64'd1 << update_index[p];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic                 write_clk;
    logic                 write;
    logic [1:0]           set;
    logic [1:0]           added;
    logic [1:0]           accepted;
    logic                 done;
    logic [63:0]          bitmap_base;
    logic [6:0]           arrived_base;
    logic [INFLIGHT_BITS-1:0] inflight_base;
    logic [INFLIGHT_BITS-1:0] inflight_kept;
    logic [INFLIGHT_BITS-1:0] inflight_less;

    assign set[0] = resolved[0] && select[0][e];
    assign set[1] = resolved[1] && select[1][e];
    assign added[0] = set[0] && !seen[0];
    assign added[1] = set[1] && !seen[1];
    assign accepted[0] = set[0] && accept[0];
    assign accepted[1] = set[1] && accept[1];
    assign done = merge_done && merge_mask[e];
    assign write = set != 2'b00;
    assign bitmap_base = allocated[e] ? 64'd0 : bitmap_q[e];
    assign arrived_base = allocated[e] ? 7'd0 : arrived_q[e];
    assign inflight_base = allocated[e] ? '0 : inflight_q[e];
    // Both counts are formed before the merge's done pulse picks one.
    assign inflight_kept = (accepted == 2'b11) ? inflight_base + INFLIGHT_BITS'(2)
                           : ((accepted != 2'b00) ? inflight_base + INFLIGHT_BITS'(1)
                                                  : inflight_base);
    assign inflight_less = inflight_kept - INFLIGHT_BITS'(1);

    // key, count and bitmap change only when a header resolves to the entry
    logic [KEY_BITS-1:0]      key;
    logic [6:0]               count;
    logic [63:0]              bitmap;
    logic [6:0]               arrived;
    logic [GEN_BITS-1:0]      generation;
    logic [INFLIGHT_BITS-1:0] inflight;
    logic [AGE_BITS-1:0]      stamp;

    clock_gate gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (allocated[e]) begin
        key <= (allocate[1] && select[1][e]) ? update_key[1] : update_key[0];
        count <= (allocate[1] && select[1][e]) ? update_count[1] : update_count[0];
      end
      bitmap <= bitmap_base | (set[0] ? index_set[0] : 64'd0) | (set[1] ? index_set[1] : 64'd0);
      arrived <= (added == 2'b11) ? arrived_base + 7'd2
                 : ((added != 2'b00) ? arrived_base + 7'd1 : arrived_base);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        generation <= '0;
        inflight <= '0;
      end else begin
        if (allocated[e]) begin
          generation <= generation + 1'b1;
        end
        inflight <= done ? inflight_less : inflight_kept;
      end
    end

    always_ff @(posedge clk) begin
      if (allocated[e]) begin
        stamp <= now;
      end
    end

    assign key_q[e] = key;
    assign count_q[e] = count;
    assign bitmap_q[e] = bitmap;
    assign arrived_q[e] = arrived;
    assign generation_q[e] = generation;
    assign inflight_q[e] = inflight;
    assign stamp_q[e] = stamp;

    // invariants
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(done && inflight_q[e] == '0))
          else $error("frame_match: merge done for entry %0d with nothing in flight", e);
        assert (!(reader_done_mask[e] && !queued_q[e]))
          else $error("frame_match: reader done for entry %0d that is not queued", e);
        assert (!(inflight_q[e] == '1 && accepted != 2'b00))
          else $error("frame_match: in-flight count of entry %0d overflows", e);
      end
    end
  end

  // one key, one entry
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int a = 0; a < ENTRIES; a++) begin
        for (int b = a + 1; b < ENTRIES; b++) begin
          assert (!(live[a] && live[b] && key_q[a] == key_q[b]))
            else $error("frame_match: entries %0d and %0d hold one key", a, b);
        end
      end
    end
  end

endmodule
