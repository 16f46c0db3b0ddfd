// Transmit staging buffer: 64 pages of 256 bytes over four single-port banks.
// Word w of page p lies in bank (p + w) mod 4, row 4p + w/4, so consecutive
// words change bank. The two fragmenters read first, with alternating priority
// when they meet in one bank, and the ingest write queue of five words writes
// the oldest word of each bank left free. Read data comes out of the bank in
// the cycle after the grant. The page links are flops with one write and two
// read ports.
module staging_buffer
  import offload_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // ingest write queue
  input  logic                               write_valid,
  input  logic [TX_PAGE_BITS-1:0]            write_page,
  input  logic [3:0]                         write_word,
  input  logic [127:0]                       write_data,
  output logic                               write_ready,
  output logic [TX_WRITE_QUEUE-1:0]          write_pending,
  output logic [TX_WRITE_QUEUE-1:0]          write_issue,

  // page links
  input  logic                               link_write_valid,
  input  logic [TX_PAGE_BITS-1:0]            link_write_page,
  input  logic [TX_PAGE_BITS-1:0]            link_write_next,
  input  logic [1:0][TX_PAGE_BITS-1:0]       link_read_page,
  output logic [1:0][TX_PAGE_BITS-1:0]       link_read_next,

  // fragmenter reads, index = port
  input  logic [1:0]                         read_valid,
  input  logic [1:0][TX_PAGE_BITS-1:0]       read_page,
  input  logic [1:0][3:0]                    read_word,
  output logic [1:0]                         read_grant,
  output logic [1:0]                         data_valid,
  output logic [1:0][127:0]                  data
);

  localparam int QUEUE = TX_WRITE_QUEUE;

  // ---------------------------------------------------------------------------
  // fragmenter reads
  // ---------------------------------------------------------------------------

  logic [1:0][1:0] read_bank;
  logic            read_conflict;
  logic            priority_port;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_bank[p] = read_page[p][1:0] + read_word[p][1:0];
    end
  end

  assign read_conflict = read_valid[0] && read_valid[1] && read_bank[0] == read_bank[1];
  assign read_grant[0] = read_valid[0] && (!read_conflict || !priority_port);
  assign read_grant[1] = read_valid[1] && (!read_conflict || priority_port);

  // the port that lost a conflict wins the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_port <= 1'b0;
    end else if (read_conflict) begin
      priority_port <= !priority_port;
    end
  end

  logic [TX_BANKS-1:0] bank_read;

  always_comb begin
    bank_read = '0;
    for (int p = 0; p < 2; p++) begin
      if (read_grant[p]) begin
        bank_read[read_bank[p]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // write queue
  // ---------------------------------------------------------------------------

  logic [QUEUE-1:0]        entry_valid;
  logic [TX_PAGE_BITS-1:0] entry_page [QUEUE];
  logic [3:0]              entry_word [QUEUE];
  logic [127:0]            entry_data [QUEUE];
  logic [TX_BANKS-1:0]     entry_bank [QUEUE];
  logic [QUEUE-1:0]        older [QUEUE];
  logic [QUEUE-1:0]        free_slot;

  // The oldest word of each bank is chosen from the queue alone, so each bank's write
  // data and address are ready early, and the reads only decide which of those banks
  // write in this cycle. Every bank that no read takes writes its oldest word.
  logic [QUEUE-1:0]    bank_candidate [TX_BANKS];
  logic [TX_BANKS-1:0] bank_pending;
  logic [TX_BANKS-1:0] bank_write;

  always_comb begin
    for (int b = 0; b < TX_BANKS; b++) begin
      for (int e = 0; e < QUEUE; e++) begin
        bank_candidate[b][e] = entry_valid[e] && entry_bank[e][b];
        for (int o = 0; o < QUEUE; o++) begin
          if (o != e && entry_valid[o] && entry_bank[o][b] && older[o][e]) begin
            bank_candidate[b][e] = 1'b0;
          end
        end
      end
      bank_pending[b] = |bank_candidate[b];
    end
  end

  assign bank_write = bank_pending & ~bank_read;

  always_comb begin
    write_issue = '0;
    for (int b = 0; b < TX_BANKS; b++) begin
      if (bank_write[b]) begin
        write_issue = write_issue | bank_candidate[b];
      end
    end
  end

  // lowest free slot takes the next word
  always_comb begin
    free_slot = '0;
    for (int e = QUEUE - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_slot = QUEUE'(1) << e;
      end
    end
  end

  assign write_ready = !(&entry_valid);
  assign write_pending = entry_valid;

  logic [QUEUE-1:0] write_take;
  logic [1:0]       take_bank;

  assign write_take = (write_valid && write_ready) ? free_slot : '0;
  assign take_bank = write_page[1:0] + write_word[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~write_issue) | write_take;
    end
  end

  // older[i][j]: entry i came before entry j
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE; e++) begin
      if (write_take[e]) begin
        entry_page[e] <= write_page;
        entry_word[e] <= write_word;
        entry_data[e] <= write_data;
        entry_bank[e] <= TX_BANKS'(1) << take_bank;
        for (int o = 0; o < QUEUE; o++) begin
          older[e][o] <= 1'b0;
          older[o][e] <= (o != e);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // banks
  // ---------------------------------------------------------------------------

  logic [127:0] bank_data [TX_BANKS];

  for (genvar b = 0; b < TX_BANKS; b++) begin : g_bank
    logic [7:0]   write_address;
    logic [127:0] write_word_data;
    logic [7:0]   address;

    always_comb begin
      write_address = '0;
      write_word_data = '0;
      for (int e = 0; e < QUEUE; e++) begin
        if (bank_candidate[b][e]) begin
          write_address = write_address | {entry_page[e], entry_word[e][3:2]};
          write_word_data = write_word_data | entry_data[e];
        end
      end
    end

    always_comb begin
      if (read_grant[0] && read_bank[0] == 2'(b)) begin
        address = {read_page[0], read_word[0][3:2]};
      end else if (read_grant[1] && read_bank[1] == 2'(b)) begin
        address = {read_page[1], read_word[1][3:2]};
      end else begin
        address = write_address;
      end
    end

    sram_256x128 memory (
      .clk        (clk),
      .enable     (bank_read[b] || bank_pending[b]),
      .write      (!bank_read[b]),
      .address    (address),
      .write_data (write_word_data),
      .read_data  (bank_data[b])
    );
  end

  // read return
  // The fragmenters take the bank outputs through the mux without a register here, so a
  // word granted in cycle t is in a fragmenter's FIFO from t + 2.
  logic [1:0][TX_BANKS-1:0] flight_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      data_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      flight_bank[p] <= TX_BANKS'(1) << read_bank[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      data[p] = '0;
      for (int b = 0; b < TX_BANKS; b++) begin
        if (flight_bank[p][b]) begin
          data[p] = data[p] | bank_data[b];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // page links
  // ---------------------------------------------------------------------------

  logic [TX_PAGE_BITS-1:0] link [TX_PAGES];

  always_ff @(posedge clk) begin
    if (link_write_valid) begin
      link[link_write_page] <= link_write_next;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      link_read_next[p] = link[link_read_page[p]];
    end
  end

endmodule
