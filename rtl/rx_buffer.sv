// Receive buffer: two write queues, the bank arbiter and eight banks
//
// Word w of page p lies in bank (p + w) mod 8, row 2p + w/8, so the words of a page rotate
// through the banks. Each port's write queue holds 16 words: a 12-word FIFO feeding a 4-slot
// window, from which the oldest word whose bank is free is issued. Every cycle the reader's
// first read takes its bank, the two queues follow in alternating order and the reader's
// second read gets its bank only if it is still free. Window slots never move, and a slot is
// refilled only if it was empty at the start of the cycle, so the arbitration steers only
// valid bits and the bank inputs.
module rx_buffer
  import offload_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // write queues, one per port
  input  logic [1:0]                     push_valid,
  input  logic [1:0][127:0]              push_data,
  input  logic [1:0][3:0]                push_word,
  input  logic [1:0][PAGE_BITS-1:0]      push_page,
  input  logic [1:0]                     push_page_valid,
  input  logic [1:0]                     page_grant_valid,
  input  logic [1:0][PAGE_BITS-1:0]      page_grant_page,

  // reader, read 0 always wins its bank
  input  logic [1:0]                     read_valid,
  input  logic [1:0][2:0]                read_bank,
  input  logic [1:0][7:0]                read_row,
  output logic                           read_second_grant,
  output logic [RX_BANKS-1:0][127:0]     bank_read_data,

  // queue progress, for the reader and the page allocator
  output logic [1:0][4:0]                push_sequence,
  output logic [1:0][4:0]                retire_sequence
);

  localparam int FIFO_WORDS = 12;
  localparam int WINDOW = 4;

  typedef struct packed {
    logic [127:0]         data;
    logic [3:0]           word;
    logic [PAGE_BITS-1:0] page;
    logic                 paged;
    logic [4:0]           sequence_number;
  } queued_word_t;

  function automatic logic [RX_BANKS-1:0] bank_of(input logic [2:0] page, input logic [2:0] word);
    logic [2:0] bank;
    bank = page + word;
    return RX_BANKS'(1) << bank;
  endfunction

  function automatic logic [3:0] fifo_step(input logic [3:0] pointer);
    return (pointer == 4'(FIFO_WORDS - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  // window slots
  queued_word_t                      slot [2][WINDOW];
  logic [1:0][WINDOW-1:0]            slot_valid;
  logic [1:0][WINDOW-1:0][RX_BANKS-1:0] slot_bank;
  logic [1:0][WINDOW-1:0][7:0]       slot_row;
  // older[q][i][j]: slot i holds an older word than slot j
  logic [1:0][WINDOW-1:0][WINDOW-1:0] older;

  queued_word_t        fifo [2][FIFO_WORDS];
  logic [1:0][3:0]     fifo_head;
  logic [1:0][3:0]     fifo_tail;
  logic [1:0][3:0]     fifo_count;
  logic                first_queue;

  // arbitration
  logic [RX_BANKS-1:0]        read0_bank;
  logic [RX_BANKS-1:0]        read1_bank;
  logic [1:0][WINDOW-1:0]     pick;
  logic [1:0][RX_BANKS-1:0]   issue_bank;

  assign read0_bank = read_valid[0] ? RX_BANKS'(1) << read_bank[0] : '0;
  assign read1_bank = read_valid[1] ? RX_BANKS'(1) << read_bank[1] : '0;

  // Each queue's pick is worked out both as the first and as the second queue, so that the
  // alternating priority only selects between finished results.
  function automatic logic [WINDOW-1:0] oldest_free(
      input logic [WINDOW-1:0]                valid,
      input logic [WINDOW-1:0]                paged,
      input logic [WINDOW-1:0][RX_BANKS-1:0]  banks,
      input logic [WINDOW-1:0][WINDOW-1:0]    age,
      input logic [RX_BANKS-1:0]              taken);
    logic [WINDOW-1:0] eligible;
    logic [WINDOW-1:0] chosen;
    for (int i = 0; i < WINDOW; i++) begin
      eligible[i] = valid[i] && paged[i] && (banks[i] & taken) == '0;
    end
    for (int i = 0; i < WINDOW; i++) begin
      chosen[i] = eligible[i];
      for (int j = 0; j < WINDOW; j++) begin
        if (j != i && eligible[j] && age[j][i]) begin
          chosen[i] = 1'b0;
        end
      end
    end
    return chosen;
  endfunction

  function automatic logic [RX_BANKS-1:0] chosen_bank(
      input logic [WINDOW-1:0]                chosen,
      input logic [WINDOW-1:0][RX_BANKS-1:0]  banks);
    logic [RX_BANKS-1:0] bank;
    bank = '0;
    for (int i = 0; i < WINDOW; i++) begin
      if (chosen[i]) begin
        bank = bank | banks[i];
      end
    end
    return bank;
  endfunction

  logic [1:0][WINDOW-1:0] slot_paged;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int i = 0; i < WINDOW; i++) begin
        slot_paged[q][i] = slot[q][i].paged;
      end
    end
  end

  always_comb begin
    logic [1:0][WINDOW-1:0]   pick_first;
    logic [1:0][WINDOW-1:0]   pick_second;
    logic [1:0][RX_BANKS-1:0] bank_first;
    logic [1:0][RX_BANKS-1:0] bank_second;
    logic [RX_BANKS-1:0]      taken;
    for (int q = 0; q < 2; q++) begin
      pick_first[q] = oldest_free(slot_valid[q], slot_paged[q], slot_bank[q], older[q],
                                  read0_bank);
      bank_first[q] = chosen_bank(pick_first[q], slot_bank[q]);
    end
    for (int q = 0; q < 2; q++) begin
      pick_second[q] = oldest_free(slot_valid[q], slot_paged[q], slot_bank[q], older[q],
                                   read0_bank | bank_first[1 - q]);
      bank_second[q] = chosen_bank(pick_second[q], slot_bank[q]);
    end
    if (first_queue) begin
      pick[1] = pick_first[1];
      pick[0] = pick_second[0];
      issue_bank[1] = bank_first[1];
      issue_bank[0] = bank_second[0];
    end else begin
      pick[0] = pick_first[0];
      pick[1] = pick_second[1];
      issue_bank[0] = bank_first[0];
      issue_bank[1] = bank_second[1];
    end
    taken = read0_bank | issue_bank[0] | issue_bank[1];
    read_second_grant = read_valid[1] && (read1_bank & taken) == '0;
  end

  // bank commands
  logic [RX_BANKS-1:0]        bank_enable;
  logic [RX_BANKS-1:0]        bank_write;
  logic [RX_BANKS-1:0][7:0]   bank_address;
  logic [RX_BANKS-1:0][127:0] bank_write_data;
  logic [1:0][127:0]          issue_data;
  logic [1:0][7:0]            issue_row;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      issue_data[q] = '0;
      issue_row[q] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        if (pick[q][i]) begin
          issue_data[q] = issue_data[q] | slot[q][i].data;
          issue_row[q] = issue_row[q] | slot_row[q][i];
        end
      end
    end
    for (int b = 0; b < RX_BANKS; b++) begin
      logic hit_read1;
      hit_read1 = read_second_grant && read1_bank[b];
      bank_enable[b] = read0_bank[b] || issue_bank[0][b] || issue_bank[1][b] || hit_read1;
      bank_write[b] = issue_bank[0][b] || issue_bank[1][b];
      if (read0_bank[b]) begin
        bank_address[b] = read_row[0];
      end else if (issue_bank[0][b]) begin
        bank_address[b] = issue_row[0];
      end else if (issue_bank[1][b]) begin
        bank_address[b] = issue_row[1];
      end else begin
        bank_address[b] = read_row[1];
      end
      bank_write_data[b] = issue_bank[0][b] ? issue_data[0] : issue_data[1];
    end
  end

  for (genvar b = 0; b < RX_BANKS; b++) begin : bank
    sram_256x128 memory (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // queue update
  // The FIFO head (or the port, when the FIFO is empty) refills the lowest slot that was
  // empty at the start of the cycle. A waiting fragment's words take their page when it is
  // granted, in the FIFO and in the window alike.
  queued_word_t           incoming [2];
  queued_word_t           fifo_out [2];
  logic [1:0]             fill_from_fifo;
  logic [1:0]             fill_from_port;
  logic [1:0]             push_to_fifo;
  logic [1:0][WINDOW-1:0] fill_slot;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic room;
      incoming[q].data = push_data[q];
      incoming[q].word = push_word[q];
      incoming[q].page = push_page_valid[q] ? push_page[q] : page_grant_page[q];
      incoming[q].paged = push_page_valid[q] || page_grant_valid[q];
      incoming[q].sequence_number = push_sequence[q];
      fifo_out[q] = fifo[q][fifo_head[q]];
      if (page_grant_valid[q] && !fifo_out[q].paged) begin
        fifo_out[q].page = page_grant_page[q];
        fifo_out[q].paged = 1'b1;
      end
      fill_slot[q] = '0;
      for (int i = WINDOW - 1; i >= 0; i--) begin
        if (!slot_valid[q][i]) begin
          fill_slot[q] = WINDOW'(1) << i;
        end
      end
      room = slot_valid[q] != '1;
      fill_from_fifo[q] = room && fifo_count[q] != 4'd0;
      fill_from_port[q] = room && fifo_count[q] == 4'd0 && push_valid[q];
      push_to_fifo[q] = push_valid[q] && !fill_from_port[q];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int i = 0; i < WINDOW; i++) begin
        if (fill_slot[q][i] && (fill_from_fifo[q] || fill_from_port[q])) begin
          queued_word_t word;
          word = fill_from_fifo[q] ? fifo_out[q] : incoming[q];
          slot[q][i] <= word;
          slot_bank[q][i] <= bank_of(word.page[2:0], word.word[2:0]);
          slot_row[q][i] <= {word.page, word.word[3]};
        end else if (page_grant_valid[q] && !slot[q][i].paged) begin
          slot[q][i].page <= page_grant_page[q];
          slot[q][i].paged <= 1'b1;
          slot_bank[q][i] <= bank_of(page_grant_page[q][2:0], slot[q][i].word[2:0]);
          slot_row[q][i] <= {page_grant_page[q], slot[q][i].word[3]};
        end
      end
      for (int i = 0; i < FIFO_WORDS; i++) begin
        if (push_to_fifo[q] && fifo_tail[q] == 4'(i)) begin
          fifo[q][i] <= incoming[q];
        end else if (page_grant_valid[q] && !fifo[q][i].paged) begin
          fifo[q][i].page <= page_grant_page[q];
          fifo[q][i].paged <= 1'b1;
        end
      end
    end
  end

  // Words of a fragment that still waits for a page sit behind every paged word and count
  // as issued: none of them can belong to a page that is being freed or read. The value is
  // a cycle old, which only makes the reader and the allocator wait a cycle longer.
  logic [1:0][4:0] retire_now;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      retire_now[q] = push_sequence[q];
      if (fifo_count[q] != 4'd0 && fifo[q][fifo_head[q]].paged) begin
        retire_now[q] = fifo[q][fifo_head[q]].sequence_number;
      end
      for (int i = 0; i < WINDOW; i++) begin
        logic oldest;
        oldest = slot_valid[q][i];
        for (int j = 0; j < WINDOW; j++) begin
          if (j != i && slot_valid[q][j] && older[q][j][i]) begin
            oldest = 1'b0;
          end
        end
        if (oldest) begin
          retire_now[q] = slot[q][i].paged ? slot[q][i].sequence_number : push_sequence[q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      older <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      first_queue <= 1'b0;
      push_sequence <= '0;
      retire_sequence <= '0;
    end else begin
      first_queue <= !first_queue;
      for (int q = 0; q < 2; q++) begin
        logic filling;
        filling = fill_from_fifo[q] || fill_from_port[q];
        slot_valid[q] <= (slot_valid[q] & ~pick[q]) | (filling ? fill_slot[q] : '0);
        // a new word is younger than every word already in the window
        for (int i = 0; i < WINDOW; i++) begin
          if (filling && fill_slot[q][i]) begin
            for (int j = 0; j < WINDOW; j++) begin
              older[q][j][i] <= slot_valid[q][j];
              older[q][i][j] <= 1'b0;
            end
          end
        end
        fifo_count[q] <= fifo_count[q] + 4'(push_to_fifo[q]) - 4'(fill_from_fifo[q]);
        if (fill_from_fifo[q]) begin
          fifo_head[q] <= fifo_step(fifo_head[q]);
        end
        if (push_to_fifo[q]) begin
          fifo_tail[q] <= fifo_step(fifo_tail[q]);
        end
        push_sequence[q] <= push_sequence[q] + 5'(push_valid[q]);
        retire_sequence[q] <= retire_now[q];
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < 2; q++) begin
        assert (!(push_to_fifo[q] && fifo_count[q] == 4'(FIFO_WORDS) && !fill_from_fifo[q]))
          else $error("rx_buffer: write queue %0d overflow", q);
      end
      assert (!(read_valid[0] && read_valid[1] && read_bank[0] == read_bank[1]))
        else $error("rx_buffer: both reads in one bank");
    end
  end

endmodule
