// Unit test of rx_reader on the real rx_buffer and frame_head: realigner, first beats from the
// head rows, trailer-sum verdicts, throughput
`timescale 1ps/1ps
module rx_reader_tb;
  import offload_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #391 clk = !clk;

  // buffer side
  logic [1:0]                 push_valid = '0;
  logic [1:0][127:0]          push_data = '0;
  logic [1:0][3:0]            push_word = '0;
  logic [1:0][PAGE_BITS-1:0]  push_page = '0;
  logic [1:0]                 push_page_valid = '0;
  logic [1:0]                 push_second_waiter = '0;
  logic [1:0]                 page_grant_valid = '0;
  logic [1:0][PAGE_BITS-1:0]  page_grant_page = '0;
  logic [1:0]                 read_valid;
  logic [1:0][2:0]            read_bank;
  logic [1:0][7:0]            read_row;
  logic                       read_second_grant;
  logic [RX_BANKS-1:0][127:0] bank_read_data;
  logic [1:0][RX_SEQUENCE_BITS-1:0] push_sequence;
  logic [1:0][RX_SEQUENCE_BITS-1:0] retire_sequence;
  logic [1:0][4:0]            write_backlog;
  logic [1:0]                 write_issue;

  // reader side
  logic                       completion_valid = 1'b0;
  completion_t                completion = '0;
  logic                       search_valid;
  logic [ENTRY_BITS-1:0]      search_entry;
  logic [5:0]                 search_index;
  logic                       search_hit = 1'b0;
  logic [PAGE_BITS-1:0]       search_page = '0;
  logic                       free_valid;
  logic [PAGE_BITS-1:0]       free_page;
  logic                       reader_idle;
  logic [OPEN_FRAMES-1:0]     entry_discard = '0;
  logic                       reader_started_valid;
  logic [ENTRY_BITS-1:0]      reader_started_entry;
  logic                       reader_done_valid;
  logic [ENTRY_BITS-1:0]      reader_done_entry;
  logic                       out_valid;
  stream_beat_t               out_beat;
  logic                       out_ready = 1'b1;
  logic                       host_reset = 1'b0;
  logic                       event_frame;
  logic                       event_checksum_bad;
  logic                       event_aborted;
  logic                       scan_enable = 1'b0;

  // frame head rows, written as the parsers would
  logic [1:0]                 head_write_valid = '0;
  logic [1:0][ENTRY_BITS-1:0] head_write_entry = '0;
  logic [1:0][3:0]            head_write_start = '0;
  logic [1:0][4:0]            head_write_end = '0;
  logic [1:0][127:0]          head_flip = '0;
  logic                       head_read_enable;
  logic [ENTRY_BITS-1:0]      head_read_entry;
  logic [127:0]               head_row;

  rx_buffer buffer (
    .clk, .rst_n, .scan_enable, .push_valid, .push_data, .push_word, .push_page,
    .push_page_valid, .push_second_waiter, .page_grant_valid, .page_grant_page, .read_valid,
    .read_bank, .read_row, .read_second_grant, .bank_read_data, .push_sequence, .retire_sequence,
    .write_backlog, .write_issue
  );

  frame_head rows (
    .clk, .rst_n, .scan_enable, .write_valid(head_write_valid), .write_entry(head_write_entry),
    .write_start(head_write_start), .write_end(head_write_end), .write_data(push_data ^ head_flip),
    .read_enable(head_read_enable), .read_entry(head_read_entry), .read_row(head_row),
    .completion_valid, .completion_entry(completion.entry), .reader_started_valid,
    .reader_started_entry, .reader_done_valid, .reader_done_entry
  );

  rx_reader dut (
    .clk, .rst_n, .scan_enable, .completion_valid, .completion, .search_valid, .search_entry,
    .search_index, .search_hit, .search_page, .free_valid, .free_page, .reader_idle,
    .entry_discard, .reader_started_valid, .reader_started_entry, .reader_done_valid,
    .reader_done_entry, .push_sequence, .retire_sequence, .write_backlog, .write_issue, .read_valid,
    .read_bank,
    .read_row,
    .read_second_grant, .bank_read_data, .head_read_enable, .head_read_entry, .head_row,
    .out_valid, .out_beat, .out_ready, .host_reset, .event_frame, .event_checksum_bad,
    .event_aborted
  );

  // frame_head on its own: random writes from both ports, rows read back
  logic [1:0]                 probe_valid = '0;
  logic [1:0][ENTRY_BITS-1:0] probe_entry = '0;
  logic [1:0][3:0]            probe_start = '0;
  logic [1:0][4:0]            probe_end = '0;
  logic [1:0][127:0]          probe_data = '0;
  logic                       probe_read = 1'b0;
  logic [ENTRY_BITS-1:0]      probe_read_entry = '0;
  logic [127:0]               probe_row;

  frame_head probe (
    .clk, .rst_n, .scan_enable, .write_valid(probe_valid), .write_entry(probe_entry),
    .write_start(probe_start), .write_end(probe_end), .write_data(probe_data),
    .read_enable(probe_read), .read_entry(probe_read_entry), .read_row(probe_row),
    .completion_valid(1'b0), .completion_entry('0), .reader_started_valid(1'b0),
    .reader_started_entry('0), .reader_done_valid(1'b0), .reader_done_entry('0)
  );

  int errors = 0;
  bit corrupt = 1'b0;
  bit corrupt_head = 1'b0;
  bit late_head = 1'b0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // page tags, as the allocator keeps them
  int tag_page [int];
  bit page_used [128];

  always_ff @(posedge clk) begin
    int key;
    key = int'(search_entry) * 64 + int'(search_index);
    search_hit <= search_valid && tag_page.exists(key);
    search_page <= tag_page.exists(key) ? PAGE_BITS'(tag_page[key]) : '0;
    if (search_valid && !tag_page.exists(key)) begin
      $display("FAIL search for entry %0d index %0d without a tag", search_entry, search_index);
      errors++;
    end
    if (free_valid) begin
      check(page_used[free_page], $sformatf("free of unused page %0d", free_page));
      page_used[free_page] = 1'b0;
      foreach (tag_page[k]) begin
        if (tag_page[k] == int'(free_page)) begin
          tag_page.delete(k);
        end
      end
    end
  end

  // frames under test
  typedef struct {
    int          entry;
    int          ring;
    int          fragment_length;
    int          frame_length;
    int          l4_kind;
    int          ip_end;
    int          verdict;
    bit          skip;
    logic [15:0] frame_sum;
    byte         data [];
  } frame_t;

  frame_t expected [$];
  frame_t pending [$];
  int free_entry = 0;

  function automatic int next_free_page();
    for (int p = 0; p < 128; p++) begin
      if (!page_used[p]) begin
        return p;
      end
    end
    return -1;
  endfunction

  function automatic int pages_free();
    int total;
    total = 0;
    for (int p = 0; p < 128; p++) begin
      total += page_used[p] ? 0 : 1;
    end
    return total;
  endfunction

  // Ones-complement sum of the bytes from start to the frame end, as big-endian words at
  // even frame offsets.
  function automatic logic [15:0] ones_sum(input byte data [], input int start);
    logic [31:0] total;
    total = 0;
    for (int i = start; i < data.size(); i++) begin
      total += (i % 2 == 0) ? {16'd0, 8'(data[i]), 8'd0} : {24'd0, 8'(data[i])};
      total = {16'd0, total[15:0]} + {16'd0, total[31:16]};
    end
    return total[15:0];
  endfunction

  // Build a frame, write its pages through both write queues and tag them.
  task automatic stage_frame(input int fragment_length, input int frame_length, input int kind,
                             input int verdict_plan, output frame_t frame);
    int fragments;
    frame.entry = free_entry;
    free_entry = (free_entry + 1) % OPEN_FRAMES;
    frame.ring = $urandom_range(0, 15);
    frame.fragment_length = fragment_length;
    frame.frame_length = frame_length;
    frame.l4_kind = kind;
    frame.skip = 1'b0;
    frame.data = new[frame_length];
    for (int i = 0; i < frame_length; i++) begin
      frame.data[i] = byte'($urandom());
    end
    fragments = (frame_length + fragment_length - 1) / fragment_length;
    // IP end inside the frame leaves Ethernet padding after it
    frame.ip_end = frame_length - $urandom_range(0, 40);
    if (frame.ip_end < 1) begin
      frame.ip_end = 1;
    end
    begin
      int trailer_start;
      logic [15:0] trailer;
      if (kind == int'(L4_NONE) || fragments == 1) begin
        trailer_start = frame_length;
      end else begin
        trailer_start = (frame.ip_end > fragment_length) ? frame.ip_end : fragment_length;
      end
      trailer = ones_sum(frame.data, trailer_start);
      if (kind == int'(L4_NONE)) begin
        frame.frame_sum = 16'($urandom());
        frame.verdict = int'(VERDICT_NOT_CHECKED);
      end else if (verdict_plan == 0) begin
        // the sum of a good frame less its trailer is zero, in either form
        frame.frame_sum = ($urandom_range(0, 1) == 1 && trailer == 16'd0) ? 16'hFFFF : trailer;
        frame.verdict = int'(VERDICT_GOOD);
      end else begin
        frame.frame_sum = trailer + 16'd1;
        frame.verdict = int'(VERDICT_BAD);
      end
    end
    for (int f = 0; f < fragments; f++) begin
      int page;
      int length;
      int words;
      int port;
      page = next_free_page();
      page_used[page] = 1'b1;
      tag_page[frame.entry * 64 + f] = page;
      length = (f == fragments - 1) ? frame_length - f * fragment_length : fragment_length;
      words = (length + 15) / 16;
      port = f % 2;
      for (int w = 0; w < words; w++) begin
        logic [127:0] word;
        int           start;
        word = '0;
        for (int b = 0; b < 16; b++) begin
          if (w * 16 + b < length) begin
            word[8*b +: 8] = frame.data[f * fragment_length + w * 16 + b];
          end
        end
        // the first word of a fragment below offset 16 also goes to the head row
        start = f * fragment_length;
        @(negedge clk);
        push_valid[port] = 1'b1;
        push_data[port] = word;
        push_word[port] = 4'(w);
        push_page[port] = PAGE_BITS'(page);
        push_page_valid[port] = 1'b1;
        if (w == 0 && start < 16 && !late_head) begin
          head_write_valid[port] = 1'b1;
          head_write_entry[port] = ENTRY_BITS'(frame.entry);
          head_write_start[port] = 4'(start);
          head_write_end[port] = (start + length >= 16) ? 5'd16 : 5'(start + length);
          if (corrupt_head && f == 0) begin
            head_flip[port][7:0] = 8'hFF;
          end
        end
        @(negedge clk);
        push_valid[port] = 1'b0;
        head_write_valid[port] = 1'b0;
        head_flip[port] = '0;
      end
    end
  endtask

  task automatic complete(input frame_t frame);
    @(negedge clk);
    completion_valid = 1'b1;
    if (late_head) begin
      // the head row written only in the completion cycle, which the row check must flag
      head_write_valid[0] = 1'b1;
      head_write_entry[0] = ENTRY_BITS'(frame.entry);
      head_write_start[0] = 4'd0;
      head_write_end[0] = 5'd16;
    end
    completion.entry = ENTRY_BITS'(frame.entry);
    completion.ring = 4'(frame.ring);
    completion.count = 7'((frame.frame_length + frame.fragment_length - 1)
                          / frame.fragment_length);
    completion.fragment_length = 9'(frame.fragment_length);
    completion.frame_length = 14'(frame.frame_length);
    completion.l4_kind = 2'(frame.l4_kind);
    completion.frame_sum = frame.frame_sum;
    completion.ip_end = 14'(frame.ip_end);
    @(negedge clk);
    completion_valid = 1'b0;
    head_write_valid[0] = 1'b0;
  endtask

  // output checker
  int beat_in_frame = 0;
  int beats_seen = 0;
  int frames_seen = 0;
  int done_seen = 0;
  int double_reads = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (read_valid[1] && read_second_grant) begin
        double_reads++;
      end
      if (reader_done_valid) begin
        done_seen++;
      end
    end
    if (rst_n && out_valid && out_ready) begin
      frame_t frame;
      int bytes;
      beats_seen++;
      if (expected.size() == 0) begin
        $display("FAIL beat with no frame expected");
        errors++;
      end else begin
        frame = expected[0];
        bytes = frame.frame_length - beat_in_frame * 16;
        if (bytes > 16) begin
          bytes = 16;
        end
        check(int'(out_beat.bytes) == bytes,
              $sformatf("entry %0d beat %0d: %0d bytes, expected %0d", frame.entry,
                        beat_in_frame, out_beat.bytes, bytes));
        check(out_beat.last == (beat_in_frame * 16 + 16 >= frame.frame_length),
              $sformatf("entry %0d beat %0d: last %0d", frame.entry, beat_in_frame,
                        out_beat.last));
        for (int b = 0; b < bytes; b++) begin
          byte want;
          want = frame.data[beat_in_frame * 16 + b];
          if (corrupt && beat_in_frame == 1 && b == 3) begin
            want = ~want;
          end
          check(out_beat.data[8*b +: 8] == 8'(want),
                $sformatf("entry %0d byte %0d: %h, expected %h", frame.entry,
                          beat_in_frame * 16 + b, out_beat.data[8*b +: 8], 8'(want)));
        end
        if (out_beat.last) begin
          rx_status_t status;
          status = rx_status_t'(out_beat.user);
          check(int'(status.ring) == frame.ring && !status.aborted,
                $sformatf("entry %0d status %h", frame.entry, out_beat.user));
          check(int'(status.verdict) == frame.verdict,
                $sformatf("entry %0d (length %0d, fragments of %0d) verdict %0d, expected %0d",
                          frame.entry, frame.frame_length, frame.fragment_length,
                          status.verdict, frame.verdict));
          void'(expected.pop_front());
          beat_in_frame = 0;
          frames_seen++;
        end else begin
          beat_in_frame++;
        end
      end
    end
  end

  // Stage a batch of frames while pages last, then complete them back to back.
  task automatic run_batch(input int count, input int fragment_length, input int min_length,
                           input int max_length, input bit discard_one);
    frame_t batch [$];
    for (int n = 0; n < count; n++) begin
      frame_t frame;
      int length;
      int kind;
      length = $urandom_range(min_length, max_length);
      if ((length + fragment_length - 1) / fragment_length > pages_free()) begin
        break;
      end
      kind = $urandom_range(0, 2);
      stage_frame(fragment_length, length, kind, $urandom_range(0, 1), frame);
      batch.push_back(frame);
    end
    repeat (8) @(negedge clk);
    foreach (batch[n]) begin
      frame_t frame;
      frame = batch[n];
      if (discard_one && n == 1) begin
        frame.skip = 1'b1;
        entry_discard[frame.entry] = 1'b1;
      end else begin
        expected.push_back(frame);
      end
      complete(frame);
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || !reader_idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(expected.size() == 0, $sformatf("%0d frames never delivered", expected.size()));
  endtask

  // Discarded frames keep their pages here; the sweep would free them.
  task automatic release_discarded();
    foreach (tag_page[k]) begin
      if (entry_discard[k / 64]) begin
        page_used[tag_page[k]] = 1'b0;
        tag_page.delete(k);
      end
    end
    entry_discard = '0;
  endtask

  initial begin
    int started;
    int first_beat;
    if ($test$plusargs("corrupt")) begin
      corrupt = 1'b1;
    end
    if ($test$plusargs("corrupt_head")) begin
      corrupt_head = 1'b1;
    end
    if ($test$plusargs("late_head")) begin
      late_head = 1'b1;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // frame_head alone: both ports write random byte ranges, often of one row in one cycle,
    // at most every other cycle as a parser pushes first words
    begin
      logic [127:0] model_rows [OPEN_FRAMES];
      for (int r = 0; r < OPEN_FRAMES; r++) begin
        model_rows[r] = '0;
        @(negedge clk);
        probe_valid = 2'b01;
        probe_entry[0] = ENTRY_BITS'(r);
        probe_start[0] = 4'd0;
        probe_end[0] = 5'd16;
        probe_data[0] = '0;
      end
      repeat (400) begin
        int split;
        @(negedge clk);
        split = $urandom_range(0, 16);
        for (int p = 0; p < 2; p++) begin
          int first;
          int last;
          first = (p == 0) ? $urandom_range(0, split) : split;
          last = (p == 0) ? split : $urandom_range(split, 16);
          probe_valid[p] = $urandom_range(0, 3) != 0;
          probe_entry[p] = ENTRY_BITS'($urandom_range(0, OPEN_FRAMES - 1));
          if (p == 1 && $urandom_range(0, 1) == 1) begin
            probe_entry[1] = probe_entry[0];
          end
          probe_start[p] = 4'(first);
          probe_end[p] = (first == 16) ? 5'd0 : 5'(last);
          for (int w = 0; w < 4; w++) begin
            probe_data[p][32*w +: 32] = $urandom();
          end
        end
        // the same row from both ports only on disjoint bytes, as one frame's fragments are
        for (int p = 0; p < 2; p++) begin
          if (probe_valid[p]) begin
            for (int j = int'(probe_start[p]); j < int'(probe_end[p]); j++) begin
              model_rows[probe_entry[p]][8*j +: 8] =
                probe_data[p][8 * (j - int'(probe_start[p])) +: 8];
            end
          end
        end
        @(negedge clk);
        probe_valid = '0;
      end
      @(negedge clk);
      probe_valid = '0;
      for (int r = 0; r < OPEN_FRAMES; r++) begin
        probe_read = 1'b1;
        probe_read_entry = ENTRY_BITS'(r);
        @(negedge clk);
        probe_read = 1'b0;
        check(probe_row == model_rows[r], $sformatf("frame_head row %0d: %h, expected %h", r,
                                                    probe_row, model_rows[r]));
      end
    end

    // latency on an idle reader: completion to the first beat, first beats from 1 to 16 pages
    begin
      int shapes [8][3] = '{'{256, 300, 2}, '{1, 16, 0}, '{2, 32, 1}, '{4, 65, 2},
                           '{8, 40, 0}, '{15, 200, 1}, '{5, 15, 0}, '{16, 16, 2}};
      foreach (shapes[i]) begin
        frame_t frame;
        stage_frame(shapes[i][0], shapes[i][1], shapes[i][2], 0, frame);
        repeat (8) @(negedge clk);
        expected.push_back(frame);
        fork
          complete(frame);
        join_none
        @(posedge clk);
        while (!completion_valid) begin
          @(posedge clk);
        end
        started = 0;
        while (!out_valid) begin
          @(posedge clk);
          started++;
        end
        first_beat = started;
        wait_drained(400);
        $display("FIGURE reader_latency_cycles_%0d_of_%0d %0d", shapes[i][1], shapes[i][0],
                 first_beat);
        // a one-beat frame waits a cycle more for its verdict
        check(first_beat <= ((shapes[i][1] <= 16) ? 2 : 1),
              $sformatf("completion to first beat took %0d cycles (%0d bytes in fragments of %0d)",
                        first_beat, shapes[i][1], shapes[i][0]));
      end
    end

    // realigner with 136-byte and 256-byte fragments, random ready, verdicts with padding
    for (int round = 0; round < 6; round++) begin
      fork
        run_batch(12, (round % 2 == 0) ? 136 : 256, 20, 2000, round == 2);
        begin
          repeat (3000) begin
            @(negedge clk);
            out_ready = $urandom_range(0, 3) != 0;
          end
          out_ready = 1'b1;
        end
      join_any
      wait_drained(20000);
      out_ready = 1'b1;
      release_discarded();
    end
    check(done_seen == frames_seen + 1, $sformatf("%0d done pulses for %0d frames and a skip",
                                                  done_seen, frames_seen));

    // mixed fragment lengths
    for (int round = 0; round < 4; round++) begin
      run_batch(10, 128 + 8 * $urandom_range(0, 16), 60, 3000, 1'b0);
      wait_drained(20000);
    end

    // short fragments, so first beats gather several pages, with random ready
    for (int round = 0; round < 4; round++) begin
      int length;
      bit staged;
      length = $urandom_range(1, 20);
      staged = 1'b0;
      fork
        begin
          run_batch(12, length, 1, 48 * length, round == 1);
          staged = 1'b1;
        end
        begin
          while (!staged) begin
            @(negedge clk);
            out_ready = $urandom_range(0, 2) != 0;
          end
          out_ready = 1'b1;
        end
      join
      wait_drained(20000);
      out_ready = 1'b1;
      release_discarded();
    end

    // throughput with a backlog of completed frames and the host always ready
    begin
      int lengths [2] = '{136, 256};
      foreach (lengths[i]) begin
        int cycles;
        int beats_before;
        int active;
        run_batch(8, lengths[i], 1200, 1500, 1'b0);
        beats_before = beats_seen;
        while (!out_valid) begin
          @(negedge clk);
        end
        cycles = 0;
        active = 0;
        while (expected.size() > 1) begin
          @(negedge clk);
          cycles++;
        end
        active = beats_seen - beats_before;
        wait_drained(20000);
        $display("FIGURE reader_beats_per_cycle_%0d %0d.%03d", lengths[i],
                 active / cycles, (active * 1000 / cycles) % 1000);
        // two ports of 64-bit beats need 136 of every 144 cycles (or 256 of 264) as beats
        check(active * 1000 >= cycles * 960,
              $sformatf("%0d beats in %0d cycles with %0d-byte fragments", active, cycles,
                        lengths[i]));
      end
    end
    check(double_reads > 0, "the second read was never granted");

    // A grant makes a waiting 9-word fragment writable at once. The queue drains it a word a
    // cycle, so the reader must not stop for it.
    begin
      frame_t frame;
      int page;
      int stops;
      stage_frame(256, 2000, int'(L4_NONE), 0, frame);
      page = next_free_page();
      page_used[page] = 1'b1;
      for (int w = 0; w < 9; w++) begin
        @(negedge clk);
        push_valid[0] = 1'b1;
        push_data[0] = {4{$urandom()}};
        push_word[0] = 4'(w);
        push_page_valid[0] = 1'b0;
        @(negedge clk);
        push_valid[0] = 1'b0;
      end
      expected.push_back(frame);
      complete(frame);
      repeat (20) @(negedge clk);
      check(write_backlog[0] == 5'd0 && out_valid, "reader idle or waiting words counted");
      page_grant_valid[0] = 1'b1;
      page_grant_page[0] = PAGE_BITS'(page);
      @(negedge clk);
      page_grant_valid[0] = 1'b0;
      stops = 0;
      repeat (12) begin
        @(negedge clk);
        stops += dut.queue_behind ? 1 : 0;
      end
      check(stops == 0, $sformatf("reader stopped %0d cycles while a granted fragment drained",
                                  stops));
      check(write_backlog[0] == 5'd0, $sformatf("%0d granted words left unwritten",
                                               write_backlog[0]));
      wait_drained(2000);
      page_used[page] = 1'b0;
    end

    if (errors == 0) begin
      $display("PASS rx_reader_tb (%0d frames, %0d beats, %0d double reads)", frames_seen,
               beats_seen, double_reads);
    end else begin
      $display("FAIL rx_reader_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL rx_reader_tb: timeout");
    $finish;
  end

endmodule
