// Receive buffer: two write queues, the bank arbiter and eight banks
//
// Word w of page p lies in bank (p + w) mod 8, row 2p + w/8. Each port's write queue is a
// 25-word ring in push order, and its six oldest positions form the window from which the
// oldest word whose bank is free is issued. Up to two fragments of a port can wait for pages
// at the tail, and a grant pages only the older one. The reader's first read takes its bank, the two
// queues follow in alternating order and the reader's second read gets its bank only if it is
// still free. The arbiter registers its bank commands, so the banks see them one cycle after
// the requests and read data appears two cycles after a read request.
module rx_buffer
  import offload_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,

  // write queues, one per port
  input  logic [1:0]                     push_valid,
  input  logic [1:0][127:0]              push_data,
  input  logic [1:0][3:0]                push_word,
  input  logic [1:0][PAGE_BITS-1:0]      push_page,
  input  logic [1:0]                     push_page_valid,
  input  logic [1:0]                     push_second_waiter,
  input  logic [1:0]                     page_grant_valid,
  input  logic [1:0][PAGE_BITS-1:0]      page_grant_page,

  // reader, read 0 always wins its bank
  input  logic [1:0]                     read_valid,
  input  logic [1:0][2:0]                read_bank,
  input  logic [1:0][7:0]                read_row,
  output logic                           read_second_grant,
  output logic [RX_BANKS-1:0][127:0]     bank_read_data,

  // queue progress, for the reader and the page allocator
  output logic [1:0][RX_SEQUENCE_BITS-1:0] push_sequence,
  output logic [1:0][RX_SEQUENCE_BITS-1:0] retire_sequence,
  output logic [1:0][4:0]                write_backlog,
  output logic [1:0]                     write_issue
);

  localparam int DEPTH = RX_QUEUE_WORDS;
  // Four words span only two banks where a page ends in the bank that the next page begins
  // in, and a queue can be blocked by two other accesses, so it needs five unwritten words. A
  // written word stays in the window for one more cycle, so the window is six.
  localparam int WINDOW = 6;
  // copies of the picked-row select and the write data, in slices of 32 bits
  localparam int SLICE = 32;
  localparam int SLICES = 128 / SLICE;

  // queue rings
  logic [127:0]                      word_data [2][DEPTH];
  logic [1:0][DEPTH-1:0][PAGE_BITS-1:0] word_page;
  logic [1:0][DEPTH-1:0][3:0]        word_index;
  logic [1:0][DEPTH-1:0][2:0]        word_bank;
  logic [1:0][DEPTH-1:0]             word_paged;
  logic [1:0][DEPTH-1:0]             word_issued;
  logic [1:0][DEPTH-1:0]             word_second;
  logic [1:0][4:0]                   head;
  logic [1:0][DEPTH-1:0]             head_select;
  logic [1:0][4:0]                   tail;
  logic [1:0][4:0]                   count;
  logic [1:0][RX_SEQUENCE_BITS-1:0]  head_sequence;
  logic [1:0][RX_SEQUENCE_BITS-1:0]  tail_sequence;
  logic [1:0][4:0]                   waiting_first;
  logic [1:0][4:0]                   waiting_second;
  logic                              first_queue;

  assign push_sequence = tail_sequence;

  // window, oldest first
  // The head is also kept one-hot, so each window slot is an AND-OR of the ring rows.
  logic [1:0][WINDOW-1:0]      window_present;
  logic [1:0][WINDOW-1:0][7:0] window_row;
  logic [1:0][WINDOW-1:0][DEPTH-1:0] window_select;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int w = 0; w < WINDOW; w++) begin
        logic [DEPTH-1:0] select;
        select = (head_select[q] << w) | (head_select[q] >> (DEPTH - w));
        window_select[q][w] = select;
        window_present[q][w] = count[q] > 5'(w);
        window_row[q][w] = '0;
        for (int i = 0; i < DEPTH; i++) begin
          if (select[i]) begin
            window_row[q][w] = window_row[q][w] | {word_page[q][i], word_index[q][i][3]};
          end
        end
      end
    end
  end

  // registered window state
  // Each slot's bank and its ready and issued flags are registers, formed a cycle ahead from
  // the next head and the rows' next values, so the arbiter starts at flops rather than behind
  // the 25-row AND-OR. The push and grant rules here must match the ring row updates below,
  // and an invariant compares every slot with its row.
  logic [1:0][WINDOW-1:0][2:0]   window_bank;
  logic [1:0][WINDOW-1:0]        window_ready;
  logic [1:0][WINDOW-1:0]        window_gone;
  logic [1:0][DEPTH-1:0]         head_select_next;
  logic [1:0][4:0]               count_next;
  logic [1:0][WINDOW-1:0][2:0]   window_bank_next;
  logic [1:0][WINDOW-1:0]        window_ready_next;
  logic [1:0][WINDOW-1:0]        window_gone_next;
  logic [1:0][2:0]               advance;
  logic [1:0][WINDOW-1:0]        pick;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic [DEPTH-1:0][2:0] kept_bank;
      logic [DEPTH-1:0]      kept_paged;
      logic [2:0]            pushed_bank;
      logic                  pushed_paged;

      head_select_next[q] = (head_select[q] << advance[q])
                            | (head_select[q] >> (DEPTH - int'(advance[q])));
      count_next[q] = count[q] + 5'(push_valid[q]) - 5'(advance[q]);

      // rows as they stand after a grant
      for (int i = 0; i < DEPTH; i++) begin
        logic granted;
        granted = page_grant_valid[q] && !word_paged[q][i] && !word_second[q][i];
        kept_bank[i] = granted ? page_grant_page[q][2:0] + word_index[q][i][2:0]
                               : word_bank[q][i];
        kept_paged[i] = word_paged[q][i] || granted;
      end
      pushed_bank = (push_page_valid[q] ? push_page[q][2:0] : page_grant_page[q][2:0])
                    + push_word[q][2:0];
      pushed_paged = push_page_valid[q] || (page_grant_valid[q] && !push_second_waiter[q]);

      for (int w = 0; w < WINDOW; w++) begin
        logic [DEPTH-1:0] select;
        logic [2:0]       bank;
        logic             paged;
        logic             issued;
        logic             picked;
        logic             pushed;
        select = (head_select_next[q] << w) | (head_select_next[q] >> (DEPTH - w));
        bank = '0;
        paged = 1'b0;
        issued = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
          if (select[i]) begin
            bank = bank | kept_bank[i];
            paged = paged | kept_paged[i];
            issued = issued | word_issued[q][i];
          end
        end
        // the slot that moves into slot w
        picked = 1'b0;
        for (int v = w; v < WINDOW; v++) begin
          if (int'(advance[q]) == v - w) begin
            picked = pick[q][v];
          end
        end
        // The tail row lies count places past the head, which holds below a full ring.
        pushed = push_valid[q] && count[q] == 5'(w) + 5'(advance[q]);
        if (pushed) begin
          bank = pushed_bank;
          paged = pushed_paged;
          issued = 1'b0;
        end else begin
          issued = issued || picked;
        end
        window_bank_next[q][w] = bank;
        window_ready_next[q][w] = count_next[q] > 5'(w) && paged && !issued;
        window_gone_next[q][w] = count_next[q] > 5'(w) && issued;
      end
    end
  end

  always_ff @(posedge clk) begin
    window_bank <= window_bank_next;
    if (!rst_n) begin
      window_ready <= '0;
      window_gone <= '0;
    end else begin
      window_ready <= window_ready_next;
      window_gone <= window_gone_next;
    end
  end

  // Bank equality between the two windows does not depend on the requests, so the queue that
  // picks second only has to mask the slots that share the first pick's bank.
  logic [1:0][WINDOW-1:0][WINDOW-1:0] shared_bank;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int w = 0; w < WINDOW; w++) begin
        for (int v = 0; v < WINDOW; v++) begin
          shared_bank[q][w][v] = window_bank[q][w] == window_bank[1 - q][v];
        end
      end
    end
  end

  function automatic logic [WINDOW-1:0] oldest(input logic [WINDOW-1:0] eligible);
    logic [WINDOW-1:0] chosen;
    chosen = '0;
    for (int w = WINDOW - 1; w >= 0; w--) begin
      if (eligible[w]) begin
        chosen = WINDOW'(1) << w;
      end
    end
    return chosen;
  endfunction

  // arbitration
  logic [1:0][WINDOW-1:0] read0_hit;
  logic [1:0][WINDOW-1:0] read1_hit;
  logic [1:0][WINDOW-1:0] eligible;
  logic [1:0][WINDOW-1:0] pick_first;
  logic [1:0][WINDOW-1:0] pick_second;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int w = 0; w < WINDOW; w++) begin
        read0_hit[q][w] = read_valid[0] && window_bank[q][w] == read_bank[0];
        read1_hit[q][w] = window_bank[q][w] == read_bank[1];
        eligible[q][w] = window_ready[q][w] && !read0_hit[q][w];
      end
      pick_first[q] = oldest(eligible[q]);
    end
    for (int q = 0; q < 2; q++) begin
      logic [WINDOW-1:0] left;
      for (int w = 0; w < WINDOW; w++) begin
        left[w] = eligible[q][w] && (shared_bank[q][w] & pick_first[1 - q]) == '0;
      end
      pick_second[q] = oldest(left);
    end
    pick[0] = first_queue ? pick_second[0] : pick_first[0];
    pick[1] = first_queue ? pick_first[1] : pick_second[1];
    read_second_grant = read_valid[1] && (pick[0] & read1_hit[0]) == '0
                        && (pick[1] & read1_hit[1]) == '0;

    // queues that write a word in this cycle
    write_issue[0] = pick[0] != '0;
    write_issue[1] = pick[1] != '0;
  end

  // bank commands, registered
  logic [RX_BANKS-1:0]        command_enable;
  logic [RX_BANKS-1:0]        command_write;
  logic [RX_BANKS-1:0][7:0]   command_address;
  logic [RX_BANKS-1:0][SLICES-1:0] command_source;
  logic [1:0][SLICES-1:0][DEPTH-1:0] command_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_enable <= '0;
      command_write <= '0;
    end else begin
      for (int b = 0; b < RX_BANKS; b++) begin
        logic read0_here;
        logic read1_here;
        logic [1:0] write_here;
        read0_here = read_valid[0] && read_bank[0] == 3'(b);
        read1_here = read_second_grant && read_bank[1] == 3'(b);
        for (int q = 0; q < 2; q++) begin
          write_here[q] = (pick[q] & bank_match(window_bank[q], 3'(b))) != '0;
        end
        command_enable[b] <= read0_here || read1_here || write_here != 2'b00;
        command_write[b] <= write_here != 2'b00;
      end
    end
  end

  function automatic logic [WINDOW-1:0] bank_match(input logic [WINDOW-1:0][2:0] banks,
                                                   input logic [2:0] bank);
    logic [WINDOW-1:0] match;
    for (int w = 0; w < WINDOW; w++) begin
      match[w] = banks[w] == bank;
    end
    return match;
  endfunction

  always_ff @(posedge clk) begin
    for (int b = 0; b < RX_BANKS; b++) begin
      logic [1:0] write_here;
      for (int q = 0; q < 2; q++) begin
        write_here[q] = (pick[q] & bank_match(window_bank[q], 3'(b))) != '0;
      end
      // A write never takes the first read's bank, so the picks, which settle last, can
      // come last here.
      if (write_here[0]) begin
        command_address[b] <= issue_row_of(pick[0], window_row[0]);
      end else if (write_here[1]) begin
        command_address[b] <= issue_row_of(pick[1], window_row[1]);
      end else if (read_valid[0] && read_bank[0] == 3'(b)) begin
        command_address[b] <= read_row[0];
      end else begin
        command_address[b] <= read_row[1];
      end
      command_source[b] <= {SLICES{write_here[1]}};
    end
    // One copy of the picked row and of each bank's source for every 32-bit slice of the write
    // data, because a single copy fanned out to all 128 bits took a long buffer chain.
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < SLICES; s++) begin
        command_rows[q][s] <= rows_of(pick[q], window_select[q]);
      end
    end
  end

  function automatic logic [7:0] issue_row_of(input logic [WINDOW-1:0] chosen,
                                              input logic [WINDOW-1:0][7:0] rows);
    logic [7:0] row;
    row = '0;
    for (int w = 0; w < WINDOW; w++) begin
      if (chosen[w]) begin
        row = row | rows[w];
      end
    end
    return row;
  endfunction

  function automatic logic [DEPTH-1:0] rows_of(input logic [WINDOW-1:0] chosen,
                                                input logic [WINDOW-1:0][DEPTH-1:0] selects);
    logic [DEPTH-1:0] rows;
    rows = '0;
    for (int w = 0; w < WINDOW; w++) begin
      if (chosen[w]) begin
        rows = rows | selects[w];
      end
    end
    return rows;
  endfunction

  // banks
  // A picked word keeps its ring row through the next cycle: the row is reused only after the
  // head has passed it and a push has come round to it, which a full ring never allows. The
  // picked row is registered one-hot, so the write data is an AND-OR of the rows behind the
  // command register rather than a mux tree behind a binary select.
  logic [1:0][127:0]          issue_data;
  logic [RX_BANKS-1:0][127:0] bank_write_data;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      issue_data[q] = '0;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (command_rows[q][s][i]) begin
            issue_data[q][s*SLICE +: SLICE] = issue_data[q][s*SLICE +: SLICE]
                                              | word_data[q][i][s*SLICE +: SLICE];
          end
        end
      end
    end
    for (int b = 0; b < RX_BANKS; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        bank_write_data[b][s*SLICE +: SLICE] = command_source[b][s] ? issue_data[1][s*SLICE +: SLICE]
                                                                    : issue_data[0][s*SLICE +: SLICE];
      end
    end
  end

  for (genvar b = 0; b < RX_BANKS; b++) begin : bank
    sram_256x128 memory (
      .clk        (clk),
      .enable     (command_enable[b]),
      .write      (command_write[b]),
      .address    (command_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // ring rows
  // Each 16-bit slice of a row has its own clock gate, opened only by a push into that row. The
  // write data is an AND-OR by bit, so the placer spreads a row's registers along the bit
  // slices, and a gate for the whole row left a long subtree behind it that made these rows the
  // latest registers of core_clk.
  localparam int GATE_BITS = 16;

  for (genvar q = 0; q < 2; q++) begin : queue
    for (genvar i = 0; i < DEPTH; i++) begin : row
      logic [127:0] stored;

      for (genvar s = 0; s < 128 / GATE_BITS; s++) begin : slice
        logic slice_clk;

        clock_gate gate (
          .clk         (clk),
          .enable      (push_valid[q] && tail[q] == 5'(i)),
          .test_enable (scan_enable),
          .gated_clk   (slice_clk)
        );

        always_ff @(posedge slice_clk) begin
          stored[s*GATE_BITS +: GATE_BITS] <= push_data[q][s*GATE_BITS +: GATE_BITS];
        end
      end

      assign word_data[q][i] = stored;
    end
  end

  // A word pushed without a page takes the page granted to its port, as does every word
  // already queued without one, unless it belongs to the second waiting fragment. That one
  // becomes the first, and the next grant is its own.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_valid[q] && tail[q] == 5'(i)) begin
          logic takes_grant;
          takes_grant = page_grant_valid[q] && !push_second_waiter[q];
          word_index[q][i] <= push_word[q];
          word_page[q][i] <= push_page_valid[q] ? push_page[q] : page_grant_page[q];
          word_bank[q][i] <= (push_page_valid[q] ? push_page[q][2:0] : page_grant_page[q][2:0])
                             + push_word[q][2:0];
          word_paged[q][i] <= push_page_valid[q] || takes_grant;
          word_second[q][i] <= push_second_waiter[q] && !push_page_valid[q]
                               && !page_grant_valid[q];
        end else if (page_grant_valid[q]) begin
          if (!word_paged[q][i] && !word_second[q][i]) begin
            word_page[q][i] <= page_grant_page[q];
            word_bank[q][i] <= page_grant_page[q][2:0] + word_index[q][i][2:0];
            word_paged[q][i] <= 1'b1;
          end
          word_second[q][i] <= 1'b0;
        end
      end
    end
  end

  // unpaged words of the two waiting fragments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_first <= '0;
      waiting_second <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        logic unpaged_push;
        unpaged_push = push_valid[q] && !push_page_valid[q];
        if (page_grant_valid[q]) begin
          waiting_first[q] <= waiting_second[q] + 5'(unpaged_push && push_second_waiter[q]);
          waiting_second[q] <= '0;
        end else begin
          waiting_first[q] <= waiting_first[q] + 5'(unpaged_push && !push_second_waiter[q]);
          waiting_second[q] <= waiting_second[q] + 5'(unpaged_push && push_second_waiter[q]);
        end
      end
    end
  end

  // Words that wait for a page cannot be written, so the reader counts only the rest.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      write_backlog[q] = count[q] - waiting_first[q] - waiting_second[q];
    end
  end

  // The head moves over every leading word that was issued in an earlier cycle. A word picked
  // now leaves the window a cycle later, so the picks stay off the head and sequence registers.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      advance[q] = 3'd0;
      for (int w = WINDOW - 1; w >= 0; w--) begin
        if (window_gone[q][w]) begin
          advance[q] = advance[q] + 3'd1;
        end else begin
          advance[q] = 3'd0;
        end
      end
    end
  end

  // Words of a fragment that still waits for a page sit behind every paged word and count
  // as issued: none of them can belong to a page that is being freed or read. The value is
  // a cycle old, which only makes the reader and the allocator wait a cycle longer.
  logic [1:0][RX_SEQUENCE_BITS-1:0] retire_now;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      if (window_present[q][0] && (word_paged[q] & head_select[q]) == '0) begin
        retire_now[q] = tail_sequence[q];
      end else begin
        retire_now[q] = head_sequence[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_select <= {2{DEPTH'(1)}};
      tail <= '0;
      head_sequence <= '0;
      tail_sequence <= '0;
      count <= '0;
      word_issued <= '0;
      first_queue <= 1'b0;
      retire_sequence <= '0;
    end else begin
      first_queue <= !first_queue;
      for (int q = 0; q < 2; q++) begin
        head[q] <= ring_step(head[q], 5'(advance[q]));
        head_select[q] <= head_select_next[q];
        tail[q] <= ring_step(tail[q], 5'(push_valid[q]));
        head_sequence[q] <= head_sequence[q] + RX_SEQUENCE_BITS'(advance[q]);
        tail_sequence[q] <= tail_sequence[q] + RX_SEQUENCE_BITS'(push_valid[q]);
        count[q] <= count_next[q];
        retire_sequence[q] <= retire_now[q];
        word_issued[q] <= word_issued[q] | rows_of(pick[q], window_select[q]);
        if (push_valid[q]) begin
          word_issued[q][tail[q]] <= 1'b0;
        end
      end
    end
  end

  function automatic logic [4:0] ring_step(input logic [4:0] position, input logic [4:0] step);
    logic [5:0] sum;
    sum = 6'(position) + 6'(step);
    return (sum >= 6'(DEPTH)) ? 5'(sum - 6'(DEPTH)) : 5'(sum);
  endfunction

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < 2; q++) begin
        assert (!(push_valid[q] && count[q] == 5'(DEPTH)))
          else $error("rx_buffer: write queue %0d overflow", q);
        assert (6'(waiting_first[q]) + 6'(waiting_second[q]) <= 6'(count[q]))
          else $error("rx_buffer: write queue %0d counts more waiting words than it holds", q);
        for (int w = 0; w < WINDOW; w++) begin
          logic [2:0] ring_bank;
          logic       ring_paged;
          logic       ring_issued;
          ring_bank = '0;
          ring_paged = 1'b0;
          ring_issued = 1'b0;
          for (int i = 0; i < DEPTH; i++) begin
            if (window_select[q][w][i]) begin
              ring_bank = ring_bank | word_bank[q][i];
              ring_paged = ring_paged | word_paged[q][i];
              ring_issued = ring_issued | word_issued[q][i];
            end
          end
          assert (window_gone[q][w] == (window_present[q][w] && ring_issued)
                  && window_ready[q][w] == (window_present[q][w] && ring_paged && !ring_issued)
                  && (!window_present[q][w] || window_bank[q][w] == ring_bank))
            else $error("rx_buffer: write queue %0d window slot %0d differs from its ring row", q, w);
        end
      end
      assert (!(read_valid[0] && read_valid[1] && read_bank[0] == read_bank[1]))
        else $error("rx_buffer: both reads in one bank");
    end
  end

endmodule
