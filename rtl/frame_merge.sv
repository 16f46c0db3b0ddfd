// Fragment merge into the frame context
//
// One descriptor a cycle is taken from the two parsers and its frame's context is read from
// two register files side by side. The next stage adds the fragment's partial sum with end-
// around carry and checks count and lengths, forwarding a result of the same entry and
// generation that has not reached the register files yet. The last stage writes the context
// back, decides completion or error, tags or frees the fragment's page and hands a completed
// frame to the reader. After reset every context is written to zero before credits start.
module frame_merge
  import offload_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // parsers
  input  logic [1:0]                    descriptor_valid,
  input  merge_descriptor_t [1:0]       descriptor,
  output logic [1:0]                    descriptor_ready,

  // frame_match
  input  logic [OPEN_FRAMES-1:0]        entry_open,
  output logic                          merge_done,
  output logic                          merge_error,
  output logic                          merge_complete,
  output logic [ENTRY_BITS-1:0]         merge_entry,

  // page_allocator
  output logic                          tag_write_valid,
  output logic [PAGE_BITS-1:0]          tag_write_page,
  output logic [ENTRY_BITS-1:0]         tag_write_entry,
  output logic [5:0]                    tag_write_index,
  output logic                          tag_write_port,
  output logic                          merge_free_valid,
  output logic [PAGE_BITS-1:0]          merge_free_page,
  output logic                          merge_free_port,
  output logic                          merge_idle,
  output logic                          contexts_cleared,

  // rx_reader
  output logic                          completion_valid,
  output completion_t                   completion,

  // statistics
  input  logic [1:0]                    match_discard_drop,
  output logic                          event_length_error,
  output logic [1:0]                    event_discard_drop
);

  // A context of all zeros is an empty frame, so unset fields are held as 0.
  typedef struct packed {
    logic [14:0]         unused;
    logic [8:0]          last_length;
    logic [13:0]         ip_end;
    logic [1:0]          l4_kind;
    logic [15:0]         header_adjust;
    logic [14:0]         total;
    logic [8:0]          fragment_length;
    logic [13:0]         frame_length;
    logic [6:0]          count;
    logic [15:0]         sum;
    logic [6:0]          merged;
    logic [GEN_BITS-1:0] generation;
  } context_t;

  // End-around-carry add as a Kogge-Stone prefix tree. The carry out of bit 15 is the whole
  // tree's generate, so it re-enters every bit in one level instead of a second carry chain.
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] group_generate;
    logic [15:0] group_propagate;
    logic [15:0] carry_in;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 16; span = span * 2) begin
      logic [15:0] next_generate;
      logic [15:0] next_propagate;
      for (int i = 0; i < 16; i++) begin
        if (i >= span) begin
          next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
          next_propagate[i] = group_propagate[i] & group_propagate[i - span];
        end else begin
          next_generate[i] = group_generate[i];
          next_propagate[i] = group_propagate[i];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    carry_in[0] = group_generate[15];
    for (int i = 1; i < 16; i++) begin
      carry_in[i] = group_generate[i - 1] | (group_propagate[i - 1] & group_generate[15]);
    end
    return propagate_bits ^ carry_in;
  endfunction

  // Magnitude compare as a tree of pairs, (greater, equal) from each half, in log depth
  function automatic logic [1:0] compare16(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = a & ~b;
    equal = ~(a ^ b);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i + span < 16; i = i + 2 * span) begin
        greater[i] = greater[i + span] || (equal[i + span] && greater[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end
    return {greater[0], equal[0]};
  endfunction

  // context clear after reset
  logic [ENTRY_BITS:0]           clear_count;
  logic                          cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
      cleared <= 1'b0;
    end else if (!cleared) begin
      clear_count <= clear_count + 1'b1;
      cleared <= clear_count == (ENTRY_BITS+1)'(OPEN_FRAMES - 1);
    end
  end

  assign contexts_cleared = cleared;

  // read stage: arbitration, context read, forwarding selects
  logic                          priority_port;
  logic                          take;
  logic                          chosen;
  merge_descriptor_t             chosen_descriptor;

  always_comb begin
    if (descriptor_valid == 2'b11) begin
      chosen = priority_port;
    end else begin
      chosen = descriptor_valid[1];
    end
    take = cleared && descriptor_valid != 2'b00;
    chosen_descriptor = descriptor[chosen];
    descriptor_ready[0] = take && !chosen;
    descriptor_ready[1] = take && chosen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_port <= 1'b0;
    end else if (take) begin
      priority_port <= !chosen;
    end
  end

  // add stage registers
  logic                          add_valid;
  // the partial sum travels swapped in add_part
  /* verilator lint_off UNUSEDSIGNAL */
  merge_descriptor_t             add_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]                   add_part;
  logic                          add_from_add;
  logic                          add_from_write;

  // write stage registers
  logic                          write_valid;
  logic [ENTRY_BITS-1:0]         write_entry;
  // copies of write_entry, one for each unit that takes it, so that no register drives all of
  // them across the floorplan
  logic [ENTRY_BITS-1:0]         match_entry;
  logic [ENTRY_BITS-1:0]         allocator_entry;
  logic [ENTRY_BITS-1:0]         reader_entry;
  logic [GEN_BITS-1:0]           write_generation;
  logic                          write_port;
  logic [3:0]                    write_ring;
  logic [5:0]                    write_index;
  logic [PAGE_BITS-1:0]          write_page;
  logic                          write_has_page;
  context_t                      write_context;
  logic                          write_counted;
  logic                          write_error;

  // context as written one cycle ago
  context_t                      written_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= take;
    end
  end

  // The partial sum is byte-swapped here for an odd start, and the forwarding selects are
  // registered, so the add stage begins at the register file output.
  always_ff @(posedge clk) begin
    add_descriptor <= chosen_descriptor;
    add_part <= chosen_descriptor.odd_offset
                ? {chosen_descriptor.partial_sum[7:0], chosen_descriptor.partial_sum[15:8]}
                : chosen_descriptor.partial_sum;
    add_from_add <= add_valid && add_descriptor.entry == chosen_descriptor.entry
                    && add_descriptor.generation == chosen_descriptor.generation;
    add_from_write <= write_valid && write_entry == chosen_descriptor.entry
                      && write_generation == chosen_descriptor.generation;
  end

  // context register files, low and high halves
  logic                          file_write;
  logic [5:0]                    file_write_address;
  context_t                      file_write_data;
  context_t                      file_read_data;

  assign file_write = !cleared || write_valid;
  assign file_write_address = cleared ? 6'(write_entry) : 6'(clear_count);
  assign file_write_data = cleared ? write_context : '0;

  regfile_64x64 context_low (
    .write_clk     (clk),
    .write_enable  (file_write),
    .write_address (file_write_address),
    .write_data    (file_write_data[63:0]),
    .read_clk      (clk),
    .read_enable   (take),
    .read_address  (6'(chosen_descriptor.entry)),
    .read_data     (file_read_data[63:0])
  );

  regfile_64x64 context_high (
    .write_clk     (clk),
    .write_enable  (file_write),
    .write_address (file_write_address),
    .write_data    (file_write_data[127:64]),
    .read_clk      (clk),
    .read_enable   (take),
    .read_address  (6'(chosen_descriptor.entry)),
    .read_data     (file_read_data[127:64])
  );

  // add stage; the base's generation and spare bits take no part
  /* verilator lint_off UNUSEDSIGNAL */
  context_t                      base;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          base_valid;
  logic                          add_last;
  logic                          add_first;
  context_t                      next_context;
  logic                          next_counted;
  logic                          next_error;

  assign add_last = {1'b0, add_descriptor.index} == add_descriptor.count - 7'd1;
  assign add_first = add_descriptor.index == 6'd0;

  // Thresholds for the length checks, from the descriptor alone. The new total is the base's
  // total plus this fragment, kept to 15 bits, so its compare with the frame length becomes a
  // compare of the base's total with the room left (frame length less this fragment), and
  // with the room plus 2^15 where the sum would wrap. Only a negative room can be reached
  // after a wrap.
  logic                          room_negative;
  logic [15:0]                   room;
  logic [15:0]                   room_wrapped;
  logic [15:0]                   wrap_limit;
  logic [6:0]                    count_less_one;

  assign room_negative = {5'd0, add_descriptor.payload_length} > add_descriptor.frame_length;
  assign room = {2'd0, add_descriptor.frame_length} - {7'd0, add_descriptor.payload_length};
  assign room_wrapped = room + 16'd32768;
  assign wrap_limit = 16'd32768 - {7'd0, add_descriptor.payload_length};
  assign count_less_one = add_descriptor.count - 7'd1;

  always_comb begin
    logic [8:0]         length;
    logic [15:0]        merged_sum;
    logic               count_bad;
    logic               frame_length_bad;
    logic               fragment_length_bad;
    logic               last_length_bad;
    logic               next_bad;
    logic [1:0]         against_limit;
    logic [1:0]         against_room;
    logic [1:0]         against_wrapped;
    logic               wraps;
    logic               over;
    logic               reaches;

    if (add_from_add) begin
      base = write_context;
    end else if (add_from_write) begin
      base = written_context;
    end else begin
      base = file_read_data;
    end

    // A context of another generation is empty. Both sums are formed, and the generation
    // compare at the register file output only picks one.
    base_valid = add_from_add || add_from_write
                 || file_read_data.generation == add_descriptor.generation;
    length = add_descriptor.payload_length;
    merged_sum = ones_add(base.sum, add_part);
    count_bad = base.count != 7'd0 && base.count != add_descriptor.count;
    frame_length_bad = base.frame_length != 14'd0
                       && base.frame_length != add_descriptor.frame_length;
    fragment_length_bad = !add_last && base.fragment_length != 9'd0
                          && base.fragment_length != length;
    last_length_bad = base.last_length != 9'd0
                      && base.last_length != add_descriptor.last_length;

    // completion and length checks
    against_limit = compare16({1'b0, base.total}, wrap_limit);
    against_room = compare16({1'b0, base.total}, room);
    against_wrapped = compare16({1'b0, base.total}, room_wrapped);
    wraps = against_limit != 2'b00;
    if (base_valid) begin
      if (wraps) begin
        over = room_negative && against_wrapped[1];
        reaches = room_negative && against_wrapped[0];
      end else begin
        over = room_negative || against_room[1];
        reaches = !room_negative && against_room[0];
      end
      next_counted = base.merged == count_less_one;
    end else begin
      over = {5'd0, length} > add_descriptor.frame_length;
      reaches = {5'd0, length} == add_descriptor.frame_length;
      next_counted = add_descriptor.count == 7'd1;
    end

    next_context = '0;
    next_context.generation = add_descriptor.generation;
    next_context.count = add_descriptor.count;
    next_context.frame_length = add_descriptor.frame_length;
    next_context.last_length = add_descriptor.last_length;
    if (base_valid) begin
      next_context.merged = base.merged + 7'd1;
      next_context.sum = merged_sum;
      next_context.fragment_length = add_last ? base.fragment_length : length;
      next_context.total = base.total + 15'(length);
      next_context.header_adjust = base.header_adjust;
      next_context.l4_kind = base.l4_kind;
      next_context.ip_end = base.ip_end;
      next_bad = count_bad || frame_length_bad || fragment_length_bad || last_length_bad
                 || add_descriptor.length_bad || add_descriptor.malformed;
    end else begin
      next_context.merged = 7'd1;
      next_context.sum = add_part;
      next_context.fragment_length = add_last ? 9'd0 : length;
      next_context.total = 15'(length);
      next_bad = add_descriptor.length_bad || add_descriptor.malformed;
    end
    if (add_first) begin
      next_context.header_adjust = add_descriptor.header_adjust;
      next_context.l4_kind = add_descriptor.l4_kind;
      next_context.ip_end = add_descriptor.ip_end;
    end
    next_error = next_bad || over || (next_counted && !reaches);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_entry <= add_descriptor.entry;
    match_entry <= add_descriptor.entry;
    allocator_entry <= add_descriptor.entry;
    reader_entry <= add_descriptor.entry;
    write_generation <= add_descriptor.generation;
    write_port <= add_descriptor.port;
    write_ring <= add_descriptor.ring;
    write_index <= add_descriptor.index;
    write_page <= add_descriptor.page;
    write_has_page <= add_descriptor.has_page;
    write_context <= next_context;
    write_counted <= next_counted;
    write_error <= next_error;
    written_context <= write_context;
  end

  // write stage: decision against the entry's state in this same cycle
  // frame_match applies its own open state to merge_error and merge_complete, so that they
  // leave from registers here and do not make a round trip through the state vector.
  logic                          is_open;
  logic                          complete;

  always_comb begin
    is_open = entry_open[write_entry];
    complete = is_open && write_counted && !write_error;

    merge_done = write_valid;
    merge_error = write_valid && write_error;
    merge_complete = write_valid && write_counted && !write_error;
    merge_entry = match_entry;

    tag_write_valid = write_valid && is_open && !write_error;
    tag_write_page = write_page;
    tag_write_entry = allocator_entry;
    tag_write_index = write_index;
    tag_write_port = write_port;
    // A header-only fragment is always an error and was given no page.
    merge_free_valid = write_valid && write_has_page && !(is_open && !write_error);
    merge_free_page = write_page;
    merge_free_port = write_port;

    completion_valid = write_valid && complete;
    completion.entry = reader_entry;
    completion.ring = write_ring;
    completion.count = write_context.count;
    completion.fragment_length = (write_context.count == 7'd1) ? write_context.total[8:0]
                                                               : write_context.fragment_length;
    completion.frame_length = write_context.frame_length;
    completion.l4_kind = write_context.l4_kind;
    completion.frame_sum = ones_add(write_context.sum, write_context.header_adjust);
    completion.ip_end = write_context.ip_end;
  end

  assign merge_idle = descriptor_valid == 2'b00 && !add_valid && !write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_length_error <= 1'b0;
    end else begin
      event_length_error <= merge_error && is_open;
    end
  end

  // discard drops
  // A fragment accepted before its frame went to discard, such as one right behind a
  // header-only fragment, finds the entry closed here and counts as a discard drop. When it
  // meets the parser's drop of the same port in one cycle, it waits in owed_drops. Only the
  // fragments between the parser's match and this stage can find their entry closed, so the
  // count stays below OWED_DROP_LIMIT (specification, Reassembly).
  localparam int OWED_DROP_BITS = 3;
  localparam int OWED_DROP_LIMIT = 7;

  logic [1:0]                     found_discarding;
  logic [1:0][OWED_DROP_BITS-1:0] owed_drops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_discarding <= '0;
      owed_drops <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        found_discarding[p] <= write_valid && !is_open && write_port == 1'(p);
        owed_drops[p] <= owed_drops[p] + OWED_DROP_BITS'(match_discard_drop[p])
                         + OWED_DROP_BITS'(found_discarding[p]) - OWED_DROP_BITS'(event_discard_drop[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      event_discard_drop[p] = match_discard_drop[p] || found_discarding[p] || owed_drops[p] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (owed_drops[0] != OWED_DROP_BITS'(OWED_DROP_LIMIT) && owed_drops[1] != OWED_DROP_BITS'(OWED_DROP_LIMIT))
        else $error("frame_merge: owed discard drops reached their limit");
    end
  end

endmodule
