// Receive page allocator
//
// The allocator owns the free bitmap of the 128 receive pages and the credits of both
// ports. Each packet credit is backed by a reserved page, except up to two queue credits per
// port that are backed by room in that port's write queue; a fragment arriving on one waits
// there until a page frees. A header-only packet needs no page, so its credit
// returns its reservation to the pool. It also keeps a tag for every page of a merged fragment
// (entry, index, port) for the reader's page search and for the discard sweep. Pages freed
// by the merge or the sweep may still have words in a write queue, so they rest in a limbo
// set until both queues have issued every word pushed before the free. While the reader
// holds entries of complete frames, a new credit also needs a free entry behind it, so a
// host that stops reading holds the link back instead of costing no-entry drops.
module page_allocator
  import offload_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_enable,
  // only the receive enable and the page caps are used here, through a local copy
  /* verilator lint_off UNUSEDSIGNAL */
  input  core_config_t                        core_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                contexts_cleared,

  // USB4 receive credits, one pulse returns one packet credit
  output logic [1:0]                          credit,

  // parsers
  input  logic [1:0]                          page_request,
  input  logic [1:0][4:0]                     page_request_words,
  input  logic [1:0]                          page_skip,
  output logic [1:0][1:0]                     queue_slots,
  output logic [1:0]                          page_grant_valid,
  output logic [1:0][PAGE_BITS-1:0]           page_grant_page,
  input  logic [1:0]                          parser_free_valid,
  input  logic [1:0][PAGE_BITS-1:0]           parser_free_page,
  input  logic [1:0]                          parser_busy,
  // read only by the assertion of the page recovery rule
  input  logic [1:0]                          parser_in_packet,

  // frame_merge
  input  logic                                tag_write_valid,
  input  logic [PAGE_BITS-1:0]                tag_write_page,
  input  logic [ENTRY_BITS-1:0]               tag_write_entry,
  input  logic [5:0]                          tag_write_index,
  input  logic                                tag_write_port,
  input  logic                                merge_free_valid,
  input  logic [PAGE_BITS-1:0]                merge_free_page,
  input  logic                                merge_free_port,
  input  logic                                merge_idle,

  // rx_reader
  input  logic                                search_valid,
  input  logic [ENTRY_BITS-1:0]               search_entry,
  input  logic [5:0]                          search_index,
  output logic                                search_hit,
  output logic [PAGE_BITS-1:0]                search_page,
  input  logic                                reader_free_valid,
  input  logic [PAGE_BITS-1:0]                reader_free_page,
  input  logic                                reader_idle,

  // frame_match
  input  logic                                sweep_valid,
  input  logic [ENTRY_BITS-1:0]               sweep_entry,
  input  logic [OPEN_FRAMES-1:0]              entry_open,
  output logic                                sweep_busy,
  output logic                                recover_valid,
  output logic [OPEN_FRAMES-1:0]              recover_mask,
  input  logic                                recover_ack,
  input  logic                                recover_found,

  // write queue progress from rx_buffer
  input  logic [1:0][RX_SEQUENCE_BITS-1:0]    push_sequence,
  input  logic [1:0][RX_SEQUENCE_BITS-1:0]    retire_sequence,

  output logic                                event_page_recovery
);

  localparam int PAGES = 128;
  localparam int STUCK_CYCLES = 16;
  // An idle port holds at most half the pool, so the other can still take a whole 8 KB frame.
  localparam int UNUSED_CREDITS = 64;
  // unused credits a port may hold while the reader holds entries
  localparam int HELD_BACK_CREDITS = 2;
  // A second queue credit needs room for a whole fragment behind the waiting one.
  localparam int FRAGMENT_WORDS = 16;
  localparam int SHARED_QUEUE_WORDS = RX_QUEUE_WORDS - FRAGMENT_WORDS;

  // Priority encoders as trees of pairs, lowest or highest set page first.
  function automatic logic [PAGE_BITS-1:0] first_page(input logic [PAGES-1:0] pages,
                                                      input logic highest);
    logic [PAGES-1:0]                 found;
    logic [PAGES-1:0][PAGE_BITS-1:0] index;
    for (int p = 0; p < PAGES; p++) begin
      found[p] = pages[p];
      index[p] = PAGE_BITS'(p);
    end
    for (int level = 1; level <= PAGE_BITS; level++) begin
      for (int k = 0; k < (PAGES >> level); k++) begin
        logic take_upper;
        take_upper = highest ? found[2*k+1] : !found[2*k];
        index[k] = take_upper ? index[2*k+1] : index[2*k];
        found[k] = found[2*k] || found[2*k+1];
      end
    end
    return index[0];
  endfunction

  // the search matches one page at most, so its index is an OR of the matching lines
  function automatic logic [PAGE_BITS-1:0] one_hot_page(input logic [PAGES-1:0] pages);
    logic [PAGE_BITS-1:0] found;
    found = '0;
    for (int p = 0; p < PAGES; p++) begin
      if (pages[p]) begin
        found = found | PAGE_BITS'(p);
      end
    end
    return found;
  endfunction

  // Every word pushed before the snapshot has been issued once the retire pointer has moved
  // past it. At most 25 words are queued, so a distance of 1 to 25 means not yet.
  function automatic logic sequence_passed(input logic [RX_SEQUENCE_BITS-1:0] snapshot,
                                           input logic [RX_SEQUENCE_BITS-1:0] retire);
    logic [RX_SEQUENCE_BITS-1:0] distance;
    distance = snapshot - retire;
    return distance == '0 || distance > RX_SEQUENCE_BITS'(RX_QUEUE_WORDS);
  endfunction

  // state
  logic [PAGES-1:0]       free_pages;
  logic [7:0]             unreserved;
  logic [1:0][7:0]        credits;
  logic [1:0][7:0]        held;
  logic [1:0][1:0]        queue_unused;
  logic [1:0]             waiter_seen;
  logic                   enabled;
  logic                   waiter_turn;
  logic                   credit_turn;

  logic [PAGES-1:0]       limbo_collect;
  logic [7:0]             limbo_collect_count;
  logic [PAGES-1:0]       limbo_wait;
  logic [7:0]             limbo_wait_count;
  logic [1:0][RX_SEQUENCE_BITS-1:0] snapshot;
  logic [1:0]             snapshot_passed;

  logic [PAGES-1:0]                  tag_valid;
  logic [PAGES-1:0][ENTRY_BITS-1:0]  tag_entry;
  logic [PAGES-1:0][5:0]             tag_index;
  logic [PAGES-1:0]                  tag_port;
  logic [1:0][OPEN_FRAMES-1:0]       holds;

  // Local copy of the fields used here, so that the wire from the control crossing at the
  // south edge ends in a register. The unit applies a configuration change a cycle later.
  logic [1:0][7:0]        caps;
  logic                   receive_enable;

  always_ff @(posedge clk) begin
    caps[0] <= core_config.rx_page_cap0;
    caps[1] <= core_config.rx_page_cap1;
    receive_enable <= core_config.rx_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else if (contexts_cleared) begin
      enabled <= 1'b1;
    end
  end

  // entries in use
  // An entry is in use while it is open or still holds tagged pages, which covers a complete
  // frame until the reader has freed its last page. A discarded entry counts as free once its
  // sweep has begun, although frame_match may keep it a while longer.
  logic [OPEN_FRAMES-1:0][6:0]  entry_pages;
  logic [OPEN_FRAMES-1:0]       entry_has_pages;
  logic                         reader_freed;
  logic [PAGE_BITS-1:0]         reader_freed_page;
  logic                         reader_looked_up;
  logic [ENTRY_BITS-1:0]        reader_freed_entry;
  logic                         reader_freed_port;
  logic                         reader_holds;
  logic [1:0][3:0]              credit_taken;
  logic [ENTRY_BITS:0]          entry_budget;
  logic                         entry_budget_valid;
  logic [1:0][1:0]              unused_held;
  logic [1:0]                   entry_room;

  always_comb begin
    for (int e = 0; e < OPEN_FRAMES; e++) begin
      entry_has_pages[e] = entry_pages[e] != 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_freed <= 1'b0;
      reader_looked_up <= 1'b0;
      reader_holds <= 1'b0;
    end else begin
      reader_freed <= reader_free_valid;
      reader_looked_up <= reader_freed;
      reader_holds <= (entry_has_pages & ~entry_open) != '0;
    end
  end

  // A page freed by the reader is looked up in the tags a cycle later, from a local copy of
  // its number, and leaves the counts of its entry and port a cycle after that. Its tag cannot
  // change meanwhile, because the page is granted again at the earliest in the cycle after the
  // free and tagged many cycles after that.
  always_ff @(posedge clk) begin
    reader_freed_page <= reader_free_page;
    reader_freed_entry <= tag_entry[reader_freed_page];
    reader_freed_port <= tag_port[reader_freed_page];
  end

  // Every unused credit can open a new frame. While the reader holds entries, a port gets a
  // credit only if it holds fewer than HELD_BACK_CREDITS unused ones and if its own unused
  // credits, plus the other port's up to HELD_BACK_CREDITS, still fit in entry_budget after two
  // more grants. Credits that the other port was given before the entries began to wait count
  // only up to that limit, so a port with long fragments and many such credits cannot stop
  // the other. The budget is formed a cycle ahead, to keep the sum off the credit loop.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      unused_held[p] = 9'(credits[p]) + 9'(queue_unused[p]) >= 9'(HELD_BACK_CREDITS) ? 2'd2
                       : credits[p][1:0] + queue_unused[p];
    end
    for (int p = 0; p < 2; p++) begin
      entry_room[p] = !reader_holds
                      || (unused_held[p] < 2'(HELD_BACK_CREDITS) && entry_budget_valid
                          && (ENTRY_BITS+1)'(unused_held[0]) + (ENTRY_BITS+1)'(unused_held[1]) <= entry_budget);
    end
  end

  // page requests
  // A request that finds no page credit outstanding came on a queue credit and waits.
  logic [1:0] request_active;
  logic [1:0] immediate;
  logic [1:0] waiting;
  logic [1:0] page_credit_room;
  logic [1:0] queue_credit_room;
  logic [1:0] queue_word_room;
  logic [1:0] grant_waiter;
  logic [1:0] page_credit;
  logic [1:0] queue_credit_issue;
  logic [1:0] queue_credit_taken;
  logic [1:0] skip_page_credit;
  logic [1:0] skip_queue_credit;
  logic [1:0] grant;
  logic [1:0][8:0] share;
  logic       waiter_contest;
  logic       credit_contest;
  logic [8:0] lead;
  logic [8:0] lead_now;
  logic       offered_none;
  logic       offered_one;
  logic       offered_two;
  logic       offered_three;
  logic [1:0] entry_held;
  logic [1:0] gives_way;
  logic [1:0] credit_room;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      request_active[p] = page_request[p] && !page_grant_valid[p];
      immediate[p] = request_active[p] && credits[p] != 8'd0;
      waiting[p] = request_active[p] && credits[p] == 8'd0;
      queue_credit_taken[p] = waiting[p] && !waiter_seen[p];
      // Credits are alike to the link, so a skip takes a page credit that no request takes
      // in this cycle, else a queue credit.
      skip_page_credit[p] = page_skip[p] && credits[p] > 8'(immediate[p]);
      skip_queue_credit[p] = page_skip[p] && !skip_page_credit[p];
      share[p] = {1'b0, held[p]} + {1'b0, credits[p]};
      page_credit_room[p] = share[p] < {1'b0, caps[p]}
                            && credits[p] < 8'(UNUSED_CREDITS) && entry_room[p];
      // The queue credits lie outside the cap, so their fragments may take page cap + 2.
      queue_credit_room[p] = share[p] <= {1'b0, caps[p]};
    end

    // Last pages
    // The lead is port 0's pages plus unused page credits less port 1's, kept as a register of
    // its own to keep two sums off the credit loop. A page freed by the reader leaves its
    // port's count two cycles after the free, so rule 2 offers it from the cycle in which that
    // port is known, and the lead is corrected for the cycle. Waiters need no count and take
    // it at once. A port that leads by 1 or 2 leaves the last pages to the other, so that two
    // frames that fill the pool together end with equal counts, whatever the phase between
    // them. It gives way while the other port qualifies for a credit or is held back by the
    // entry rule alone. A larger lead is no pair of frames, and its port takes pages as before.
    lead_now = lead - 9'(reader_looked_up && reader_freed_port == 1'b0)
                    + 9'(reader_looked_up && reader_freed_port == 1'b1);
    offered_none = unreserved == 8'(reader_freed);
    offered_one = unreserved == 8'd1 + 8'(reader_freed);
    offered_two = unreserved == 8'd2 + 8'(reader_freed);
    offered_three = unreserved == 8'd3 + 8'(reader_freed);
    for (int p = 0; p < 2; p++) begin
      entry_held[p] = share[p] < {1'b0, caps[p]} && credits[p] < 8'(UNUSED_CREDITS)
                      && !entry_room[p];
    end
    gives_way[0] = (lead_now == 9'd1 && (offered_one || offered_two))
                   || (lead_now == 9'd2 && (offered_one || offered_two || offered_three));
    gives_way[1] = (lead_now == -9'sd1 && (offered_one || offered_two))
                   || (lead_now == -9'sd2 && (offered_one || offered_two || offered_three));
    for (int p = 0; p < 2; p++) begin
      credit_room[p] = page_credit_room[p]
                       && !(gives_way[p] && (page_credit_room[1 - p] || entry_held[1 - p]));
    end

    // Waiters come first, whatever their cap, and share a last page by turns. The turn moves
    // only when one port lost a page to the other: pages often free at a fixed even period,
    // which a turn that moved every cycle would hand to the same port each time.
    grant_waiter = '0;
    waiter_contest = 1'b0;
    if (waiting[0] && waiting[1]) begin
      if (unreserved >= 8'd2) begin
        grant_waiter = 2'b11;
      end else if (unreserved == 8'd1) begin
        grant_waiter[waiter_turn] = 1'b1;
        waiter_contest = 1'b1;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        grant_waiter[p] = waiting[p] && unreserved != 8'd0;
      end
    end

    // A last page goes to the port with fewer pages plus unused page credits, and ties go by
    // turns. A short last fragment then leaves on a page credit and the queue credit stays for
    // the fragment after it, which a credit issued after the short fragment's header would
    // reach too late.
    page_credit = '0;
    credit_contest = 1'b0;
    if (enabled && receive_enable && waiting == 2'b00) begin
      if (credit_room == 2'b11) begin
        if (!offered_none && !offered_one) begin
          page_credit = 2'b11;
        end else if (offered_one) begin
          if (lead_now[8]) begin
            page_credit[0] = 1'b1;
          end else if (lead_now != 9'd0) begin
            page_credit[1] = 1'b1;
          end else begin
            page_credit[credit_turn] = 1'b1;
            credit_contest = 1'b1;
          end
        end
      end else begin
        for (int p = 0; p < 2; p++) begin
          page_credit[p] = credit_room[p] && !offered_none;
        end
      end
    end

    for (int p = 0; p < 2; p++) begin
      // A second queue credit only behind a waiting fragment short enough to leave room for a
      // whole fragment. Its word count comes registered with the request, and a waiting
      // request with one slot taken is that fragment. A fragment granted in this cycle holds
      // no room, and held does not count its page yet, so it gets no second credit.
      queue_word_room[p] = queue_slots[p] == 2'd0
                           || (queue_slots[p] == 2'd1 && waiting[p] && !grant_waiter[p]
                               && page_request_words[p] <= 5'(SHARED_QUEUE_WORDS));
      queue_credit_issue[p] = enabled && receive_enable && entry_room[p] && queue_credit_room[p]
                              && queue_word_room[p] && !page_credit[p];
      grant[p] = immediate[p] || grant_waiter[p];
    end
  end

  // Free entries less two grants and the headers whose credit is spent but whose allocation
  // entry_open does not show yet, as they stand in the next cycle. A header-only packet can
  // open a frame too, so its skip counts beside the requests.
  always_ff @(posedge clk) begin
    logic [1:0][3:0]     taken_next;
    logic [ENTRY_BITS:0] free_next;
    logic [ENTRY_BITS:0] claimed_next;
    for (int p = 0; p < 2; p++) begin
      taken_next[p] = {credit_taken[p][1:0], page_skip[p], immediate[p] || queue_credit_taken[p]};
    end
    free_next = (ENTRY_BITS+1)'($countones(~(entry_open | entry_has_pages)));
    claimed_next = (ENTRY_BITS+1)'($countones(taken_next)) + (ENTRY_BITS+1)'(2);
    if (!rst_n) begin
      credit_taken <= '0;
      entry_budget <= '0;
      entry_budget_valid <= 1'b0;
    end else begin
      credit_taken <= taken_next;
      entry_budget <= free_next - claimed_next;
      entry_budget_valid <= free_next >= claimed_next;
    end
  end

  // Port 0 takes the lowest free page and port 1 the highest. Two grants in one cycle always
  // find two free pages, because every grant is backed by a credit or an unreserved page.
  logic [PAGE_BITS-1:0] low_free;
  logic [PAGE_BITS-1:0] high_free;

  assign low_free = first_page(free_pages, 1'b0);
  assign high_free = first_page(free_pages, 1'b1);

  // frees
  logic [PAGES-1:0] direct_free;
  logic [PAGES-1:0] limbo_add;
  logic [PAGES-1:0] grant_mask;
  logic [1:0][2:0]  free_count_port;
  logic [1:0]       direct_free_count;

  // sweep
  logic [OPEN_FRAMES-1:0] sweep_pending;
  logic                   sweep_select_valid;
  logic [ENTRY_BITS-1:0]  sweep_select_entry;
  logic                   sweep_draining;
  logic [PAGES-1:0]       sweep_found;
  logic [PAGES-1:0]       sweep_page;
  logic                   sweep_free_valid;
  logic                   sweep_free_port;
  logic [ENTRY_BITS-1:0]  sweep_next_entry;

  always_comb begin
    direct_free = '0;
    limbo_add = '0;
    grant_mask = '0;
    free_count_port = '0;
    for (int p = 0; p < 2; p++) begin
      if (parser_free_valid[p]) begin
        direct_free[parser_free_page[p]] = 1'b1;
        free_count_port[p] = free_count_port[p] + 3'd1;
      end
    end
    if (reader_free_valid) begin
      direct_free[reader_free_page] = 1'b1;
    end
    if (reader_looked_up) begin
      free_count_port[reader_freed_port] = free_count_port[reader_freed_port] + 3'd1;
    end
    if (merge_free_valid) begin
      limbo_add[merge_free_page] = 1'b1;
      free_count_port[merge_free_port] = free_count_port[merge_free_port] + 3'd1;
    end
    if (sweep_free_valid) begin
      limbo_add = limbo_add | sweep_page;
      free_count_port[sweep_free_port] = free_count_port[sweep_free_port] + 3'd1;
    end
    if (grant[0]) begin
      grant_mask[low_free] = 1'b1;
    end
    if (grant[1]) begin
      grant_mask[high_free] = 1'b1;
    end
    direct_free_count = 2'(parser_free_valid[0]) + 2'(parser_free_valid[1])
                        + 2'(reader_free_valid);
  end

  // limbo epochs
  logic [1:0] passed_now;
  logic       release_limbo;
  logic [7:0] limbo_add_count;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      passed_now[q] = snapshot_passed[q] || sequence_passed(snapshot[q], retire_sequence[q]);
    end
    release_limbo = passed_now == 2'b11;
    limbo_add_count = 8'(merge_free_valid) + 8'(sweep_free_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pages <= '1;
      unreserved <= 8'(PAGES);
      credits <= '0;
      held <= '0;
      lead <= '0;
      queue_unused <= '0;
      queue_slots <= '0;
      waiter_seen <= '0;
      waiter_turn <= 1'b0;
      credit_turn <= 1'b0;
      limbo_collect <= '0;
      limbo_collect_count <= '0;
      limbo_wait <= '0;
      limbo_wait_count <= '0;
      snapshot <= '0;
      snapshot_passed <= '0;
    end else begin
      free_pages <= (free_pages & ~grant_mask) | direct_free
                    | (release_limbo ? limbo_wait : '0);
      unreserved <= unreserved + 8'(direct_free_count)
                    + 8'(skip_page_credit[0]) + 8'(skip_page_credit[1])
                    + (release_limbo ? limbo_wait_count : 8'd0)
                    - 8'(page_credit[0]) - 8'(page_credit[1])
                    - 8'(grant_waiter[0]) - 8'(grant_waiter[1]);

      // each port's count moves by its page credits and waiter grants less its skips and frees
      lead <= lead + 9'(page_credit[0]) + 9'(grant_waiter[0]) + 9'(free_count_port[1])
              + 9'(skip_page_credit[1]) - 9'(page_credit[1]) - 9'(grant_waiter[1])
              - 9'(free_count_port[0]) - 9'(skip_page_credit[0]);
      for (int p = 0; p < 2; p++) begin
        credits[p] <= credits[p] + 8'(page_credit[p]) - 8'(immediate[p])
                      - 8'(skip_page_credit[p]);
        held[p] <= held[p] + 8'(grant[p]) - 8'(free_count_port[p]);
        // A slot stays taken from the credit until its fragment has a page.
        queue_unused[p] <= queue_unused[p] + 2'(queue_credit_issue[p])
                           - 2'(queue_credit_taken[p]) - 2'(skip_queue_credit[p]);
        queue_slots[p] <= queue_slots[p] + 2'(queue_credit_issue[p])
                          - 2'(grant_waiter[p]) - 2'(skip_queue_credit[p]);
        waiter_seen[p] <= waiting[p] && !grant_waiter[p];
      end
      if (waiter_contest) begin
        waiter_turn <= !waiter_turn;
      end
      if (credit_contest) begin
        credit_turn <= !credit_turn;
      end

      if (release_limbo) begin
        limbo_wait <= limbo_collect | limbo_add;
        limbo_wait_count <= limbo_collect_count + limbo_add_count;
        limbo_collect <= '0;
        limbo_collect_count <= '0;
        snapshot <= push_sequence;
        snapshot_passed <= '0;
      end else begin
        limbo_collect <= limbo_collect | limbo_add;
        limbo_collect_count <= limbo_collect_count + limbo_add_count;
        snapshot_passed <= passed_now;
      end
    end
  end

  // grants and credits leave from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_grant_valid <= '0;
      credit <= '0;
    end else begin
      page_grant_valid <= grant;
      credit <= page_credit | queue_credit_issue;
    end
  end

  always_ff @(posedge clk) begin
    page_grant_page[0] <= low_free;
    page_grant_page[1] <= high_free;
  end

  // page tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      // A tag write and a sweep free of another page can fall in one cycle.
      logic [PAGES-1:0] next_valid;
      next_valid = tag_valid;
      if (sweep_free_valid) begin
        next_valid = next_valid & ~sweep_page;
      end
      if (reader_free_valid) begin
        next_valid[reader_free_page] = 1'b0;
      end
      if (tag_write_valid) begin
        next_valid[tag_write_page] = 1'b1;
      end
      tag_valid <= next_valid;
    end
  end

  // Pages per entry: a tag write adds one, a page freed by the reader takes one off two cycles
  // later, and the start of the entry's sweep clears the count, since the sweep frees every
  // page that is left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_pages <= '0;
    end else begin
      // The tag write comes late from the merge, so it only picks between two counts formed
      // from registers.
      for (int e = 0; e < OPEN_FRAMES; e++) begin
        logic       removed;
        logic [6:0] kept;
        logic [6:0] grown;
        removed = reader_looked_up && reader_freed_entry == ENTRY_BITS'(e) && entry_has_pages[e];
        kept = entry_pages[e] - 7'(removed);
        grown = kept + 7'd1;
        if (sweep_select_valid && sweep_select_entry == ENTRY_BITS'(e)) begin
          entry_pages[e] <= '0;
        end else if (tag_write_valid && tag_write_entry == ENTRY_BITS'(e)) begin
          entry_pages[e] <= grown;
        end else begin
          entry_pages[e] <= kept;
        end
      end
    end
  end

  // Each tag has its own clock gate, opened only by a write to that page.
  for (genvar p = 0; p < PAGES; p++) begin : tag
    logic                  row_clk;
    logic [ENTRY_BITS-1:0] stored_entry;
    logic [5:0]            stored_index;
    logic                  stored_port;

    clock_gate gate (
      .clk         (clk),
      .enable      (tag_write_valid && tag_write_page == PAGE_BITS'(p)),
      .test_enable (scan_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored_entry <= tag_write_entry;
      stored_index <= tag_write_index;
      stored_port <= tag_write_port;
    end

    assign tag_entry[p] = stored_entry;
    assign tag_index[p] = stored_index;
    assign tag_port[p] = stored_port;
  end

  // page search for the reader
  // A frame completes in the cycle its last tag is written, and the reader can search for
  // that tag in the same cycle, so the tag being written is compared too.
  logic [PAGES-1:0] search_match;
  logic             search_written;

  always_comb begin
    for (int p = 0; p < PAGES; p++) begin
      search_match[p] = tag_valid[p] && tag_entry[p] == search_entry
                        && tag_index[p] == search_index;
    end
    search_written = tag_write_valid && tag_write_entry == search_entry
                     && tag_write_index == search_index;
  end

  // The reader searches only pages of complete frames, whose tags are all written, so every
  // search finds its page and search_hit is the registered request. That keeps the match
  // reduction off the flag, and the assertion below holds the rule.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_hit <= 1'b0;
    end else begin
      search_hit <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    search_page <= search_written ? tag_write_page : one_hot_page(search_match);
  end

  // Discard sweep: pick an entry, find its pages, then free them one a cycle into limbo. The
  // merge writes no tag for an entry after frame_match has asked for its sweep, and nothing
  // else touches a discarded entry's tags, so they hold still meanwhile.
  always_comb begin
    sweep_next_entry = '0;
    for (int e = OPEN_FRAMES - 1; e >= 0; e--) begin
      if (sweep_pending[e]) begin
        sweep_next_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign sweep_free_valid = sweep_draining && sweep_found != '0;
  assign sweep_free_port = (sweep_page & tag_port) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pending <= '0;
      sweep_select_valid <= 1'b0;
      sweep_draining <= 1'b0;
    end else begin
      logic start;
      start = sweep_pending != '0 && !sweep_select_valid && !sweep_draining;
      if (start) begin
        sweep_pending[sweep_next_entry] <= 1'b0;
      end
      if (sweep_valid) begin
        sweep_pending[sweep_entry] <= 1'b1;
      end
      sweep_select_valid <= start;
      if (sweep_select_valid) begin
        sweep_draining <= 1'b1;
      end else if (sweep_draining && (sweep_found & ~sweep_page) == '0) begin
        sweep_draining <= 1'b0;
      end
    end
  end

  // The lowest page still to free is registered beside the found set, so the free that
  // follows starts from a register.
  always_ff @(posedge clk) begin
    logic [PAGES-1:0] found;
    logic [PAGES-1:0] below;
    sweep_select_entry <= sweep_next_entry;
    found = sweep_found;
    if (sweep_select_valid) begin
      for (int p = 0; p < PAGES; p++) begin
        found[p] = tag_valid[p] && tag_entry[p] == sweep_select_entry;
      end
    end else if (sweep_free_valid) begin
      found = sweep_found & ~sweep_page;
    end
    below = found;
    for (int span = 1; span < PAGES; span = span * 2) begin
      below = below | (below << span);
    end
    sweep_found <= found;
    sweep_page <= found & ~(below << 1);
  end

  assign sweep_busy = sweep_pending != '0 || sweep_select_valid || sweep_draining;

  // Entries holding each port's pages; only open entries matter for recovery.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holds <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int e = 0; e < OPEN_FRAMES; e++) begin
          logic written;
          written = tag_write_valid && tag_write_port == p[0]
                    && tag_write_entry == ENTRY_BITS'(e);
          holds[p][e] <= (holds[p][e] || written) && entry_open[e];
        end
      end
    end
  end

  // Page recovery, per port. When a port's fragment waits for a page, or the port holds more
  // than its cap and no credit, and nothing else can free a page (merge empty, no frame
  // complete, reader idle, no sweep or limbo pending, the other parser between packets), the
  // oldest open frame holding that port's pages is discarded.
  logic [1:0]      starved;
  logic [1:0]      stuck;
  logic [1:0][4:0] stuck_cycles;
  logic [1:0]      recover_candidate;
  logic            recover_port;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      starved[p] = waiting[p]
                   || (credits[p] == 8'd0 && queue_unused[p] == 2'd0 && !queue_credit_room[p]);
      stuck[p] = starved[p] && merge_idle && reader_idle && !parser_busy[1 - p] && !sweep_busy
                 && limbo_collect_count == 8'd0 && limbo_wait_count == 8'd0;
      recover_candidate[p] = stuck_cycles[p] == 5'(STUCK_CYCLES)
                             && (holds[p] & entry_open) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stuck_cycles <= '0;
      recover_valid <= 1'b0;
      recover_port <= 1'b0;
      event_page_recovery <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (!stuck[p] || (recover_valid && recover_ack)) begin
          stuck_cycles[p] <= '0;
        end else if (stuck_cycles[p] != 5'(STUCK_CYCLES)) begin
          stuck_cycles[p] <= stuck_cycles[p] + 5'd1;
        end
      end
      // A scan whose frame timed out before its end discards nothing and is not counted.
      event_page_recovery <= recover_valid && recover_ack && recover_found;
      if (recover_valid) begin
        if (recover_ack) begin
          recover_valid <= 1'b0;
        end
      end else if (recover_candidate != 2'b00) begin
        recover_valid <= 1'b1;
        recover_port <= recover_candidate[0] ? 1'b0 : 1'b1;
      end
    end
  end

  assign recover_mask = holds[recover_port] & entry_open;

  // The page recovery rule (specification, Reassembly, rule Page recovery), in its own terms:
  // when a port's queued fragment waits for a page or the port holds more pages than its cap
  // and no credit, the merge is empty, no frame is complete, the reader is idle, the other
  // port's parser is between packets and no freed page is still on its way back, all for 16
  // cycles in a row, and an open frame holds pages filled by that port, a recovery has started
  // by the cycle after. The count runs beside the allocator's own and takes the other parser's
  // state from the packet framing alone.
  logic [1:0]      rule_holds;
  logic [1:0][4:0] rule_cycles;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rule_holds[p] = (waiting[p]
                       || (credits[p] == 8'd0 && queue_unused[p] == 2'd0 && held[p] > caps[p]))
                      && merge_idle && reader_idle && !parser_in_packet[1 - p]
                      && !sweep_busy && limbo_collect_count == 8'd0 && limbo_wait_count == 8'd0
                      && (holds[p] & entry_open) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_cycles <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (!rule_holds[p] || (recover_valid && recover_ack)) begin
          rule_cycles[p] <= '0;
        end else if (rule_cycles[p] != 5'(STUCK_CYCLES + 1)) begin
          rule_cycles[p] <= rule_cycles[p] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 2; p++) begin
        assert (!(rule_cycles[p] == 5'(STUCK_CYCLES + 1) && !recover_valid))
          else $error("page_allocator: port %0d met the page recovery rule for 16 cycles and no recovery started", p);
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant_mask & ~free_pages) == '0)
        else $error("page_allocator: grant of a page that is not free");
      assert (!(grant == 2'b11 && low_free == high_free))
        else $error("page_allocator: both ports granted one page");
      assert ((direct_free & free_pages) == '0 && (limbo_add & free_pages) == '0)
        else $error("page_allocator: page freed twice");
      assert (!(search_valid && search_match == '0 && !search_written))
        else $error("page_allocator: page search for entry %0d index %0d found no page",
                    search_entry, search_index);
      for (int p = 0; p < 2; p++) begin
        assert (!(grant_waiter[p] && queue_slots[p] == 2'd0)
                && !((queue_credit_taken[p] || skip_queue_credit[p]) && queue_unused[p] == 2'd0)
                && queue_unused[p] <= queue_slots[p] && queue_slots[p] <= 2'd2)
          else $error("page_allocator: port %0d queue credits out of step", p);
      end
      assert (lead == share[0] - share[1])
        else $error("page_allocator: lead %0d is not the difference of the counts %0d and %0d",
                    lead, share[0], share[1]);
      assert (!(reader_looked_up && !entry_has_pages[reader_freed_entry]))
        else $error("page_allocator: reader freed a page of entry %0d, which holds none",
                    reader_freed_entry);
    end
  end

endmodule
