// Receive buffer: two write queues, the bank arbiter and eight banks
//
// Word w of page p lies in bank (p + w) mod 8, row 2p + w/8. Each port's write queue keeps
// its oldest words in six issue slots and the rest in a 19-word FIFO behind them, and it
// offers the oldest slot whose word has a page and a free bank. The reader's first read takes
// its bank, the two queues follow in alternating order and the reader's second read gets its
// bank only if it is still free. The arbiter registers its bank commands, so the banks see
// them one cycle after the requests and read data appears two cycles after a read request.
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

  // Four words span only two banks where a page ends in the bank that the next page begins
  // in, and a queue can be blocked by two other accesses, so it needs five unwritten words. A
  // written word frees its slot a cycle before the refill, so there are six slots.
  localparam int SLOTS = 6;
  localparam int FIFO_WORDS = RX_QUEUE_WORDS - SLOTS;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  typedef struct packed {
    logic [PAGE_BITS-1:0] page;
    logic [3:0]           index;
    logic [2:0]           bank;
    logic                 paged;
    logic                 second;
  } word_fields_t;

  // A word without a page takes the page granted to its port, unless it belongs to the second
  // waiting fragment. That one becomes the first, and the next grant is its own.
  function automatic word_fields_t with_grant(input word_fields_t fields,
                                              input logic grant_valid,
                                              input logic [PAGE_BITS-1:0] grant_page);
    word_fields_t result;
    result = fields;
    if (grant_valid) begin
      if (!fields.paged && !fields.second) begin
        result.page = grant_page;
        result.bank = grant_page[2:0] + fields.index[2:0];
        result.paged = 1'b1;
      end
      result.second = 1'b0;
    end
    return result;
  endfunction

  // issue slots
  logic [127:0]                                slot_data [2][SLOTS];
  word_fields_t [1:0][SLOTS-1:0]               slot_fields;
  logic [1:0][SLOTS-1:0]                       slot_valid;
  logic [1:0][SLOTS-1:0][RX_SEQUENCE_BITS-1:0] slot_sequence;
  logic [1:0][PAIRS-1:0]                       slot_order;

  // FIFO behind the slots
  logic [127:0]                       fifo_data [2][FIFO_WORDS];
  word_fields_t [1:0][FIFO_WORDS-1:0] fifo_fields;
  logic [1:0][FIFO_WORDS-1:0]         fifo_head;
  logic [1:0][FIFO_WORDS-1:0]         fifo_tail;
  logic [1:0][4:0]                    fifo_count;

  // queue state
  logic [1:0][4:0]                  count;
  logic [1:0]                       written;
  logic [1:0][RX_SEQUENCE_BITS-1:0] tail_sequence;
  logic [1:0][RX_SEQUENCE_BITS-1:0] entry_sequence;
  logic [1:0][4:0]                  waiting_first;
  logic [1:0][4:0]                  waiting_second;
  logic                             first_queue;

  assign push_sequence = tail_sequence;

  // age order
  // Only the pairs i < j are stored. slot_order is set when slot i holds the older word.
  function automatic int pair_of(input int i, input int j);
    return i * (2 * SLOTS - i - 1) / 2 + (j - i - 1);
  endfunction

  logic [1:0][SLOTS-1:0][SLOTS-1:0] slot_older;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (i < j) begin
            slot_older[q][i][j] = slot_order[q][pair_of(i, j)];
          end else if (i > j) begin
            slot_older[q][i][j] = !slot_order[q][pair_of(j, i)];
          end else begin
            slot_older[q][i][j] = 1'b0;
          end
        end
      end
    end
  end

  // ahead[j][i] is set when slot j holds a candidate older than slot i. It comes from
  // registers, so only the blocked flags of the requests arrive late here.
  function automatic logic [SLOTS-1:0] oldest(input logic [SLOTS-1:0] candidate,
                                              input logic [SLOTS-1:0][SLOTS-1:0] ahead,
                                              input logic [SLOTS-1:0] blocked);
    logic [SLOTS-1:0] chosen;
    for (int i = 0; i < SLOTS; i++) begin
      logic passed;
      passed = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        passed = passed | (ahead[j][i] & !blocked[j]);
      end
      chosen[i] = candidate[i] & !blocked[i] & !passed;
    end
    return chosen;
  endfunction

  // slot view
  logic [1:0][SLOTS-1:0]      slot_paged;
  logic [1:0][SLOTS-1:0]      slot_ready;
  logic [1:0][SLOTS-1:0][2:0] slot_bank;
  logic [1:0][SLOTS-1:0][7:0] slot_row;
  logic [1:0][SLOTS-1:0][SLOTS-1:0] ready_ahead;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_paged[q][s] = slot_fields[q][s].paged;
        slot_ready[q][s] = slot_valid[q][s] && slot_fields[q][s].paged;
        slot_bank[q][s] = slot_fields[q][s].bank;
        slot_row[q][s] = {slot_fields[q][s].page, slot_fields[q][s].index[3]};
      end
      for (int j = 0; j < SLOTS; j++) begin
        for (int i = 0; i < SLOTS; i++) begin
          ready_ahead[q][j][i] = slot_ready[q][j] && slot_older[q][j][i];
        end
      end
    end
  end

  // Bank equality between the two queues' slots does not depend on the requests, so the queue
  // that picks second only has to mask the slots that share the first pick's bank.
  logic [1:0][SLOTS-1:0][SLOTS-1:0] shared_bank;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int t = 0; t < SLOTS; t++) begin
          shared_bank[q][s][t] = slot_bank[q][s] == slot_bank[1 - q][t];
        end
      end
    end
  end

  // arbitration
  logic [1:0][SLOTS-1:0] read0_hit;
  logic [1:0][SLOTS-1:0] read1_hit;
  logic [1:0][SLOTS-1:0] pick_first;
  logic [1:0][SLOTS-1:0] pick_second;
  logic [1:0][SLOTS-1:0] pick;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < SLOTS; s++) begin
        read0_hit[q][s] = read_valid[0] && slot_bank[q][s] == read_bank[0];
        read1_hit[q][s] = slot_bank[q][s] == read_bank[1];
      end
      pick_first[q] = oldest(slot_ready[q], ready_ahead[q], read0_hit[q]);
    end
    for (int q = 0; q < 2; q++) begin
      logic [SLOTS-1:0] blocked;
      for (int s = 0; s < SLOTS; s++) begin
        blocked[s] = read0_hit[q][s] || (shared_bank[q][s] & pick_first[1 - q]) != '0;
      end
      pick_second[q] = oldest(slot_ready[q], ready_ahead[q], blocked);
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
  logic [RX_BANKS-1:0]        command_source;
  logic [1:0][SLOTS-1:0]      command_slots;

  function automatic logic [SLOTS-1:0] bank_match(input logic [SLOTS-1:0][2:0] banks,
                                                  input logic [2:0] bank);
    logic [SLOTS-1:0] match;
    for (int s = 0; s < SLOTS; s++) begin
      match[s] = banks[s] == bank;
    end
    return match;
  endfunction

  function automatic logic [7:0] issue_row_of(input logic [SLOTS-1:0] chosen,
                                              input logic [SLOTS-1:0][7:0] rows);
    logic [7:0] row;
    row = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (chosen[s]) begin
        row = row | rows[s];
      end
    end
    return row;
  endfunction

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
          write_here[q] = (pick[q] & bank_match(slot_bank[q], 3'(b))) != '0;
        end
        command_enable[b] <= read0_here || read1_here || write_here != 2'b00;
        command_write[b] <= write_here != 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < RX_BANKS; b++) begin
      logic [1:0] write_here;
      for (int q = 0; q < 2; q++) begin
        write_here[q] = (pick[q] & bank_match(slot_bank[q], 3'(b))) != '0;
      end
      // A write never takes the first read's bank, so the first read's row can be chosen
      // first, and the picks, which settle last, meet only the last choice.
      if (read_valid[0] && read_bank[0] == 3'(b)) begin
        command_address[b] <= read_row[0];
      end else if (write_here != 2'b00) begin
        command_address[b] <= issue_row_of(pick[0] & bank_match(slot_bank[0], 3'(b)), slot_row[0])
                              | issue_row_of(pick[1] & bank_match(slot_bank[1], 3'(b)), slot_row[1]);
      end else begin
        command_address[b] <= read_row[1];
      end
      command_source[b] <= write_here[1];
    end
    command_slots <= pick;
  end

  // banks
  // A picked slot is refilled no earlier than the end of the next cycle, so its data holds
  // through the cycle in which the bank command writes it.
  logic [1:0][127:0]          issue_data;
  logic [RX_BANKS-1:0][127:0] bank_write_data;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      issue_data[q] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        issue_data[q] = issue_data[q] | (command_slots[q][s] ? slot_data[q][s] : '0);
      end
    end
    for (int b = 0; b < RX_BANKS; b++) begin
      bank_write_data[b] = command_source[b] ? issue_data[1] : issue_data[0];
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

  // slot refill
  // Everything here comes from registers and the push, never from the picks. A word enters
  // the lowest free slot, from the FIFO head or, while the FIFO is empty, from the port.
  logic [1:0]            fifo_empty;
  logic [1:0][SLOTS-1:0] lowest_free;
  logic [1:0][SLOTS-1:0] entry;
  logic [1:0]            refill;
  logic [1:0]            bypass;
  logic [1:0]            fifo_push;
  word_fields_t [1:0]    arriving;
  logic [1:0][127:0]     moving_data;
  word_fields_t [1:0]    moving;
  logic [1:0][127:0]     entering_data;
  word_fields_t [1:0]    entering;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      lowest_free[q] = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (!slot_valid[q][s]) begin
          lowest_free[q] = SLOTS'(1) << s;
        end
      end
      fifo_empty[q] = fifo_count[q] == 5'd0;
      refill[q] = !fifo_empty[q] && lowest_free[q] != '0;
      bypass[q] = push_valid[q] && fifo_empty[q] && lowest_free[q] != '0;
      fifo_push[q] = push_valid[q] && !bypass[q];
      entry[q] = (refill[q] || bypass[q]) ? lowest_free[q] : '0;
    end
  end

  // pushed word and FIFO head, with this cycle's grant
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      word_fields_t pushed;
      word_fields_t head;
      pushed.page = push_page[q];
      pushed.index = push_word[q];
      pushed.bank = push_page[q][2:0] + push_word[q][2:0];
      pushed.paged = push_page_valid[q];
      pushed.second = push_second_waiter[q] && !push_page_valid[q];
      arriving[q] = with_grant(pushed, page_grant_valid[q], page_grant_page[q]);

      moving_data[q] = '0;
      head = '0;
      for (int i = 0; i < FIFO_WORDS; i++) begin
        if (fifo_head[q][i]) begin
          moving_data[q] = moving_data[q] | fifo_data[q][i];
          head = head | fifo_fields[q][i];
        end
      end
      moving[q] = with_grant(head, page_grant_valid[q], page_grant_page[q]);
    end
  end

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      if (fifo_empty[q]) begin
        entering_data[q] = push_data[q];
        entering[q] = arriving[q];
      end else begin
        entering_data[q] = moving_data[q];
        entering[q] = moving[q];
      end
    end
  end

  // word storage
  // Each 128-bit slot and FIFO row has its own clock gate, opened only by a word entering it.
  for (genvar q = 0; q < 2; q++) begin : queue
    for (genvar s = 0; s < SLOTS; s++) begin : slot
      logic         slot_clk;
      logic [127:0] stored;

      clock_gate gate (
        .clk         (clk),
        .enable      (entry[q][s]),
        .test_enable (scan_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= entering_data[q];
      end

      assign slot_data[q][s] = stored;
    end

    for (genvar i = 0; i < FIFO_WORDS; i++) begin : row
      logic         row_clk;
      logic [127:0] stored;

      clock_gate gate (
        .clk         (clk),
        .enable      (fifo_push[q] && fifo_tail[q][i]),
        .test_enable (scan_enable),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        stored <= push_data[q];
      end

      assign fifo_data[q][i] = stored;
    end
  end

  // slot fields
  // The lowest free slot loads the entering word's fields and age whether or not a word
  // enters, which keeps the push off these enables. Only its valid flag and data gate wait
  // for the push, and a free slot's fields are never read.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (lowest_free[q][s]) begin
          slot_fields[q][s] <= entering[q];
          slot_sequence[q][s] <= entry_sequence[q];
        end else begin
          slot_fields[q][s] <= with_grant(slot_fields[q][s], page_grant_valid[q], page_grant_page[q]);
        end
      end

      // An entering word is younger than every word already in a slot.
      for (int s = 0; s < SLOTS; s++) begin
        if (lowest_free[q][s]) begin
          for (int t = 0; t < SLOTS; t++) begin
            if (t < s) begin
              slot_order[q][pair_of(t, s)] <= 1'b1;
            end else if (t > s) begin
              slot_order[q][pair_of(s, t)] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // FIFO fields
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int i = 0; i < FIFO_WORDS; i++) begin
        if (fifo_push[q] && fifo_tail[q][i]) begin
          fifo_fields[q][i] <= arriving[q];
        end else begin
          fifo_fields[q][i] <= with_grant(fifo_fields[q][i], page_grant_valid[q], page_grant_page[q]);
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

  // Words of a fragment that still waits for a page sit behind every paged word and count
  // as issued: none of them can belong to a page that is being freed or read. Words enter
  // the slots in push order, so the oldest slot holds the oldest unwritten word.
  logic [1:0][RX_SEQUENCE_BITS-1:0] retire_now;
  logic [1:0][SLOTS-1:0][SLOTS-1:0] valid_ahead;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic [SLOTS-1:0]            first_held;
      logic                        first_paged;
      logic [RX_SEQUENCE_BITS-1:0] first_sequence;
      for (int j = 0; j < SLOTS; j++) begin
        for (int i = 0; i < SLOTS; i++) begin
          valid_ahead[q][j][i] = slot_valid[q][j] && slot_older[q][j][i];
        end
      end
      first_held = oldest(slot_valid[q], valid_ahead[q], '0);
      first_paged = (first_held & slot_paged[q]) != '0;
      first_sequence = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (first_held[s]) begin
          first_sequence = first_sequence | slot_sequence[q][s];
        end
      end
      retire_now[q] = first_paged ? first_sequence : tail_sequence[q];
    end
  end

  // The picks reach only the slot valid flags and the written flags here. A written word
  // still counts in the queue for one more cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      fifo_head <= {2{FIFO_WORDS'(1)}};
      fifo_tail <= {2{FIFO_WORDS'(1)}};
      fifo_count <= '0;
      count <= '0;
      written <= '0;
      tail_sequence <= '0;
      entry_sequence <= '0;
      first_queue <= 1'b0;
      retire_sequence <= '0;
    end else begin
      first_queue <= !first_queue;
      for (int q = 0; q < 2; q++) begin
        slot_valid[q] <= (slot_valid[q] & ~pick[q]) | entry[q];
        written[q] <= write_issue[q];
        if (refill[q]) begin
          fifo_head[q] <= {fifo_head[q][FIFO_WORDS-2:0], fifo_head[q][FIFO_WORDS-1]};
        end
        if (fifo_push[q]) begin
          fifo_tail[q] <= {fifo_tail[q][FIFO_WORDS-2:0], fifo_tail[q][FIFO_WORDS-1]};
        end
        fifo_count[q] <= fifo_count[q] + 5'(fifo_push[q]) - 5'(refill[q]);
        count[q] <= count[q] + 5'(push_valid[q]) - 5'(written[q]);
        tail_sequence[q] <= tail_sequence[q] + RX_SEQUENCE_BITS'(push_valid[q]);
        entry_sequence[q] <= entry_sequence[q] + RX_SEQUENCE_BITS'(refill[q] || bypass[q]);
        retire_sequence[q] <= retire_now[q];
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < 2; q++) begin
        assert (!(push_valid[q] && count[q] == 5'(RX_QUEUE_WORDS)))
          else $error("rx_buffer: write queue %0d overflow", q);
        assert (6'(waiting_first[q]) + 6'(waiting_second[q]) <= 6'(count[q]))
          else $error("rx_buffer: write queue %0d counts more waiting words than it holds", q);
        assert (fifo_empty[q] || $countones(slot_valid[q]) >= SLOTS - 1)
          else $error("rx_buffer: write queue %0d holds words in its FIFO with two slots free", q);
        assert (!(fifo_push[q] && !refill[q] && fifo_count[q] == 5'(FIFO_WORDS)))
          else $error("rx_buffer: write queue %0d FIFO overflow", q);
      end
      assert (!(read_valid[0] && read_valid[1] && read_bank[0] == read_bank[1]))
        else $error("rx_buffer: both reads in one bank");
    end
  end

endmodule
