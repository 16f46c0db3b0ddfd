// Unit test of staging_buffer: bank conflicts at page changes and the write queue depth
`timescale 1ps / 100fs

module staging_buffer_tb;
  import offload_pkg::*;

  // +break_check makes the checker expect a wrong word, to show that it fails.
  // +window=4 checks the queue as if it held four words, which must fail at a page change.
  bit break_check;
  int window;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #390.625 clk = !clk;

  logic                          write_valid = 1'b0;
  logic [TX_PAGE_BITS-1:0]       write_page = '0;
  logic [3:0]                    write_word = '0;
  logic [127:0]                  write_data = '0;
  logic                          write_ready;
  logic [TX_WRITE_QUEUE-1:0]     write_pending;
  logic [TX_WRITE_QUEUE-1:0]     write_issue;
  logic                          link_write_valid = 1'b0;
  logic [TX_PAGE_BITS-1:0]       link_write_page = '0;
  logic [TX_PAGE_BITS-1:0]       link_write_next = '0;
  logic [1:0][TX_PAGE_BITS-1:0]  link_read_page = '0;
  logic [1:0][TX_PAGE_BITS-1:0]  link_read_next;
  logic [1:0]                    read_valid = '0;
  logic [1:0][TX_PAGE_BITS-1:0]  read_page = '0;
  logic [1:0][3:0]               read_word = '0;
  logic [1:0]                    read_grant;
  logic [1:0]                    data_valid;
  logic [1:0][127:0]             data;

  staging_buffer staging (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_valid      (write_valid),
    .write_page       (write_page),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_ready      (write_ready),
    .write_pending    (write_pending),
    .write_issue      (write_issue),
    .link_write_valid (link_write_valid),
    .link_write_page  (link_write_page),
    .link_write_next  (link_write_next),
    .link_read_page   (link_read_page),
    .link_read_next   (link_read_next),
    .read_valid       (read_valid),
    .read_page        (read_page),
    .read_word        (read_word),
    .read_grant       (read_grant),
    .data_valid       (data_valid),
    .data             (data)
  );

  int errors = 0;

  // reference contents, filled as writes issue
  logic [127:0] memory [TX_PAGES][16];
  bit           written [TX_PAGES][16];

  function automatic logic [127:0] word_value(int page, int word, int pass);
    return {32'(pass), 32'(page), 32'(word), 32'(page * 7919 + word * 104729 + pass)};
  endfunction

  function automatic int bank_of(int page, int word);
    return (page + word) % TX_BANKS;
  endfunction

  // ---------------------------------------------------------------------------
  // queue state, oldest first
  // ---------------------------------------------------------------------------

  int position_of [TX_PAGES][16];

  function automatic int queued_banks(output int banks[$], output int positions[$]);
    int order[TX_WRITE_QUEUE];
    int count = 0;
    banks.delete();
    positions.delete();
    for (int e = 0; e < TX_WRITE_QUEUE; e++) begin
      order[e] = -1;
    end
    for (int e = 0; e < TX_WRITE_QUEUE; e++) begin
      if (staging.entry_valid[e]) begin
        int ahead = 0;
        for (int o = 0; o < TX_WRITE_QUEUE; o++) begin
          if (o != e && staging.entry_valid[o] && staging.older[o][e]) ahead++;
        end
        order[ahead] = e;
        count++;
      end
    end
    for (int k = 0; k < count; k++) begin
      banks.push_back(bank_of(staging.entry_page[order[k]], staging.entry_word[order[k]]));
      positions.push_back(position_of[staging.entry_page[order[k]]][staging.entry_word[order[k]]]);
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // checks in every cycle
  // ---------------------------------------------------------------------------

  localparam int MAX_FULL_WAIT = 2;

  int full_cycles = 0;
  int full_waits = 0;
  int longest_wait = 0;
  int two_bank_windows = 0;
  int boundary_blocks = 0;
  int double_blocks = 0;
  int issued = 0;

  // reads granted one cycle ago, checked when their data comes out
  bit           expect_valid [2];
  logic [127:0] expect_data [2];

  always @(posedge clk) begin
    int banks[$];
    int positions[$];
    int count;
    int distinct;
    bit consecutive;
    bit seen[TX_BANKS];
    logic [TX_BANKS-1:0] blocked;
    int page;
    int word;
    if (rst_n) begin
      // read data in the cycle after the grant
      for (int p = 0; p < 2; p++) begin
        if (data_valid[p] != expect_valid[p]) begin
          $display("ERROR: port %0d data_valid %0d, expected %0d", p, data_valid[p], expect_valid[p]);
          errors++;
        end else if (data_valid[p] && data[p] !== expect_data[p]) begin
          $display("ERROR: port %0d read %032x, expected %032x", p, data[p], expect_data[p]);
          errors++;
        end
      end

      blocked = '0;
      for (int p = 0; p < 2; p++) begin
        if (read_grant[p]) blocked[bank_of(read_page[p], read_word[p])] = 1'b1;
        if (read_grant[p] && !read_valid[p]) begin
          $display("ERROR: grant without a request on port %0d", p);
          errors++;
        end
      end
      if (read_grant == 2'b11 && bank_of(read_page[0], read_word[0]) == bank_of(read_page[1], read_word[1])) begin
        $display("ERROR: both reads granted on bank %0d", bank_of(read_page[0], read_word[0]));
        errors++;
      end

      // Queue depth: five consecutive words span three banks, so two reads cannot stop
      // them. The queue issues out of order, though, so once a word has gone ahead the
      // rest need not be consecutive, and the wait of a full queue is checked below.
      count = queued_banks(banks, positions);
      consecutive = 1'b1;
      for (int k = 1; k < window && k < count; k++) begin
        if (positions[k] != positions[0] + k) consecutive = 1'b0;
      end
      if (count >= window && consecutive) begin
        distinct = 0;
        foreach (seen[b]) seen[b] = 1'b0;
        for (int k = 0; k < window; k++) begin
          if (!seen[banks[k]]) distinct++;
          seen[banks[k]] = 1'b1;
        end
        if (distinct < 3) begin
          $display("ERROR: %0d consecutive queued words lie in %0d banks", window, distinct);
          errors++;
        end
      end
      // A full queue may wait while the reads cover its banks, but streaming reads move on
      // to the next bank in every cycle.
      if (count == TX_WRITE_QUEUE && write_issue == '0) begin
        full_cycles++;
        full_waits++;
        if (full_waits > longest_wait) longest_wait = full_waits;
        if (full_waits > MAX_FULL_WAIT) begin
          $display("ERROR: a full write queue issued nothing for %0d cycles, reads on banks %b", full_waits, blocked);
          errors++;
        end
      end else begin
        full_waits = 0;
      end
      if (count == TX_WRITE_QUEUE && write_issue != '0) full_cycles++;
      if (count >= 4) begin
        distinct = 0;
        foreach (seen[b]) seen[b] = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (!seen[banks[k]]) distinct++;
          seen[banks[k]] = 1'b1;
        end
        if (distinct == 2) begin
          two_bank_windows++;
          if (blocked[banks[0]] && blocked[banks[1]]) boundary_blocks++;
        end
      end
      // both reads on banks that hold queued words
      foreach (seen[b]) seen[b] = 1'b0;
      for (int k = 0; k < count; k++) seen[banks[k]] = 1'b1;
      distinct = 0;
      for (int b = 0; b < TX_BANKS; b++) begin
        if (seen[b] && blocked[b]) distinct++;
      end
      if (distinct == 2) double_blocks++;

      // each bank that no read takes writes its oldest queued word, and the words go to
      // the reference
      for (int b = 0; b < TX_BANKS; b++) begin
        int oldest;
        int in_bank;
        oldest = -1;
        in_bank = 0;
        for (int k = 0; k < count; k++) begin
          if (banks[k] == b && oldest < 0) oldest = k;
        end
        for (int e = 0; e < TX_WRITE_QUEUE; e++) begin
          if (write_issue[e] && bank_of(staging.entry_page[e], staging.entry_word[e]) == b) begin
            in_bank++;
            if (oldest >= 0 && position_of[staging.entry_page[e]][staging.entry_word[e]] != positions[oldest]) begin
              $display("ERROR: a younger word went to bank %0d before the oldest, banks %p", b, banks);
              errors++;
            end
          end
        end
        if (in_bank > 1) begin
          $display("ERROR: %0d words issued to bank %0d in one cycle", in_bank, b);
          errors++;
        end
        if (oldest >= 0 && !blocked[b] && in_bank == 0) begin
          $display("ERROR: bank %0d was free and held a queued word, but nothing issued, banks %p, reads %b",
                   b, banks, blocked);
          errors++;
        end
      end
      for (int e = 0; e < TX_WRITE_QUEUE; e++) begin
        if (write_issue[e]) begin
          page = staging.entry_page[e];
          word = staging.entry_word[e];
          if (blocked[bank_of(page, word)]) begin
            $display("ERROR: write issued to bank %0d, which a read holds", bank_of(page, word));
            errors++;
          end
          memory[page][word] = staging.entry_data[e];
          written[page][word] = 1'b1;
          issued++;
        end
      end
      if (write_pending != staging.entry_valid) begin
        $display("ERROR: write_pending %b, queue %b", write_pending, staging.entry_valid);
        errors++;
      end

      for (int p = 0; p < 2; p++) begin
        expect_valid[p] = read_grant[p];
        expect_data[p] = memory[read_page[p]][read_word[p]] ^ (break_check ? 128'd1 : 128'd0);
      end
    end else begin
      expect_valid = '{0, 0};
    end
  end

  // ---------------------------------------------------------------------------
  // writer: pages in order, one word a cycle when the queue has room
  // ---------------------------------------------------------------------------

  int accepted = 0;

  task automatic write_pages(int pages[$], int pass);
    for (int k = 0; k < pages.size(); k++) begin
      for (int w = 0; w < 16; w++) begin
        @(negedge clk);
        write_valid = 1'b1;
        write_page = TX_PAGE_BITS'(pages[k]);
        write_word = 4'(w);
        write_data = word_value(pages[k], w, pass);
        link_write_valid = w == 0 && k > 0;
        link_write_page = TX_PAGE_BITS'(k > 0 ? pages[k - 1] : 0);
        link_write_next = TX_PAGE_BITS'(pages[k]);
        #1;
        while (!write_ready) begin
          @(negedge clk);
          link_write_valid = 1'b0;
          #1;
        end
        @(posedge clk);
        position_of[pages[k]][w] = accepted;
        accepted++;
      end
    end
    @(negedge clk);
    write_valid = 1'b0;
    link_write_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // readers
  // ---------------------------------------------------------------------------

  // 0: idle, 1: each port streams consecutive words in every cycle, and starts a new
  // fragment of at least eight words where it blocks the queue most, 2: random reads, 3: both reads held on the two banks
  // that hold the most queued words, which no fragmenter can do
  int read_mode = 0;
  int read_low_page = 0;
  int read_pages = 1;
  int stream_page [2];
  int stream_word [2] = '{16, 16};
  int stream_read [2] = '{0, 0};

  function automatic int word_in_bank(int page, int bank);
    return ((bank - page) % TX_BANKS + TX_BANKS) % TX_BANKS + TX_BANKS * $urandom_range(3);
  endfunction

  always @(posedge clk) begin
    if (read_mode == 1) begin
      for (int p = 0; p < 2; p++) begin
        if (read_grant[p]) begin
          stream_word[p]++;
          stream_read[p]++;
        end
      end
    end
  end

  always @(negedge clk) begin
    int banks[$];
    int count;
    int weight[TX_BANKS];
    int first;
    int second;
    int page;
    int positions[$];
    if (rst_n && read_mode != 0) begin
      read_valid = '0;
      count = queued_banks(banks, positions);
      foreach (weight[b]) weight[b] = 0;
      for (int k = 0; k < count; k++) weight[banks[k]] += TX_WRITE_QUEUE + 1 - k;
      first = 0;
      for (int b = 1; b < TX_BANKS; b++) if (weight[b] > weight[first]) first = b;
      second = (first + 1) % TX_BANKS;
      for (int b = 0; b < TX_BANKS; b++) if (b != first && weight[b] > weight[second]) second = b;
      for (int p = 0; p < 2; p++) begin
        page = read_low_page + $urandom_range(read_pages - 1);
        case (read_mode)
          1: begin
            // a new fragment may start on any page, and we start it on the bank that the
            // oldest queued words need
            if (stream_word[p] == 16 || (stream_read[p] >= 8 && count >= 4 && banks[0] != banks[1] && banks[0] == banks[2])) begin
              stream_read[p] = 0;
              stream_word[p] = $urandom_range(15);
              stream_page[p] = read_low_page + (((p == 0 ? banks[0] : banks[1]) - stream_word[p] - read_low_page) % TX_BANKS
                                                + TX_BANKS) % TX_BANKS + TX_BANKS * $urandom_range(read_pages / TX_BANKS - 1);
              if (count < 4) stream_page[p] = page;
            end
            read_valid[p] = 1'b1;
            read_page[p] = TX_PAGE_BITS'(stream_page[p]);
            read_word[p] = 4'(stream_word[p]);
          end
          2: begin
            read_valid[p] = 1'($urandom_range(1));
            read_page[p] = TX_PAGE_BITS'(page);
            read_word[p] = 4'($urandom_range(15));
          end
          default: begin
            read_valid[p] = 1'b1;
            read_page[p] = TX_PAGE_BITS'(page);
            read_word[p] = 4'(word_in_bank(page, p == 0 ? first : second));
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // test
  // ---------------------------------------------------------------------------

  initial begin
    int pages[$];
    break_check = $test$plusargs("break_check");
    if (!$value$plusargs("window=%d", window)) window = TX_WRITE_QUEUE;
    foreach (written[p, w]) written[p][w] = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // fill pages 32 to 63 for the readers
    pages.delete();
    for (int p = 32; p < 64; p++) pages.push_back(p);
    write_pages(pages, 0);
    repeat (10) @(posedge clk);

    // Each next page starts two banks on, so four words at a change lie in two banks,
    // while both readers stream other pages in every cycle.
    read_mode = $test$plusargs("pinned") ? 3 : 1;
    read_low_page = 32;
    read_pages = 32;
    pages.delete();
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < 32; p += 2) pages.push_back(p + (n % 2));
    end
    write_pages(pages, 1);
    repeat (10) @(posedge clk);

    // random pages under random reads
    read_mode = 2;
    pages.delete();
    for (int k = 0; k < 24; k++) pages.push_back($urandom_range(31));
    write_pages(pages, 2);
    repeat (10) @(posedge clk);
    read_mode = 0;
    @(negedge clk);
    read_valid = '0;

    // every page written last reads back through both ports, and the links follow the chain
    read_low_page = 0;
    for (int p = 0; p < TX_PAGES; p++) begin
      for (int w = 0; w < 16; w++) begin
        if (written[p][w]) begin
          @(negedge clk);
          read_valid = 2'b01 << (w % 2);
          read_page[w % 2] = TX_PAGE_BITS'(p);
          read_word[w % 2] = 4'(w);
        end
      end
    end
    @(negedge clk);
    read_valid = '0;
    begin
      int next_page[int];
      for (int k = 1; k < pages.size(); k++) next_page[pages[k - 1]] = pages[k];
      foreach (next_page[page]) begin
        link_read_page = {TX_PAGE_BITS'(page), TX_PAGE_BITS'(page)};
        #1;
        for (int p = 0; p < 2; p++) begin
          if (link_read_next[p] != TX_PAGE_BITS'(next_page[page])) begin
            $display("ERROR: port %0d reads link %0d -> %0d, expected %0d", p, page, link_read_next[p], next_page[page]);
            errors++;
          end
        end
      end
    end
    repeat (5) @(posedge clk);

    if (issued != accepted) begin
      $display("ERROR: %0d words accepted, %0d issued", accepted, issued);
      errors++;
    end
    // Every free bank takes its oldest word, so the queue rarely holds four words, and we
    // require instead that both reads held banks with queued words.
    if (double_blocks == 0) begin
      $display("ERROR: the two reads never held two banks with queued words at once");
      errors++;
    end
    $display("staging_buffer_tb: %0d words, %0d cycles with a full queue (longest wait %0d), %0d two-bank windows, %0d of them blocked, %0d cycles with both reads on queued banks, %0d errors",
             issued, full_cycles, longest_wait, two_bank_windows, boundary_blocks, double_blocks, errors);
    if (errors != 0) begin
      $error("FAIL staging_buffer_tb");
    end else begin
      $display("PASS staging_buffer_tb");
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("staging_buffer_tb timed out");
    $finish;
  end

endmodule
