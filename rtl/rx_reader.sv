// Receive reader: completed frames from the buffer to the host crossing
//
// Completed frames are taken in completion order. For each index the reader finds the page
// through the allocator's tag search, one page ahead of its reads, and reads up to two words
// of the page a cycle. The words pass a registered 8-bank mux and a byte realigner that packs
// them into 16-byte beats, while the bytes at or beyond the IP end offset (outside index 0)
// are summed and removed from the frame sum, so the checksum verdict is ready for the last
// beat. Each page is freed once read, and a frame found in discard state is skipped. The first
// beat of a frame is sent from its frame_head row, read as the frame is taken, and the
// realigner's own copy of that beat is dropped.
module rx_reader
  import offload_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_enable,

  // frame_merge
  input  logic                              completion_valid,
  input  completion_t                       completion,

  // page_allocator
  output logic                              search_valid,
  output logic [ENTRY_BITS-1:0]             search_entry,
  output logic [5:0]                        search_index,
  input  logic                              search_hit,
  input  logic [PAGE_BITS-1:0]              search_page,
  output logic                              free_valid,
  output logic [PAGE_BITS-1:0]              free_page,
  output logic                              reader_idle,

  // frame_match
  input  logic [OPEN_FRAMES-1:0]            entry_discard,
  output logic                              reader_started_valid,
  output logic [ENTRY_BITS-1:0]             reader_started_entry,
  output logic                              reader_done_valid,
  output logic [ENTRY_BITS-1:0]             reader_done_entry,

  // rx_buffer
  input  logic [1:0][RX_SEQUENCE_BITS-1:0]  push_sequence,
  input  logic [1:0][RX_SEQUENCE_BITS-1:0]  retire_sequence,
  input  logic [1:0][4:0]                   write_backlog,
  input  logic [1:0]                        write_issue,
  output logic [1:0]                        read_valid,
  output logic [1:0][2:0]                   read_bank,
  output logic [1:0][7:0]                   read_row,
  input  logic                              read_second_grant,
  input  logic [RX_BANKS-1:0][127:0]        bank_read_data,

  // frame_head
  output logic                              head_read_enable,
  output logic [ENTRY_BITS-1:0]             head_read_entry,
  input  logic [127:0]                      head_row,

  // host_rx_crossing
  output logic                              out_valid,
  output stream_beat_t                      out_beat,
  input  logic                              out_ready,
  input  logic                              host_reset,

  // statistics
  output logic                              event_frame,
  output logic                              event_checksum_bad,
  output logic                              event_aborted
);

  localparam int QUEUE_BITS = $clog2(OPEN_FRAMES);
  localparam int FRAMES = 4;
  localparam int BEATS = 8;
  localparam int BYTES = 16 * BEATS;
  // Two words and one end-of-frame pad (at most 16 + 16 + 15 bytes) fit above this level, so
  // the reserved count reaches BYTES itself and needs a bit above 7.
  localparam int ISSUE_LEVEL = BYTES - 47;
  localparam int QUEUE_PRIORITY_WORDS = 8;

  // ones-complement helpers
  function automatic logic [31:0] ones_csa(input logic [15:0] a, input logic [15:0] b,
                                           input logic [15:0] c);
    logic [15:0] sum_bits;
    logic [15:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = (a & b) | (a & c) | (b & c);
    return {sum_bits, carry_bits[14:0], carry_bits[15]};
  endfunction

  // Sum of a word's selected bytes in carry-save form, in two halves with a register between:
  // the first reduces the eight masked 16-bit words to four, the second to two. Bytes at odd
  // frame offsets are low bytes, which a rotation by 8 gives for the whole word at once.
  function automatic logic [63:0] word_sum_first(input logic [127:0] data,
                                                 input logic [15:0] mask);
    logic [15:0] words [8];
    logic [31:0] level [4];
    for (int j = 0; j < 8; j++) begin
      words[j] = {mask[2*j] ? data[16*j +: 8] : 8'd0, mask[2*j+1] ? data[16*j+8 +: 8] : 8'd0};
    end
    level[0] = ones_csa(words[0], words[1], words[2]);
    level[1] = ones_csa(words[3], words[4], words[5]);
    level[2] = ones_csa(level[0][31:16], level[0][15:0], words[6]);
    level[3] = ones_csa(level[1][31:16], level[1][15:0], words[7]);
    return {level[2], level[3]};
  endfunction

  function automatic logic [31:0] word_sum_second(input logic [63:0] partial, input logic odd);
    logic [31:0] level [2];
    logic [15:0] sum_bits;
    logic [15:0] carry_bits;
    level[0] = ones_csa(partial[63:48], partial[47:32], partial[31:16]);
    level[1] = ones_csa(level[0][31:16], level[0][15:0], partial[15:0]);
    sum_bits = level[1][31:16];
    carry_bits = level[1][15:0];
    if (odd) begin
      sum_bits = {sum_bits[7:0], sum_bits[15:8]};
      carry_bits = {carry_bits[7:0], carry_bits[15:8]};
    end
    return {sum_bits, carry_bits};
  endfunction

  function automatic logic sequence_passed(input logic [RX_SEQUENCE_BITS-1:0] snapshot,
                                           input logic [RX_SEQUENCE_BITS-1:0] retire);
    logic [RX_SEQUENCE_BITS-1:0] distance;
    distance = snapshot - retire;
    return distance == '0 || distance > RX_SEQUENCE_BITS'(RX_QUEUE_WORDS);
  endfunction

  // what the reader keeps of a completion
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [3:0]            ring;
    logic [8:0]            fragment_length;
    logic [13:0]           frame_length;
    logic [5:0]            last_index;
    logic                  check;
    logic                  trailer_empty;
    logic [15:0]           frame_sum;
    logic [13:0]           trailer_start;
  } frame_record_t;

  function automatic logic [QUEUE_BITS-1:0] queue_step(input logic [QUEUE_BITS-1:0] pointer);
    return (pointer == QUEUE_BITS'(OPEN_FRAMES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Padding past the IP end is summed from the first byte outside index 0 at or beyond it,
  // so we work out that offset once, as the completion arrives.
  frame_record_t arrived;

  always_comb begin
    arrived.entry = completion.entry;
    arrived.ring = completion.ring;
    arrived.fragment_length = completion.fragment_length;
    arrived.frame_length = completion.frame_length;
    arrived.last_index = 6'(completion.count - 7'd1);
    arrived.check = completion.l4_kind != L4_NONE;
    arrived.trailer_empty = !arrived.check || completion.count == 7'd1
                            || completion.ip_end >= completion.frame_length;
    arrived.frame_sum = completion.frame_sum;
    if (!arrived.check || completion.count == 7'd1) begin
      arrived.trailer_start = completion.frame_length;
    end else if (completion.ip_end > {5'd0, completion.fragment_length}) begin
      arrived.trailer_start = completion.ip_end;
    end else begin
      arrived.trailer_start = {5'd0, completion.fragment_length};
    end
  end

  // completion queue
  // flops, not a memory: the reader reads the head and the merge writes the tail every cycle
  frame_record_t         queue [OPEN_FRAMES];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;

  // oldest completion not yet taken, from the queue or straight from the merge
  logic                  next_valid;
  frame_record_t         next_frame;

  // frame being searched
  logic                  fetch_valid;
  frame_record_t         fetch_frame;
  logic [6:0]            fetch_index;
  logic                  fetch_searched;
  logic [13:0]           fetch_offset;
  logic [1:0][RX_SEQUENCE_BITS-1:0] fetch_snapshot;
  logic [1:0]            fetch_passed;
  logic [1:0]            fetch_tag;

  // page records, one being read and one ahead
  typedef struct packed {
    logic [PAGE_BITS-1:0]  page;
    logic [4:0]            words;
    logic [4:0]            last_bytes;
    logic [13:0]           offset;
    logic [13:0]           trailer_start;
    logic [3:0]            pad;
    logic                  first;
    logic                  last;
    logic [ENTRY_BITS-1:0] entry;
    logic [1:0]            frame_tag;
  } page_record_t;

  page_record_t          pages [2];
  logic [1:0]            page_count;
  logic [3:0]            head_word;
  logic                  search_inflight;
  // the page itself comes from the allocator's search result
  /* verilator lint_off UNDRIVEN */
  page_record_t          search_record;
  /* verilator lint_on UNDRIVEN */

  // output frames, from fetch to the last beat
  typedef struct packed {
    logic [3:0]  ring;
    logic        check;
    logic [15:0] frame_sum;
    logic        verdict_valid;
    logic [1:0]  verdict;
    logic [ENTRY_BITS-1:0] entry;
    logic        head_last;
    logic [4:0]  head_bytes;
    logic        row_sent;
  } frame_info_t;

  frame_info_t           frames [FRAMES];
  logic [1:0]            frame_head;
  logic [1:0]            frame_tail;
  logic [1:0]            frame_trailer;
  logic [2:0]            frame_count;
  logic [2:0]            trailer_count;
  logic                  slot_free;

  // output side
  logic [7:0]            reserved;
  logic                  issue_room;
  logic                  emit;
  logic                  frame_done_out;

  // frame source
  frame_record_t source;
  logic        source_valid;
  logic        source_discard;
  logic        frame_passed;
  logic        fetch_done;
  logic        take;
  logic        load;
  logic        skip;
  logic        enqueue;
  logic        page_room;
  logic        done_now;
  logic        done_possible;

  // The queues' retire sequences arrive late from the buffer, so the compare is registered. A
  // frame whose words were all written when it was taken passes at once, and any other passes
  // one cycle after its last word is written.
  assign frame_passed = fetch_passed == 2'b11;

  // The frame source is the next-frame register, or the merge's completion itself when
  // nothing older waits, which saves a cycle on an idle reader. The queue only ever feeds the
  // register, so neither its head mux nor its write enables sit on the take decision.
  assign source_valid = next_valid || completion_valid;
  assign source = next_valid ? next_frame : arrived;
  assign source_discard = next_valid ? entry_discard[next_frame.entry]
                                     : entry_discard[arrived.entry];
  assign fetch_done = fetch_valid && fetch_searched && frame_passed;
  assign page_room = 2'(page_count) + 2'(search_inflight) < 2'd2;

  // A skipped frame reports done on the same port as the page path, which goes first. The
  // skip waits whenever the last page may end in this cycle, whatever the second read's grant,
  // so that the grant stays off the take decision.
  assign take = (!fetch_valid || fetch_done) && source_valid
                && (source_discard ? !done_possible : slot_free);
  assign load = take && !source_discard;
  assign skip = take && source_discard;

  // completion queue
  logic next_free;
  logic completion_taken;
  logic completion_to_next;

  assign next_free = !next_valid || take;
  assign completion_taken = take && !next_valid;
  assign completion_to_next = completion_valid && !completion_taken && queue_count == '0
                              && next_free;
  assign enqueue = completion_valid && !completion_taken && !completion_to_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      next_valid <= 1'b0;
    end else begin
      logic refill;
      refill = next_free && queue_count != '0;
      if (enqueue) begin
        queue_tail <= queue_step(queue_tail);
      end
      if (refill) begin
        queue_head <= queue_step(queue_head);
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(enqueue) - (QUEUE_BITS+1)'(refill);
      next_valid <= refill || completion_to_next || (next_valid && !take);
    end
  end

  // The tail row is written on every completion and kept only if the tail moves on. Each row
  // has its own clock gate.
  for (genvar i = 0; i < OPEN_FRAMES; i++) begin : row
    logic          row_clk;
    frame_record_t stored;

    clock_gate gate (
      .clk         (clk),
      .enable      (completion_valid && queue_tail == QUEUE_BITS'(i)),
      .test_enable (scan_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= arrived;
    end

    assign queue[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (next_free) begin
      next_frame <= (queue_count != '0) ? queue[queue_head] : arrived;
    end
  end

  // page search
  // The search key comes from registers alone: it names the frame source whenever the current
  // frame has no index left to search, and only search_valid waits for the take decision.
  /* verilator lint_off UNUSEDSIGNAL */
  frame_record_t search_frame;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        search_next;
  logic [6:0]  search_number;
  logic [13:0] search_offset;
  logic        search_last;
  logic [13:0] trailer_start;

  assign search_next = !fetch_valid || fetch_searched;
  assign search_frame = search_next ? source : fetch_frame;
  assign search_number = search_next ? 7'd0 : fetch_index;
  assign search_offset = search_next ? 14'd0 : fetch_offset;
  assign search_valid = page_room && (!search_next || load);
  assign search_entry = search_frame.entry;
  assign search_index = search_number[5:0];
  // The last fragment may be longer than the others, so it is found by its index.
  assign search_last = search_number[5:0] == search_frame.last_index;

  // Word count and last-word bytes are formed for both lengths, and search_last only picks.
  logic [4:0] full_words;
  logic [4:0] full_bytes;
  logic [4:0] last_words;
  logic [4:0] last_bytes;

  always_comb begin
    logic [8:0] remaining;
    remaining = 9'(search_frame.frame_length - search_offset);
    full_words = 5'((search_frame.fragment_length + 9'd15) >> 4);
    full_bytes = {1'b0, search_frame.fragment_length[3:0]};
    if (search_frame.fragment_length[3:0] == 4'd0) begin
      full_bytes = 5'd16;
    end
    last_words = 5'((remaining + 9'd15) >> 4);
    last_bytes = (remaining[3:0] == 4'd0) ? 5'd16 : {1'b0, remaining[3:0]};
  end

  assign trailer_start = search_frame.trailer_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_inflight <= 1'b0;
    end else begin
      search_inflight <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (search_valid) begin
      search_record.words <= search_last ? last_words : full_words;
      search_record.last_bytes <= search_last ? last_bytes : full_bytes;
      search_record.offset <= search_offset;
      search_record.trailer_start <= trailer_start;
      search_record.pad <= 4'd0 - search_frame.frame_length[3:0];
      search_record.first <= search_number == 7'd0;
      search_record.last <= search_last;
      search_record.entry <= search_frame.entry;
      search_record.frame_tag <= search_next ? fetch_tag + 2'd1 : fetch_tag;
    end
  end

  logic         arriving;
  page_record_t arriving_record;

  assign arriving = search_inflight && search_hit;

  always_comb begin
    arriving_record = search_record;
    arriving_record.page = search_page;
  end

  // fetch stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_tag <= '0;
    end else begin
      if (load) begin
        fetch_valid <= 1'b1;
        fetch_tag <= fetch_tag + 2'd1;
      end else if (fetch_done) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fetch_frame <= source;
      fetch_snapshot <= push_sequence;
      for (int q = 0; q < 2; q++) begin
        fetch_passed[q] <= push_sequence[q] == retire_sequence[q];
      end
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (sequence_passed(fetch_snapshot[q], retire_sequence[q])) begin
          fetch_passed[q] <= 1'b1;
        end
      end
    end

    // The key moves on as each search is sent, so short pages are searched every cycle.
    if (search_valid) begin
      fetch_searched <= search_last;
      if (search_next) begin
        fetch_index <= 7'd1;
        fetch_offset <= {5'd0, source.fragment_length};
      end else begin
        fetch_index <= fetch_index + 7'd1;
        fetch_offset <= fetch_offset + {5'd0, fetch_frame.fragment_length};
      end
    end else if (load) begin
      fetch_searched <= 1'b0;
      fetch_index <= 7'd0;
      fetch_offset <= 14'd0;
    end
  end

  // read issue
  page_record_t head;
  logic         head_valid;
  logic         head_passed;
  logic [3:0]   word_first;
  logic [3:0]   word_second;
  logic         has_second;
  logic         issue_first;
  logic         granted_second;
  logic         finished_one;
  logic         finished_two;
  logic         finished_granted;
  logic         finished;
  logic [1:0][4:0] issue_bytes;
  logic [1:0]   issue_end;
  logic [1:0][7:0] issue_cost;

  // Reads start from the page records only. A page found in this cycle is read from the next,
  // so the page search result stays off the bank arbiter's inputs.
  assign head = pages[0];
  assign head_valid = page_count != 2'd0;
  assign word_first = head_word;
  assign word_second = word_first + 4'd1;
  // widened, because word 15 has no second word and word_second wraps to 0 there
  assign has_second = {1'b0, word_first} + 5'd1 < head.words;

  // Reads of a frame wait until both write queues have issued every word pushed before the
  // frame was taken, because the frame's last words may still be queued.
  assign head_passed = head.frame_tag != fetch_tag || !fetch_valid || frame_passed;

  // A write queue with 8 paged words not yet written that could not issue goes ahead of us.
  // Small pages can line up in one bank, and our first read would then take that bank every
  // cycle. Words still waiting for a page are not counted, because they would stop the reads
  // that free their page. A queue that issued is not behind: a grant pages a waiting fragment
  // of up to 9 words at once, and stopping the reads while those drain starves both ports.
  // The flag is registered and so follows the queues a cycle late. A queue gains at most one
  // word in that cycle, which its 25 words leave room for.
  logic queue_behind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_behind <= 1'b0;
    end else begin
      queue_behind <= 1'b0;
      for (int q = 0; q < 2; q++) begin
        if (write_backlog[q] >= 5'(QUEUE_PRIORITY_WORDS) && !write_issue[q]) begin
          queue_behind <= 1'b1;
        end
      end
    end
  end

  assign issue_first = head_valid && head_passed && issue_room && !queue_behind;
  assign read_valid[0] = issue_first;
  assign read_valid[1] = issue_first && has_second;
  assign read_row[0] = {head.page, word_first[3]};
  assign read_row[1] = {head.page, word_second[3]};
  assign granted_second = read_valid[1] && read_second_grant;

  // The grant of the second read comes late from the buffer's arbiter, so whatever it decides
  // is formed for both answers and the grant only picks.
  assign finished_one = issue_first && {1'b0, word_first} + 5'd1 == head.words;
  assign finished_two = issue_first && {1'b0, word_first} + 5'd2 == head.words;
  assign finished_granted = read_valid[1] ? finished_two : finished_one;
  assign finished = read_second_grant ? finished_granted : finished_one;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [4:0] word;
      word = (k == 0) ? {1'b0, word_first} : {1'b0, word_second};
      issue_end[k] = head.last && word == head.words - 5'd1;
      issue_bytes[k] = (word == head.words - 5'd1) ? head.last_bytes : 5'd16;
      issue_cost[k] = 8'(issue_bytes[k]) + (issue_end[k] ? 8'(head.pad) : 8'd0);
    end
  end

  // byte selection for the trailer sum
  logic [1:0][15:0] issue_mask;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [3:0]  word;
      logic [13:0] word_offset;
      logic [14:0] distance;
      word = (k == 0) ? word_first : word_second;
      word_offset = head.offset + {6'd0, word, 4'd0};
      distance = {1'b0, head.trailer_start} - {1'b0, word_offset};
      for (int b = 0; b < 16; b++) begin
        issue_mask[k][b] = 5'(b) < issue_bytes[k]
                           && (distance[14] || distance <= 15'(b));
      end
    end
  end

  // page records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_count <= '0;
    end else begin
      logic [1:0] count_arrived;
      count_arrived = page_count + 2'(arriving);
      page_count <= read_second_grant ? count_arrived - 2'(finished_granted)
                                      : count_arrived - 2'(finished_one);
    end
  end

  // read banks
  // Both banks are registered beside head_word and the head page, so the bank arbiter compares
  // them straight from flops rather than behind an adder.
  logic [1:0][3:0] word_next;
  logic [1:0][2:0] bank_next;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic       done;
      logic [2:0] page_bank;
      done = (g == 1) ? finished_granted : finished_one;
      if (arriving && !(page_count[0] ^ done)) begin
        page_bank = search_page[2:0];
      end else if (done) begin
        page_bank = pages[1].page[2:0];
      end else begin
        page_bank = head.page[2:0];
      end
      if (!rst_n || done) begin
        word_next[g] = 4'd0;
      end else if (issue_first) begin
        word_next[g] = (g == 1 && read_valid[1]) ? word_first + 4'd2 : word_first + 4'd1;
      end else begin
        word_next[g] = word_first;
      end
      bank_next[g] = page_bank + word_next[g][2:0];
    end
  end

  always_ff @(posedge clk) begin
    read_bank[0] <= read_second_grant ? bank_next[1] : bank_next[0];
    read_bank[1] <= read_second_grant ? bank_next[1] + 3'd1 : bank_next[0] + 3'd1;
  end

  always_ff @(posedge clk) begin
    logic slot;
    head_word <= read_second_grant ? word_next[1] : word_next[0];
    if (finished) begin
      pages[0] <= pages[1];
    end
    slot = page_count[0] ^ finished;
    if (arriving) begin
      pages[slot] <= arriving_record;
    end
  end

  // page free, start and done
  assign done_now = finished && head.last;
  assign done_possible = head.last && (finished_one || finished_granted);

  // The start is reported in the cycle the frame is taken, not at its first read, so that
  // a late duplicate arriving in between cannot discard a frame whose pages we will read.
  assign reader_started_valid = load;
  assign reader_started_entry = source.entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      reader_done_valid <= 1'b0;
    end else begin
      free_valid <= finished;
      reader_done_valid <= done_now || skip;
    end
  end

  always_ff @(posedge clk) begin
    free_page <= head.page;
    reader_done_entry <= done_now ? head.entry : source.entry;
  end

  assign reader_idle = queue_count == '0 && !next_valid && !fetch_valid && page_count == 2'd0
                       && !search_inflight;

  // issued words
  logic [1:0]        issued_valid;
  logic [1:0][2:0]   issued_bank;
  logic [1:0][4:0]   issued_bytes;
  logic [1:0]        issued_end;
  logic [1:0][15:0]  issued_mask;
  logic              issued_first;
  logic              issued_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= '0;
    end else begin
      issued_valid <= {granted_second, issue_first};
    end
  end

  always_ff @(posedge clk) begin
    issued_bank <= read_bank;
    issued_bytes <= issue_bytes;
    issued_end <= issue_end;
    issued_mask <= issue_mask;
    issued_first <= head.first && word_first == 4'd0;
    issued_odd <= head.offset[0];
  end

  // The buffer registers its bank commands, so the data is read a cycle after the request.
  logic [1:0]        accessed_valid;
  logic [1:0][2:0]   accessed_bank;
  logic [1:0][4:0]   accessed_bytes;
  logic [1:0]        accessed_end;
  logic [1:0][15:0]  accessed_mask;
  logic              accessed_first;
  logic              accessed_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accessed_valid <= '0;
    end else begin
      accessed_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    accessed_bank <= issued_bank;
    accessed_bytes <= issued_bytes;
    accessed_end <= issued_end;
    accessed_mask <= issued_mask;
    accessed_first <= issued_first;
    accessed_odd <= issued_odd;
  end

  // Read mux register: the 8-bank mux toward the host is the long path, so it ends in flops.
  logic [1:0]         mux_valid;
  logic [1:0][127:0]  mux_data;
  logic [1:0][4:0]    mux_bytes;
  logic [1:0]         mux_end;
  logic [1:0][15:0]   mux_mask;
  logic               mux_first;
  logic               mux_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mux_valid <= '0;
    end else begin
      mux_valid <= accessed_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      mux_data[k] <= bank_read_data[accessed_bank[k]];
    end
    mux_bytes <= accessed_bytes;
    mux_end <= accessed_end;
    mux_mask <= accessed_mask;
    mux_first <= accessed_first;
    mux_odd <= accessed_odd;
  end

  // realigner
  // Bytes land at their frame offset modulo 16, so every word is rotated by the fill level.
  // A frame's end pads the fill up to a whole beat, so the next frame starts a new beat.
  logic [7:0] buffer [BYTES];
  logic [7:0] fill;
  logic [BEATS-1:0] beat_last;
  logic [4:0] beat_bytes [BEATS];

  logic [7:0] append_first_start;
  logic [7:0] append_first_end;
  logic [7:0] append_second_start;
  logic [7:0] append_second_end;
  logic [7:0] fill_appended;
  logic [7:0] rotated [2][16];

  function automatic logic [7:0] round_up(input logic [7:0] level);
    return (level + 8'd15) & 8'hF0;
  endfunction

  always_comb begin
    append_first_start = fill;
    append_first_end = append_first_start + 8'(mux_bytes[0]);
    append_second_start = mux_end[0] ? round_up(append_first_end) : append_first_end;
    append_second_end = append_second_start + 8'(mux_bytes[1]);
    if (mux_valid[1]) begin
      fill_appended = mux_end[1] ? round_up(append_second_end) : append_second_end;
    end else if (mux_valid[0]) begin
      fill_appended = append_second_start;
    end else begin
      fill_appended = fill;
    end
    for (int j = 0; j < 16; j++) begin
      rotated[0][j] = mux_data[0][8 * ((j - int'(append_first_start[3:0])) & 15) +: 8];
      rotated[1][j] = mux_data[1][8 * ((j - int'(append_second_start[3:0])) & 15) +: 8];
    end
  end

  // output frame and emission
  logic [3:0]  out_ring;
  logic        out_verdict_valid;
  logic [1:0]  out_verdict;
  logic        beat_ready;
  logic        can_emit;
  logic        dropping;
  logic        frame_open;
  logic        realigner_open;
  logic        hold;
  logic        realigner_valid;

  // first beat from the head row
  // The row register serves the frames in their output order, one at a time, from the read
  // of its row until its first beat is written. An idle reader reads the row of a frame in
  // the cycle it takes it, and a frame taken behind another has its row read as soon as the
  // register is free, so its first beat never waits for its pages.
  logic        row_beat_pending;
  logic [1:0]  row_next;
  logic [2:0]  row_waiting;
  logic        row_from_slot;
  logic [4:0]  row_read_bytes;
  logic [1:0]  row_beat_slot;
  logic        row_beat_last;
  logic [4:0]  row_beat_bytes;
  logic [15:0] row_beat_keep;
  logic        row_beat_out;
  logic        row_beat_valid;
  logic        row_beat_write;
  logic        drop_first;
  logic        drop_now;

  assign row_from_slot = row_waiting != 3'd0;
  assign head_read_enable = !row_beat_pending && (row_from_slot || load);
  assign head_read_entry = row_from_slot ? frames[row_next].entry : source.entry;
  assign row_read_bytes = row_from_slot ? frames[row_next].head_bytes
                          : ((source.frame_length < 14'd16) ? source.frame_length[4:0] : 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_beat_pending <= 1'b0;
    end else if (head_read_enable) begin
      row_beat_pending <= 1'b1;
    end else if (row_beat_write) begin
      row_beat_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_next <= '0;
      row_waiting <= '0;
    end else begin
      if (head_read_enable) begin
        row_next <= row_next + 2'd1;
      end
      row_waiting <= row_waiting + 3'(load) - 3'(head_read_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (head_read_enable) begin
      row_beat_slot <= row_next;
      row_beat_last <= row_from_slot ? frames[row_next].head_last : source.frame_length <= 14'd16;
      row_beat_bytes <= row_read_bytes;
      for (int j = 0; j < 16; j++) begin
        row_beat_keep[j] <= 5'(j) < row_read_bytes;
      end
    end
  end

  assign out_ring = frames[frame_head].ring;
  assign out_verdict_valid = frames[frame_head].verdict_valid;
  assign out_verdict = frames[frame_head].verdict;
  assign beat_ready = fill >= 8'd16;
  assign can_emit = beat_ready && (!beat_last[0] || out_verdict_valid);
  assign hold = host_reset && !dropping && !frame_open;

  // The head beat goes once every beat of earlier frames is written. The realigner's beat 0
  // of the frame is then dropped, in the same cycle at the earliest.
  assign row_beat_out = row_beat_pending && row_beat_slot == frame_head;
  assign row_beat_valid = row_beat_out && (!row_beat_last || out_verdict_valid) && !hold;
  assign row_beat_write = row_beat_valid && out_ready;
  assign drop_first = !realigner_open;
  assign drop_now = beat_ready && drop_first
                    && (frames[frame_head].row_sent || (row_beat_write && row_beat_slot == frame_head));

  assign realigner_valid = can_emit && !dropping && !hold && !drop_first;
  assign out_valid = row_beat_valid || realigner_valid;
  assign emit = (realigner_valid && out_ready) || (can_emit && dropping) || drop_now;
  assign frame_done_out = emit && beat_last[0];

  always_comb begin
    if (row_beat_out) begin
      for (int j = 0; j < 16; j++) begin
        out_beat.data[8*j +: 8] = row_beat_keep[j] ? head_row[8*j +: 8] : 8'd0;
      end
      out_beat.bytes = row_beat_bytes;
      out_beat.last = row_beat_last;
      out_beat.user = row_beat_last ? {out_ring, 1'b0, 1'b0, out_verdict} : 8'd0;
    end else begin
      for (int j = 0; j < 16; j++) begin
        out_beat.data[8*j +: 8] = buffer[j];
      end
      out_beat.bytes = beat_last[0] ? beat_bytes[0] : 5'd16;
      out_beat.last = beat_last[0];
      out_beat.user = beat_last[0] ? {out_ring, 1'b0, 1'b0, out_verdict} : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0] staged [BYTES + 16];
    logic [BEATS:0] staged_last;
    logic [4:0] staged_bytes [BEATS + 1];
    for (int s = 0; s < BYTES + 16; s++) begin
      if (mux_valid[0] && 8'(s) >= append_first_start && 8'(s) < append_first_end) begin
        staged[s] = rotated[0][s % 16];
      end else if (mux_valid[1] && 8'(s) >= append_second_start
                   && 8'(s) < append_second_end) begin
        staged[s] = rotated[1][s % 16];
      end else if (s < BYTES) begin
        staged[s] = buffer[s];
      end else begin
        staged[s] = 8'd0;
      end
    end
    for (int k = 0; k <= BEATS; k++) begin
      staged_last[k] = (k < BEATS) ? beat_last[k] : 1'b0;
      staged_bytes[k] = (k < BEATS) ? beat_bytes[k] : 5'd0;
      if (mux_valid[0] && mux_end[0] && 4'((append_first_end - 8'd1) >> 4) == 4'(k)) begin
        staged_last[k] = 1'b1;
        staged_bytes[k] = 5'((append_first_end - 8'd1) & 8'h0F) + 5'd1;
      end
      if (mux_valid[1] && mux_end[1] && 4'((append_second_end - 8'd1) >> 4) == 4'(k)) begin
        staged_last[k] = 1'b1;
        staged_bytes[k] = 5'((append_second_end - 8'd1) & 8'h0F) + 5'd1;
      end
    end
    for (int s = 0; s < BYTES; s++) begin
      buffer[s] <= emit ? staged[s + 16] : staged[s];
    end
    for (int k = 0; k < BEATS; k++) begin
      beat_last[k] <= emit ? staged_last[k + 1] : staged_last[k];
      beat_bytes[k] <= emit ? staged_bytes[k + 1] : staged_bytes[k];
    end
    if (!rst_n) begin
      beat_last <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      reserved <= '0;
      issue_room <= 1'b1;
      dropping <= 1'b0;
      frame_open <= 1'b0;
      realigner_open <= 1'b0;
    end else begin
      logic [7:0] reserved_first;
      logic [7:0] reserved_both;
      fill <= fill_appended - (emit ? 8'd16 : 8'd0);
      reserved_first = reserved + (issue_first ? issue_cost[0] : 8'd0) - (emit ? 8'd16 : 8'd0);
      reserved_both = reserved_first + (read_valid[1] ? issue_cost[1] : 8'd0);
      if (read_second_grant) begin
        reserved <= reserved_both;
        issue_room <= reserved_both <= 8'(ISSUE_LEVEL);
      end else begin
        reserved <= reserved_first;
        issue_room <= reserved_first <= 8'(ISSUE_LEVEL);
      end
      // A one-beat head leaves the frame closed, because nothing of it is left to drop.
      if (frame_done_out) begin
        dropping <= 1'b0;
        frame_open <= 1'b0;
        realigner_open <= 1'b0;
      end else begin
        if (emit || (row_beat_write && !row_beat_last)) begin
          frame_open <= 1'b1;
        end
        if (emit) begin
          realigner_open <= 1'b1;
        end
        if (host_reset && frame_open) begin
          dropping <= 1'b1;
        end
      end
    end
  end

  // trailer sum, one frame at a time in word order
  // The byte sums of the two words are half reduced and registered before they join the
  // running sum, so the verdict is ready a cycle after the frame's last word.
  logic        summed_valid;
  logic [63:0] summed_first;
  logic [63:0] summed_second;
  logic        summed_odd;
  logic        summed_start;
  logic        summed_end;
  logic [15:0] trailer_sum;
  logic [15:0] trailer_carry;
  logic        final_valid;
  logic [15:0] final_sum;
  logic [15:0] final_carry;

  always_ff @(posedge clk) begin
    summed_first <= word_sum_first(mux_data[0], mux_mask[0]);
    summed_second <= mux_valid[1] ? word_sum_first(mux_data[1], mux_mask[1]) : 64'd0;
    summed_odd <= mux_odd;
    summed_start <= mux_first;
    summed_end <= mux_valid[1] ? mux_end[1] : mux_end[0];
    if (!rst_n) begin
      summed_valid <= 1'b0;
    end else begin
      summed_valid <= mux_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    logic [31:0] first_word;
    logic [31:0] second_word;
    logic [31:0] level [4];
    logic [15:0] base_sum;
    logic [15:0] base_carry;
    first_word = word_sum_second(summed_first, summed_odd);
    second_word = word_sum_second(summed_second, summed_odd);
    base_sum = summed_start ? 16'd0 : trailer_sum;
    base_carry = summed_start ? 16'd0 : trailer_carry;
    level[0] = ones_csa(base_sum, base_carry, first_word[31:16]);
    level[1] = ones_csa(first_word[15:0], second_word[31:16], second_word[15:0]);
    level[2] = ones_csa(level[0][31:16], level[0][15:0], level[1][31:16]);
    level[3] = ones_csa(level[2][31:16], level[2][15:0], level[1][15:0]);
    if (summed_valid) begin
      trailer_sum <= level[3][31:16];
      trailer_carry <= level[3][15:0];
    end
    final_sum <= level[3][31:16];
    final_carry <= level[3][15:0];
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= summed_valid && summed_end;
    end
  end

  // Verdict: the frame sum less the trailer must be 0 modulo 0xFFFF. For a carry-save pair
  // that holds exactly when the pair adds to 0, 0xFFFF or 0x1FFFE, which needs no carry chain.
  logic [1:0] verdict;

  always_comb begin
    logic [31:0] difference;
    logic [15:0] sum_bits;
    logic [15:0] carry_bits;
    logic        good;
    difference = ones_csa(final_sum, final_carry, ~frames[frame_trailer].frame_sum);
    sum_bits = difference[31:16];
    carry_bits = difference[15:0];
    good = (sum_bits ^ carry_bits) == 16'hFFFF || (sum_bits | carry_bits) == 16'h0000
           || (sum_bits & carry_bits) == 16'hFFFF;
    if (!frames[frame_trailer].check) begin
      verdict = VERDICT_NOT_CHECKED;
    end else if (good) begin
      verdict = VERDICT_GOOD;
    end else begin
      verdict = VERDICT_BAD;
    end
  end

  // frame info
  // A frame with no trailer bytes gets its verdict from the frame sum a cycle after it is
  // taken, so even a one-beat frame never waits for the trailer sum. Its last beat can then
  // leave before the trailer pipeline ends the frame, so a slot is reused only once both
  // are done with it.
  logic                  early_valid;
  logic [1:0]            early_slot;
  logic [1:0]            early_verdict;

  assign slot_free = frame_count != 3'(FRAMES) && trailer_count != 3'(FRAMES);

  always_comb begin
    logic [15:0] sum;
    sum = frames[early_slot].frame_sum;
    if (!frames[early_slot].check) begin
      early_verdict = VERDICT_NOT_CHECKED;
    end else if (sum == 16'h0000 || sum == 16'hFFFF) begin
      early_verdict = VERDICT_GOOD;
    end else begin
      early_verdict = VERDICT_BAD;
    end
  end

  always_ff @(posedge clk) begin
    early_slot <= frame_tail;
    if (!rst_n) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= load && source.trailer_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_head <= '0;
      frame_tail <= '0;
      frame_trailer <= '0;
      frame_count <= '0;
      trailer_count <= '0;
    end else begin
      trailer_count <= trailer_count + 3'(load) - 3'(final_valid);
      if (load) begin
        frame_tail <= frame_tail + 2'd1;
      end
      if (final_valid) begin
        frame_trailer <= frame_trailer + 2'd1;
      end
      if (frame_done_out) begin
        frame_head <= frame_head + 2'd1;
      end
      frame_count <= frame_count + 3'(load) - 3'(frame_done_out);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      frames[frame_tail].ring <= source.ring;
      frames[frame_tail].check <= source.check;
      frames[frame_tail].frame_sum <= source.frame_sum;
      frames[frame_tail].verdict_valid <= 1'b0;
      frames[frame_tail].entry <= source.entry;
      frames[frame_tail].head_last <= source.frame_length <= 14'd16;
      frames[frame_tail].head_bytes <= (source.frame_length < 14'd16) ? source.frame_length[4:0]
                                                                      : 5'd16;
      frames[frame_tail].row_sent <= 1'b0;
    end
    if (row_beat_write) begin
      frames[row_beat_slot].row_sent <= 1'b1;
    end
    if (early_valid) begin
      frames[early_slot].verdict_valid <= 1'b1;
      frames[early_slot].verdict <= early_verdict;
    end
    if (final_valid) begin
      frames[frame_trailer].verdict_valid <= 1'b1;
      frames[frame_trailer].verdict <= verdict;
    end
  end

  // statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_frame <= 1'b0;
      event_checksum_bad <= 1'b0;
      event_aborted <= 1'b0;
    end else begin
      event_frame <= frame_done_out && !dropping;
      event_checksum_bad <= frame_done_out && !dropping && out_verdict == VERDICT_BAD;
      event_aborted <= frame_done_out && dropping;
    end
  end

  // The head beat last written must equal the realigner beat that it replaces. The copy
  // feeds only the check below.
  logic [127:0] row_beat_sent;
  logic [4:0]   row_beat_sent_bytes;
  logic [127:0] row_beat_compared;
  logic [4:0]   row_beat_compared_bytes;
  logic         row_beat_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_beat_sent_bytes <= 5'd0;
    end else if (drop_now) begin
      row_beat_sent_bytes <= 5'd0;
    end else if (row_beat_write) begin
      row_beat_sent_bytes <= row_beat_bytes;
    end
    if (row_beat_write) begin
      row_beat_sent <= out_beat.data;
    end
  end

  always_comb begin
    row_beat_compared = row_beat_write ? out_beat.data : row_beat_sent;
    row_beat_compared_bytes = row_beat_write ? row_beat_bytes : row_beat_sent_bytes;
    row_beat_match = 1'b1;
    for (int j = 0; j < 16; j++) begin
      if (5'(j) < row_beat_compared_bytes && buffer[j] != row_beat_compared[8*j +: 8]) begin
        row_beat_match = 1'b0;
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(enqueue && queue_count == (QUEUE_BITS+1)'(OPEN_FRAMES)))
        else $error("rx_reader: completion queue overflow");
      assert ({1'b0, fill_appended} <= 9'(BYTES))
        else $error("rx_reader: realigner overflow");
      assert ({1'b0, reserved} <= 9'(BYTES))
        else $error("rx_reader: reserved count above the realigner size");
      assert (!head_valid || (read_bank[0] == head.page[2:0] + word_first[2:0]
                              && read_bank[1] == head.page[2:0] + word_second[2:0]))
        else $error("rx_reader: registered read banks differ from the head page and word");
      assert (!(early_valid && final_valid && early_slot == frame_trailer))
        else $error("rx_reader: early and trailer verdicts in one slot");
      assert (!(drop_now && row_beat_compared_bytes == 5'd0))
        else $error("rx_reader: realigner beat 0 dropped with no head beat written");
      assert (!(drop_now && !row_beat_match))
        else $error("rx_reader: head beat differs from the realigner's beat 0");
    end
  end

endmodule
