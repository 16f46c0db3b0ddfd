// Unit test of page_allocator: credits after reset, grants, the per-port page recovery,
// credits held back while the reader holds entries, the entry rule against the other port's
// unused credits, two fragments waiting on one port, the cap and the entry rule on the second
// queue credit, a page credit taken by a queued fragment
`timescale 1ps/1ps
module page_allocator_tb;
  import offload_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #391 clk = !clk;

  core_config_t                 core_config;
  logic                         contexts_cleared = 1'b0;
  logic [1:0]                   credit;
  logic [1:0]                   page_request = '0;
  logic [1:0][4:0]              page_request_words = {5'd8, 5'd8};
  logic [1:0][1:0]              queue_slots;
  logic [1:0]                   page_skip = '0;
  logic [1:0]                   page_grant_valid;
  logic [1:0][PAGE_BITS-1:0]    page_grant_page;
  logic [1:0]                   parser_free_valid = '0;
  logic [1:0][PAGE_BITS-1:0]    parser_free_page = '0;
  logic [1:0]                   parser_busy = '0;
  logic [1:0]                   parser_in_packet;
  logic                         tag_write_valid = 1'b0;
  logic [PAGE_BITS-1:0]         tag_write_page = '0;
  logic [ENTRY_BITS-1:0]        tag_write_entry = '0;
  logic [5:0]                   tag_write_index = '0;
  logic                         tag_write_port = 1'b0;
  logic                         merge_free_valid = 1'b0;
  logic [PAGE_BITS-1:0]         merge_free_page = '0;
  logic                         merge_free_port = 1'b0;
  logic                         merge_idle = 1'b1;
  logic                         search_valid = 1'b0;
  logic [ENTRY_BITS-1:0]        search_entry = '0;
  logic [5:0]                   search_index = '0;
  logic                         search_hit;
  logic [PAGE_BITS-1:0]         search_page;
  logic                         reader_free_valid = 1'b0;
  logic [PAGE_BITS-1:0]         reader_free_page = '0;
  logic                         reader_idle = 1'b1;
  logic                         sweep_valid = 1'b0;
  logic [ENTRY_BITS-1:0]        sweep_entry = '0;
  logic [OPEN_FRAMES-1:0]       entry_open = '0;
  logic                         sweep_busy;
  logic                         recover_valid;
  logic [OPEN_FRAMES-1:0]       recover_mask;
  logic                         recover_ack = 1'b0;
  logic                         recover_found = 1'b0;
  logic [1:0][RX_SEQUENCE_BITS-1:0] push_sequence = '0;
  logic [1:0][RX_SEQUENCE_BITS-1:0] retire_sequence = '0;
  logic                         event_page_recovery;
  logic                         scan_enable = 1'b0;

  // both flags follow the parser's payload state
  assign parser_in_packet = parser_busy;

  page_allocator dut (.*);

  int errors = 0;
  bit corrupt = 1'b0;
  int credits_seen [2] = '{0, 0};
  int recoveries = 0;
  int recovery_events = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 2; p++) begin
        if (credit[p]) begin
          credits_seen[p]++;
        end
      end
      if (recover_valid) begin
        recoveries++;
      end
      if (event_page_recovery) begin
        recovery_events++;
      end
    end
  end

  // One fragment arrives on a port: the request stays up until the grant.
  task automatic take_page(input int port, output int page, input int wait_limit);
    int waited;
    @(negedge clk);
    page_request[port] = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (!page_grant_valid[port] && waited < wait_limit);
    page = int'(page_grant_page[port]);
    @(negedge clk);
    page_request[port] = 1'b0;
    if (!page_grant_valid[port] && waited >= wait_limit) begin
      page = -1;
    end
  endtask

  // A fragment's request goes up and stays up.
  task automatic ask_page(input int port, input int words);
    @(negedge clk);
    page_request_words[port] = 5'(words);
    page_request[port] = 1'b1;
  endtask

  task automatic free_read_page(input int page);
    @(negedge clk);
    reader_free_valid = 1'b1;
    reader_free_page = PAGE_BITS'(page);
    @(negedge clk);
    reader_free_valid = 1'b0;
  endtask

  task automatic wait_grant(input int port, output int page);
    while (!page_grant_valid[port]) begin
      @(posedge clk);
      #1;
    end
    page = int'(page_grant_page[port]);
  endtask

  task automatic restart(input int cap0, input int cap1);
    @(negedge clk);
    rst_n = 1'b0;
    entry_open = '0;
    core_config.rx_page_cap0 = 8'(cap0);
    core_config.rx_page_cap1 = 8'(cap1);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic write_tag(input int page, input int entry, input int index, input int port);
    @(negedge clk);
    tag_write_valid = 1'b1;
    tag_write_page = PAGE_BITS'(page);
    tag_write_entry = ENTRY_BITS'(entry);
    tag_write_index = 6'(index);
    tag_write_port = 1'(port);
    @(negedge clk);
    tag_write_valid = 1'b0;
  endtask

  initial begin
    int page;
    int searched_page;
    int pages_of_entry [int];
    if ($test$plusargs("corrupt")) begin
      corrupt = 1'b1;
    end
    core_config = CONFIG_RESET;
    core_config.rx_page_cap0 = 8'd64;
    core_config.rx_page_cap1 = 8'd64;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // no credit before the contexts are cleared
    repeat (20) @(negedge clk);
    check(credits_seen[0] == 0 && credits_seen[1] == 0, "credit before contexts cleared");
    contexts_cleared = 1'b1;
    repeat (200) @(negedge clk);

    // each port: 64 page credits and the queue credit
    check(credits_seen[0] == 65 && credits_seen[1] == 65,
          $sformatf("credits after reset %0d and %0d", credits_seen[0], credits_seen[1]));

    // Every page is now reserved. A good fragment must still get its page and nothing may
    // be discarded, with the merge empty and the reader idle.
    entry_open[1] = 1'b1;
    take_page(0, page, 4);
    check(page >= 0, "first fragment got no page");
    write_tag(page, 1, 0, 0);
    pages_of_entry[1] = 1;
    repeat (60) @(negedge clk);
    check(recoveries == 0, "recovery with every page reserved and nothing waiting");

    // A header-only packet takes no page, so its reservation comes back as one more credit.
    begin
      int credits_before;
      credits_before = credits_seen[1];
      page_skip[1] = 1'b1;
      @(negedge clk);
      page_skip[1] = 1'b0;
      repeat (6) @(negedge clk);
      check(credits_seen[1] == credits_before + 1,
            $sformatf("%0d credits after a header-only packet, expected 1",
                      credits_seen[1] - credits_before));
    end

    // Three 8 KB frames of 128-byte fragments, interleaved on port 0, take its 64 pages.
    entry_open[2] = 1'b1;
    entry_open[3] = 1'b1;
    for (int f = 1; f < 64; f++) begin
      int entry;
      entry = 1 + f % 3;
      take_page(0, page, 4);
      check(page >= 0, $sformatf("fragment %0d got no page", f));
      write_tag(page, entry, f / 3, 0);
      if (entry == 2 && f / 3 == 0) begin
        searched_page = page;
      end
    end
    // one frame on port 1 holds pages too, and must stay out of port 0's recovery
    entry_open[5] = 1'b1;
    take_page(1, page, 4);
    write_tag(page, 5, 0, 1);

    // The next fragment on port 0 came on the queue credit and waits. Port 1's 63 reserved
    // pages stay empty, so only recovery can free a page for it.
    fork
      take_page(0, page, 400);
    join_none
    wait (recover_valid);
    #1;
    check(recover_mask[3:1] == 3'b111 && recover_mask[5] == 1'b0 && recover_mask[0] == 1'b0
          && !corrupt,
          $sformatf("recovery mask %h", recover_mask[7:0]));
    @(negedge clk);
    recover_ack = 1'b1;
    recover_found = 1'b1;
    @(negedge clk);
    recover_ack = 1'b0;
    recover_found = 1'b0;
    // frame_match discards the oldest frame in the mask, entry 1, and asks for its sweep
    entry_open[1] = 1'b0;
    sweep_valid = 1'b1;
    sweep_entry = ENTRY_BITS'(1);
    @(negedge clk);
    sweep_valid = 1'b0;
    wait fork;
    check(page >= 0, "waiting fragment got no page after the recovery");
    check(recoveries > 0 && recoveries < 6, $sformatf("recovery requested for %0d cycles",
                                                       recoveries));
    check(recovery_events == 1, $sformatf("%0d recoveries counted, expected 1", recovery_events));

    // a page search finds the tag of entry 2, index 0
    @(negedge clk);
    search_valid = 1'b1;
    search_entry = ENTRY_BITS'(2);
    search_index = 6'd0;
    @(negedge clk);
    search_valid = 1'b0;
    check(search_hit, "page search not answered");
    check(int'(search_page) == searched_page,
          $sformatf("page search gave page %0d, tag is on page %0d", search_page, searched_page));

    // Reader backlog. Port 0 may hold 20 pages and port 1 none, so port 1 has only its
    // queue credit. Ten one-page frames complete and wait for the reader, which leaves six
    // entries free against port 0's eleven unused credits.
    begin
      int first_pages [10];
      int credits_before;
      restart(20, 0);
      repeat (60) @(negedge clk);
      credits_before = credits_seen[0];
      for (int e = 0; e < 10; e++) begin
        entry_open[e] = 1'b1;
        take_page(0, first_pages[e], 4);
        write_tag(first_pages[e], e, 0, 0);
      end
      repeat (4) @(negedge clk);
      entry_open = '0;
      repeat (4) @(negedge clk);
      credits_before = credits_seen[0];

      // The first frame is read. Its page is back under the cap, but a new credit could open
      // a frame that finds no entry, so none is granted.
      free_read_page(first_pages[0]);
      repeat (20) @(negedge clk);
      check(credits_seen[0] == credits_before,
            $sformatf("%0d credits granted while the reader holds entries",
                      credits_seen[0] - credits_before));

      // Once the port has spent its credits, one credit at a time comes back.
      credits_before = credits_seen[0];
      for (int k = 0; k < 10; k++) begin
        take_page(0, page, 4);
        @(negedge clk);
        parser_free_valid[0] = 1'b1;
        parser_free_page[0] = PAGE_BITS'(page);
        @(negedge clk);
        parser_free_valid[0] = 1'b0;
      end
      repeat (20) @(negedge clk);
      check(credits_seen[0] > credits_before && dut.credits[0] < 8'd2,
            $sformatf("with the link's credits spent, %0d credits came back and %0d are unused",
                      credits_seen[0] - credits_before, dut.credits[0]));

      // When every waiting frame has been read, the port collects credits up to its cap.
      for (int e = 1; e < 10; e++) begin
        free_read_page(first_pages[e]);
      end
      repeat (40) @(negedge clk);
      check(dut.credits[0] == 8'd20,
            $sformatf("%0d unused credits after the reader has caught up", dut.credits[0]));
    end

    // Entry rule against the other port's credits. Port 1 keeps the 65 credits it got at reset,
    // and port 0 holds only its queue credit, with one page below its cap of 8 and the reader
    // holding the frames of its other 7 pages. Port 1 counts as 2 of its credits, so port 0
    // needs free entries for its own credit, port 1's 2 and the 2 grants of one cycle.
    begin
      int frame_pages [8];
      int credits_before [2];
      restart(8, 64);
      repeat (200) @(negedge clk);
      for (int e = 0; e < 8; e++) begin
        take_page(0, frame_pages[e], 4);
        write_tag(frame_pages[e], e, 0, 0);
      end
      for (int e = 8; e < OPEN_FRAMES - 1; e++) begin
        entry_open[e] = 1'b1;
      end
      repeat (10) @(negedge clk);
      check(dut.credits[1] == 8'd64 && dut.queue_unused[1] == 2'd1 && dut.credits[0] == 8'd0
            && dut.queue_unused[0] == 2'd1 && dut.reader_holds,
            $sformatf("entry rule case starts with %0d page credits on port 1 and %0d on port 0",
                      dut.credits[1], dut.credits[0]));

      // 2 to 4 free entries leave no room
      credits_before = credits_seen;
      free_read_page(frame_pages[0]);
      for (int e = OPEN_FRAMES - 2; e >= OPEN_FRAMES - 4; e--) begin
        repeat (20) @(negedge clk);
        check(credits_seen[0] == credits_before[0],
              $sformatf("port 0 got a credit with %0d free entries and 65 credits unused on port 1",
                        OPEN_FRAMES - e));
        entry_open[e] = 1'b0;
      end

      // 5 free entries give exactly one credit, which leaves port 0 with 2 unused
      repeat (20) @(negedge clk);
      check(credits_seen[0] == credits_before[0] + 1 && credits_seen[1] == credits_before[1],
            $sformatf("%0d credits on port 0 with 5 free entries and 65 credits unused on port 1, expected 1",
                      credits_seen[0] - credits_before[0]));
      entry_open = '0;
    end

    // Two waiting fragments on port 0 with the pool full. A waiting fragment of 16 words leaves
    // no room for a second queue credit, one of 9 words does, and the fragment that arrives on
    // that credit waits behind the first and takes the next page.
    begin
      int pages_held [64];
      int credits_before;
      int first_waiter;
      int second_waiter;
      page_request_words[0] = 5'd8;
      restart(64, 64);
      repeat (200) @(negedge clk);
      entry_open[1] = 1'b1;
      for (int f = 0; f < 64; f++) begin
        take_page(0, pages_held[f], 4);
        write_tag(pages_held[f], 1, f, 0);
      end
      repeat (4) @(negedge clk);
      check(dut.unreserved == 8'd0 && queue_slots[0] == 2'd1,
            $sformatf("pool not full before the waiting fragments (%0d free, %0d queue slots)",
                      dut.unreserved, queue_slots[0]));

      credits_before = credits_seen[0];
      ask_page(0, 16);
      repeat (30) @(negedge clk);
      check(!page_grant_valid[0] && dut.waiting[0], "a fragment got a page from a full pool");
      check(credits_seen[0] == credits_before,
            "second queue credit behind a waiting fragment of 16 words");
      free_read_page(pages_held[0]);
      wait_grant(0, first_waiter);
      @(negedge clk);
      page_request[0] = 1'b0;
      check(first_waiter == pages_held[0], "waiting fragment did not take the freed page");
      repeat (6) @(negedge clk);
      check(queue_slots[0] == 2'd1 && credits_seen[0] == credits_before + 1,
            "queue credit not back after its fragment took the freed page");

      // 9 words wait, so the port gets its second queue credit at once
      credits_before = credits_seen[0];
      ask_page(0, 9);
      repeat (5) @(negedge clk);
      check(credits_seen[0] == credits_before + 1 && queue_slots[0] == 2'd2,
            $sformatf("%0d credits and %0d queue slots with one fragment of 9 words waiting",
                      credits_seen[0] - credits_before, queue_slots[0]));

      // The fragment of that credit arrives while the first still waits. The request stays up,
      // and the next freed page goes to the older fragment.
      repeat (20) @(negedge clk);
      check(credits_seen[0] == credits_before + 1, "third queue credit");
      free_read_page(pages_held[1]);
      wait_grant(0, second_waiter);
      check(second_waiter == pages_held[1], "first waiting fragment did not take the freed page");
      page_request_words[0] = 5'd8;
      repeat (6) @(negedge clk);
      check(credits_seen[0] == credits_before + 2 && queue_slots[0] == 2'd2,
            $sformatf("%0d credits and %0d queue slots once the second fragment leads",
                      credits_seen[0] - credits_before, queue_slots[0]));
      free_read_page(pages_held[2]);
      wait_grant(0, page);
      @(negedge clk);
      page_request[0] = 1'b0;
      repeat (20) @(negedge clk);
      check(queue_slots[0] == 2'd1 && credits_seen[0] == credits_before + 2,
            $sformatf("%0d queue slots and %0d credits with one fragment to come",
                      queue_slots[0], credits_seen[0] - credits_before));
      check(dut.held[0] <= core_config.rx_page_cap0 + 8'd2,
            $sformatf("port 0 holds %0d pages at a cap of 64", dut.held[0]));
    end

    // Port 0 at its cap of 96 with the pool full, fragments of one word. The waiting fragment
    // brings the second queue credit, and the pages that port 1 frees go to the two waiting
    // fragments and then back to port 1, so port 0 stops at its cap plus two.
    begin
      int credits_before;
      int port1_pages [32];
      int grants;
      restart(96, 32);
      repeat (200) @(negedge clk);
      for (int f = 0; f < 64; f++) begin
        take_page(0, page, 4);
      end
      for (int f = 0; f < 32; f++) begin
        take_page(1, port1_pages[f], 4);
      end
      repeat (100) @(negedge clk);
      for (int f = 0; f < 32; f++) begin
        take_page(0, page, 4);
      end
      repeat (10) @(negedge clk);
      check(dut.unreserved == 8'd0 && dut.held[0] == 8'd96 && queue_slots[0] == 2'd1,
            $sformatf("cap case starts with %0d free, %0d pages held, %0d queue slots",
                      dut.unreserved, dut.held[0], queue_slots[0]));

      credits_before = credits_seen[0];
      grants = 0;
      ask_page(0, 1);
      for (int k = 0; k < 10; k++) begin
        repeat (10) @(negedge clk);
        parser_free_valid[1] = 1'b1;
        parser_free_page[1] = PAGE_BITS'(port1_pages[k]);
        @(negedge clk);
        parser_free_valid[1] = 1'b0;
        for (int c = 0; c < 6; c++) begin
          @(posedge clk);
          #1;
          if (page_grant_valid[0]) begin
            grants++;
            // the next fragment asks only if the link had a credit for it
            @(negedge clk);
            page_request[0] = credits_seen[0] - credits_before + 1 > grants;
            break;
          end
        end
      end
      repeat (20) @(negedge clk);
      check(credits_seen[0] - credits_before == 1 && dut.held[0] == 8'd98,
            $sformatf("at a cap of 96 port 0 got %0d credits and holds %0d pages, expected 1 and 98",
                      credits_seen[0] - credits_before, dut.held[0]));
      page_request[0] = 1'b0;
    end

    // The reader holds entries and two are free. The fragment on port 0's queue credit waits in
    // a full pool and opens a frame, which leaves one entry, so no second queue credit leaves.
    begin
      int credits_before;
      restart(64, 64);
      repeat (200) @(negedge clk);
      for (int f = 0; f < 64; f++) begin
        take_page(0, page, 4);
        take_page(1, page, 4);
      end
      write_tag(page, 0, 0, 1);
      entry_open = '0;
      for (int e = 1; e < OPEN_FRAMES - 2; e++) begin
        entry_open[e] = 1'b1;
      end
      repeat (10) @(negedge clk);
      check(dut.unreserved == 8'd0 && queue_slots[0] == 2'd1 && dut.reader_holds,
            "entry case does not start with a full pool and the reader holding an entry");

      credits_before = credits_seen[0];
      ask_page(0, 1);
      repeat (3) @(negedge clk);
      entry_open[OPEN_FRAMES - 1] = 1'b1;
      repeat (30) @(negedge clk);
      check(credits_seen[0] == credits_before,
            $sformatf("%0d queue credits with one free entry and the reader holding entries",
                      credits_seen[0] - credits_before));
      page_request[0] = 1'b0;
      entry_open = '0;
    end

    // One of port 0's pages frees while the port holds only its queue credit, so the page
    // becomes a page credit. The fragment that arrived on the queue credit asks a cycle later
    // and takes that page, and the packet of the page credit waits on the queue slot.
    begin
      int credits_before;
      int port0_pages [2];
      restart(96, 64);
      repeat (200) @(negedge clk);
      for (int f = 0; f < 64; f++) begin
        take_page(0, page, 4);
        if (f < 2) begin
          port0_pages[f] = page;
        end
      end
      for (int f = 0; f < 64; f++) begin
        take_page(1, page, 4);
      end
      repeat (10) @(negedge clk);
      check(dut.unreserved == 8'd0 && dut.credits[0] == 8'd0 && queue_slots[0] == 2'd1,
            "race case does not start with a full pool and one queue credit");

      credits_before = credits_seen[0];
      @(negedge clk);
      parser_free_valid[0] = 1'b1;
      parser_free_page[0] = PAGE_BITS'(port0_pages[0]);
      @(negedge clk);
      parser_free_valid[0] = 1'b0;
      @(negedge clk);
      check(dut.credits[0] == 8'd1, "freed page is not a page credit of port 0");
      page_request_words[0] = 5'd16;
      take_page(0, page, 4);
      check(page == port0_pages[0], "fragment on the queue credit did not take the page credit");

      page_request[0] = 1'b1;
      repeat (20) @(negedge clk);
      check(dut.waiting[0] && !page_grant_valid[0] && dut.credits[0] == 8'd0
            && dut.queue_unused[0] == 2'd0 && queue_slots[0] == 2'd1
            && credits_seen[0] == credits_before + 1,
            $sformatf("packet of the page credit: waiting %0d, %0d page credits, %0d queue slots",
                      dut.waiting[0], dut.credits[0], queue_slots[0]));
      parser_free_valid[0] = 1'b1;
      parser_free_page[0] = PAGE_BITS'(port0_pages[1]);
      @(negedge clk);
      parser_free_valid[0] = 1'b0;
      wait_grant(0, page);
      @(negedge clk);
      page_request[0] = 1'b0;
      check(page == port0_pages[1], "waiting packet did not take the next freed page");
    end

    if (errors == 0) begin
      $display("PASS page_allocator_tb");
    end else begin
      $display("FAIL page_allocator_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL page_allocator_tb: timeout");
    $finish;
  end

endmodule
