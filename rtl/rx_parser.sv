// Receive parser for one USB4 port
//
// The parser checks each fragment header, asks frame_match for the frame's entry and, while
// the payload streams in, counts its beats, sums it as big-endian 16-bit words and gathers
// pairs of beats into 128-bit words for the port's write queue. On index 0 it also parses the
// Ethernet, IP and TCP or UDP headers into one header adjustment and the IP end offset, and
// leaves padding beyond that offset out of the sum. A short record queue keeps each fragment
// until its match response, page and last beat are in, then hands it to frame_merge or, when
// the fragment is dropped, frees its page. A header-only packet has nothing to write, so its
// record takes no page and its credit goes back to page_allocator at once.
module rx_parser
  import offload_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // port beats
  input  logic                 rx_valid,
  input  logic [63:0]          rx_data,
  input  logic                 rx_last,
  input  logic                 credit,

  // frame_match
  output match_request_t       match_request,
  input  match_response_t      match_response,

  // page_allocator
  output logic                 page_request,
  output logic [4:0]           page_request_words,
  output logic                 page_skip,
  input  logic [1:0]           queue_slots,
  input  logic                 page_grant_valid,
  input  logic [PAGE_BITS-1:0] page_grant_page,
  output logic                 page_free_valid,
  output logic [PAGE_BITS-1:0] page_free_page,

  // write queue in rx_buffer
  output logic                 push_valid,
  output logic [127:0]         push_data,
  output logic [3:0]           push_word,
  output logic [PAGE_BITS-1:0] push_page,
  output logic                 push_page_valid,
  output logic                 push_second_waiter,

  // frame_head, first word of a fragment (data as push_data)
  output logic                 head_valid,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic [3:0]           head_start,
  output logic [4:0]           head_end,

  // frame_merge
  output logic                 descriptor_valid,
  output merge_descriptor_t    descriptor,
  input  logic                 descriptor_ready,

  output logic                 busy,
  output logic                 in_packet,

  // statistics
  output logic                 event_fragment,
  output logic                 event_header_error,
  output logic                 event_duplicate,
  output logic                 event_no_entry,
  output logic                 event_discard_drop
);

  // A record lives at least five cycles, from its header to the merge. Header-only packets
  // can come one a cycle, and the merge serves the two ports by turns, so eight are kept.
  localparam int RECORDS = 8;
  localparam int RECORD_BITS = 3;

  // ones-complement helpers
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

  // Carry-save step modulo 0xFFFF: the carry out of bit 15 wraps into bit 0.
  function automatic logic [31:0] ones_csa(input logic [15:0] a, input logic [15:0] b,
                                           input logic [15:0] c);
    logic [15:0] sum_bits;
    logic [15:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = (a & b) | (a & c) | (b & c);
    return {sum_bits, carry_bits[14:0], carry_bits[15]};
  endfunction

  function automatic logic [15:0] ones_sum5(input logic [15:0] a, input logic [15:0] b,
                                            input logic [15:0] c, input logic [15:0] d,
                                            input logic [15:0] e);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    first = ones_csa(a, b, c);
    second = ones_csa(first[31:16], first[15:0], d);
    third = ones_csa(second[31:16], second[15:0], e);
    return ones_add(third[31:16], third[15:0]);
  endfunction

  function automatic logic [7:0] leading_bytes(input logic [16:0] remaining);
    logic [7:0] mask;
    for (int k = 0; k < 8; k++) begin
      mask[k] = remaining > 17'(k);
    end
    return mask;
  endfunction

  // port register
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_credited;
  logic        credit_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_credited <= 1'b0;
      credit_seen <= 1'b0;
    end else begin
      beat_valid <= rx_valid;
      beat_credited <= credit_seen;
      credit_seen <= credit_seen || credit;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= rx_data;
    beat_last <= rx_last;
  end

  // After reset the link may still be sending a packet that it began before. Beats that
  // arrive before the first credit pulse are dropped, and so is the rest of such a packet up
  // to its last. A beat in the cycle of the pulse was sent without it, so it counts as before.
  logic synced;
  logic link_in_packet;
  logic beat_taken;
  logic in_payload;
  logic header_beat;
  logic payload_beat;

  assign beat_taken = beat_valid && (synced || (beat_credited && !link_in_packet));
  assign header_beat = beat_taken && !in_payload;
  assign payload_beat = beat_taken && in_payload;

  // A packet sent without a credit finds as many fragments waiting for pages as the port has
  // queue credits. A long run of header-only packets on both ports can find the record queue
  // full. We drop either without a record and count it as a header error. Only the second
  // came on a credit, so only it gives its credit back (page_skip), as a header-only packet
  // with a record does.
  // page_allocator decides a request in its first cycle, so a header in that cycle (behind a
  // header-only fragment) is taken, and its page is requested after the earlier grant.
  logic header_overrun;
  logic header_tracked;
  logic header_uncredited;
  logic credit_unused;
  logic page_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      link_in_packet <= 1'b0;
      in_payload <= 1'b0;
    end else begin
      if (beat_taken) begin
        synced <= 1'b1;
      end
      if (beat_valid) begin
        link_in_packet <= !beat_last;
      end
      if (header_beat && !beat_last) begin
        in_payload <= 1'b1;
      end else if (payload_beat && beat_last) begin
        in_payload <= 1'b0;
      end
    end
  end

  // header checks
  fragment_header_t header;
  logic             header_ok;
  logic             header_odd_offset;

  assign header = fragment_header_t'(beat_data);
  assign header_ok = (header.reserved == 8'd0)
                     && (header.count != 7'd0)
                     && (header.count <= 7'd64)
                     && ({1'b0, header.index} < header.count)
                     && (header.payload_length != 9'd0)
                     && (header.payload_length <= 9'd256)
                     && (header.frame_length != 14'd0)
                     && (header.frame_length <= 14'd8192)
                     && ({5'd0, header.payload_length} <= header.frame_length);

  // A fragment other than the last starts at index x length, the last at frame length minus
  // its own length, so only the low bits matter.
  assign header_odd_offset = ({1'b0, header.index} == header.count - 7'd1)
                             ? (header.frame_length[0] ^ header.payload_length[0])
                             : (header.index[0] & header.payload_length[0]);

  // Frame head bytes: the part of the fragment below frame offset 16, by the same offset
  // rule. An end of 0 writes nothing.
  logic [3:0] header_head_start;
  logic [4:0] header_head_end;

  always_comb begin
    logic [13:0] last_offset;
    logic [7:0]  product;
    logic        below;
    logic [9:0]  reach;
    last_offset = header.frame_length - {5'd0, header.payload_length};
    product = header.index[3:0] * header.payload_length[3:0];
    if ({1'b0, header.index} == header.count - 7'd1) begin
      below = last_offset < 14'd16;
      header_head_start = last_offset[3:0];
    end else begin
      below = header.index[5:4] == 2'd0 && product < 8'd16
              && (header.index == 6'd0 || header.payload_length < 9'd16);
      header_head_start = product[3:0];
    end
    reach = {6'd0, header_head_start} + {1'b0, header.payload_length};
    if (!below) begin
      header_head_end = 5'd0;
    end else if (reach >= 10'd16) begin
      header_head_end = 5'd16;
    end else begin
      header_head_end = reach[4:0];
    end
  end

  // record queue
  typedef struct packed {
    logic                  fate_known;
    logic                  accept;
    logic [ENTRY_BITS-1:0] entry;
    logic [GEN_BITS-1:0]   generation;
    logic                  page_valid;
    logic                  has_page;
    logic [PAGE_BITS-1:0]  page;
    logic                  ended;
    logic                  index0_ready;
    logic                  malformed;
    logic [15:0]           partial_sum;
    logic                  odd_offset;
    logic                  length_bad;
    logic [8:0]            last_length;
    logic [3:0]            ring;
    logic [5:0]            index;
    logic [6:0]            count;
    logic [8:0]            payload_length;
    logic [13:0]           frame_length;
    logic [1:0]            l4_kind;
    logic [15:0]           header_adjust;
    logic [13:0]           ip_end;
    logic [3:0]            head_start;
    logic [4:0]            head_end;
  } record_t;

  record_t                records [RECORDS];
  logic [RECORDS-1:0]     record_valid;
  logic [RECORD_BITS-1:0] record_head;
  logic [RECORD_BITS-1:0] record_tail;
  logic                   current_tracked;

  assign header_overrun = header_beat && (record_valid[record_tail] || header_uncredited);
  assign header_tracked = header_beat && !header_overrun;
  assign credit_unused = (header_tracked && beat_last) || (header_overrun && !header_uncredited);

  // current fragment
  logic [RECORD_BITS-1:0] current_record;
  logic                   current_ok;
  logic                   current_index0;
  logic [8:0]             current_payload_length;
  logic [13:0]            current_frame_length;
  logic [5:0]             expected_beats;
  logic [5:0]             beat_count;
  logic [8:0]             length_left;
  logic [15:0]            sum;

  // what the registers hold for the next beat
  logic        next_family_ipv4;
  logic        next_family_ipv6;
  logic [6:0]  next_l4_start;
  logic        next_ip_mask_on;
  logic [16:0] next_ip_left;
  logic [8:0]  next_length_left;
  logic [5:0]  next_beat_count;
  logic        index0_beat;

  // index 0 headers
  logic        vlan_tagged;
  logic        next_vlan_tagged;
  logic        family_ipv4;
  logic        family_ipv6;
  logic [6:0]  l4_start;
  logic [5:0]  ihl_bytes;
  logic        ip_ok;
  logic        ip_mask_on;
  logic [16:0] ip_end;
  logic [16:0] ip_left;
  logic [15:0] l4_length;
  logic [7:0]  protocol;
  logic        udp_seen;
  logic [15:0] udp_field;
  // header sum in carry-save form, resolved only for the adjustment
  logic [15:0] header_sum;
  logic [15:0] header_carry;
  logic        parse_final;
  logic        index0_copy_pending;

  // payload beat as big-endian words
  // Both byte masks come from registers set one beat ahead, to keep them out of the adders.
  logic [7:0]  byte_mask;
  logic [3:0]  header_word_mask;
  logic [15:0] beat_words [4];
  logic [15:0] raw_words [4];
  logic [15:0] header_words [4];
  logic [15:0] sum_next;
  logic [31:0] header_sum_next;
  logic [9:0]  beat_offset;
  logic        beat_in_length;

  assign beat_offset = {2'b00, beat_count[4:0], 3'b000};
  assign beat_in_length = beat_count < expected_beats;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      raw_words[j] = {beat_data[16*j +: 8], beat_data[16*j+8 +: 8]};
      beat_words[j] = {byte_mask[2*j] ? beat_data[16*j +: 8] : 8'd0,
                       byte_mask[2*j+1] ? beat_data[16*j+8 +: 8] : 8'd0};
      header_words[j] = header_word_mask[j] ? beat_words[j] : 16'd0;
    end
  end

  assign sum_next = ones_sum5(sum, beat_words[0], beat_words[1], beat_words[2], beat_words[3]);
  always_comb begin
    logic [31:0] level [4];
    level[0] = ones_csa(header_sum, header_carry, header_words[0]);
    level[1] = ones_csa(header_words[1], header_words[2], header_words[3]);
    level[2] = ones_csa(level[0][31:16], level[0][15:0], level[1][31:16]);
    level[3] = ones_csa(level[2][31:16], level[2][15:0], level[1][15:0]);
    header_sum_next = level[3];
  end

  // index 0 results, from registers only
  logic [1:0]  index0_kind;
  logic [15:0] index0_adjust;
  logic [13:0] index0_ip_end;

  // The adjustment is the complement of the header sum plus protocol and L4 length. The
  // complement of a carry-save pair is the sum of the complemented halves, so all four terms
  // go into one carry-save step and one end-around-carry add. That add gives 0 only for four
  // zero terms, while the resolved form gives 0 whenever the header sum is 0xFFFF and the other
  // two terms are 0, so that case is set apart to keep the result bit for bit.
  always_comb begin
    logic [31:0] partial;
    logic [31:0] folded;
    logic        header_all_ones;
    logic        fits;
    logic        long_enough;
    logic        udp_exempt;
    index0_kind = L4_NONE;
    if (ip_ok && protocol == 8'd6) begin
      index0_kind = L4_TCP;
    end else if (ip_ok && protocol == 8'd17) begin
      index0_kind = L4_UDP;
    end
    fits = (ip_end <= {3'd0, current_frame_length})
           && ({3'd0, l4_start} + 10'd8 <= {1'b0, current_payload_length});
    // a TCP segment holds at least its 20-byte header, a UDP datagram its 8 bytes
    long_enough = (protocol == 8'd6) ? l4_length >= 16'd20 : l4_length >= 16'd8;
    // An IPv4 UDP datagram with a zero checksum field carries no checksum.
    udp_exempt = family_ipv4 && index0_kind == L4_UDP && udp_seen && udp_field == 16'd0;
    if (!fits || !long_enough || udp_exempt) begin
      index0_kind = L4_NONE;
    end
    partial = ones_csa(~header_sum, ~header_carry, {8'd0, protocol});
    folded = ones_csa(partial[31:16], partial[15:0], l4_length);
    header_all_ones = (header_sum ^ header_carry) == 16'hFFFF
                      || (header_sum & header_carry) == 16'hFFFF;
    if (header_all_ones && protocol == 8'd0 && l4_length == 16'd0) begin
      index0_adjust = 16'd0;
    end else begin
      index0_adjust = ones_add(folded[31:16], folded[15:0]);
    end
    index0_ip_end = (index0_kind == L4_NONE) ? current_frame_length : ip_end[13:0];
  end

  // match response pipeline, two cycles behind the request
  logic                   response_slot1_valid;
  logic [RECORD_BITS-1:0] response_slot1;
  logic                   response_slot2_valid;
  logic [RECORD_BITS-1:0] response_slot2;
  logic                   response_now;
  logic                   response_accept;

  assign response_now = response_slot2_valid && match_response.valid;
  assign response_accept = match_response.action == MATCH_ACCEPT;

  // page request, one fragment at a time
  logic [RECORD_BITS-1:0] request_record;
  logic [RECORD_BITS-1:0] page_order [RECORDS];
  logic [4:0]             page_order_words [RECORDS];
  logic [4:0]             header_word_count;
  logic [RECORD_BITS:0]   order_head;
  logic [RECORD_BITS:0]   order_tail;
  logic                   page_wanted;

  assign page_wanted = header_tracked && !beat_last;
  assign request_record = page_order[order_head[RECORD_BITS-1:0]];

  // While the oldest request waits, every fragment still without a page came on a queue
  // credit, and the port has queue_slots of them at most.
  assign header_uncredited = page_waiting && !page_grant_valid
                             && order_tail - order_head >= (RECORD_BITS+1)'(queue_slots);
  assign header_word_count = 5'((10'(header.payload_length) + 10'd15) >> 4);

  // gather register
  logic [63:0]            gather_low;
  logic [63:0]            gather_high;
  logic                   gather_ready;
  logic [3:0]             gather_word;
  logic [RECORD_BITS-1:0] gather_record;
  logic                   gather_fate_known;
  logic                   gather_accept;

  always_comb begin
    gather_fate_known = records[gather_record].fate_known;
    gather_accept = records[gather_record].accept;
    if (response_now && response_slot2 == gather_record) begin
      gather_fate_known = 1'b1;
      gather_accept = response_accept;
    end
  end

  assign push_valid = gather_ready && gather_fate_known && gather_accept;
  assign push_data = {gather_high, gather_low};
  assign push_word = gather_word;
  assign push_page = records[gather_record].page;
  assign push_page_valid = records[gather_record].page_valid;
  // A word without a page whose fragment is not the next to get one waits behind another.
  assign push_second_waiter = gather_record != request_record;

  // The entry of a first word can come with the match response in the push cycle.
  assign head_valid = push_valid && gather_word == 4'd0;
  assign head_entry = (response_now && response_slot2 == gather_record)
                      ? match_response.entry : records[gather_record].entry;
  assign head_start = records[gather_record].head_start;
  assign head_end = (response_now && response_slot2 == gather_record && !match_response.count_agrees)
                    ? 5'd0 : records[gather_record].head_end;

  // record head: descriptor or page free
  /* verilator lint_off UNUSEDSIGNAL */
  record_t head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic    head_ready;
  logic    head_drop;
  logic    head_retire;

  assign head = records[record_head];
  assign head_ready = record_valid[record_head] && head.fate_known && head.ended
                      && head.page_valid && head.index0_ready;
  assign descriptor_valid = head_ready && head.accept;
  assign head_drop = head_ready && !head.accept;
  assign head_retire = (descriptor_valid && descriptor_ready) || head_drop;

  always_comb begin
    descriptor.entry = head.entry;
    descriptor.generation = head.generation;
    descriptor.port = PORT;
    descriptor.malformed = head.malformed;
    descriptor.ring = head.ring;
    descriptor.index = head.index;
    descriptor.count = head.count;
    descriptor.payload_length = head.payload_length;
    descriptor.frame_length = head.frame_length;
    descriptor.partial_sum = head.partial_sum;
    descriptor.odd_offset = head.odd_offset;
    descriptor.page = head.page;
    descriptor.has_page = head.has_page;
    descriptor.length_bad = head.length_bad;
    descriptor.last_length = head.last_length;
    descriptor.l4_kind = head.l4_kind;
    descriptor.header_adjust = head.header_adjust;
    descriptor.ip_end = head.ip_end;
  end

  // fragment end
  logic fragment_end;
  logic end_malformed;
  logic [15:0] end_sum;

  assign fragment_end = (header_tracked && beat_last)
                        || (payload_beat && current_tracked && beat_last);
  assign end_malformed = header_beat ? 1'b1 : (beat_count + 6'd1 != expected_beats);
  assign end_sum = header_beat ? 16'd0 : sum_next;

  // records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_head <= '0;
      record_tail <= '0;
    end else begin
      if (header_tracked) begin
        record_valid[record_tail] <= 1'b1;
        record_tail <= record_tail + 1'b1;
      end
      if (head_retire) begin
        record_valid[record_head] <= 1'b0;
        record_head <= record_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // new fragment
    if (header_tracked) begin
      records[record_tail].fate_known <= !header_ok;
      records[record_tail].accept <= 1'b0;
      records[record_tail].page_valid <= beat_last;
      records[record_tail].has_page <= !beat_last;
      records[record_tail].ended <= 1'b0;
      records[record_tail].index0_ready <= header.index != 6'd0 || !header_ok || beat_last;
      records[record_tail].odd_offset <= header_odd_offset;
      records[record_tail].ring <= header.ring;
      records[record_tail].index <= header.index;
      records[record_tail].count <= header.count;
      records[record_tail].payload_length <= header.payload_length;
      records[record_tail].frame_length <= header.frame_length;
      records[record_tail].l4_kind <= L4_NONE;
      records[record_tail].header_adjust <= 16'd0;
      records[record_tail].ip_end <= header.frame_length;
      records[record_tail].head_start <= header_head_start;
      records[record_tail].head_end <= header_head_end;
    end

    // match response
    if (response_now) begin
      records[response_slot2].fate_known <= 1'b1;
      records[response_slot2].accept <= response_accept;
      records[response_slot2].entry <= match_response.entry;
      records[response_slot2].generation <= match_response.generation;
      // A fragment whose count disagrees with its frame's can be merged after the frame
      // completes, so it must not touch the head row that the reader may be sending.
      if (!match_response.count_agrees) begin
        records[response_slot2].head_end <= 5'd0;
      end
    end

    // page
    if (page_grant_valid) begin
      records[request_record].page_valid <= 1'b1;
      records[request_record].page <= page_grant_page;
    end

    // length agreement
    if (response_slot1_valid) begin
      records[response_slot1].length_bad <= length_bad;
      records[response_slot1].last_length <= length_last_length;
    end

    // last beat
    if (fragment_end) begin
      logic [RECORD_BITS-1:0] ending;
      ending = header_beat ? record_tail : current_record;
      records[ending].ended <= 1'b1;
      records[ending].malformed <= end_malformed;
      records[ending].partial_sum <= end_sum;
    end

    // index 0 results, as soon as every header byte has been seen
    if (payload_beat && beat_last && current_index0 && current_ok && parse_final) begin
      records[current_record].index0_ready <= 1'b1;
      records[current_record].l4_kind <= index0_kind;
      records[current_record].header_adjust <= index0_adjust;
      records[current_record].ip_end <= index0_ip_end;
    end
    if (index0_copy_pending) begin
      records[current_record].index0_ready <= 1'b1;
      records[current_record].l4_kind <= index0_kind;
      records[current_record].header_adjust <= index0_adjust;
      records[current_record].ip_end <= index0_ip_end;
    end
  end

  // When the headers run into the last beat, the index 0 results follow a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index0_copy_pending <= 1'b0;
    end else begin
      index0_copy_pending <= payload_beat && beat_last && current_index0 && current_ok
                             && !parse_final;
    end
  end

  // current fragment state
  always_ff @(posedge clk) begin
    beat_count <= next_beat_count;
    length_left <= next_length_left;
    if (header_beat) begin
      current_record <= record_tail;
      current_tracked <= !header_overrun;
      current_ok <= header_ok && !header_overrun;
      current_index0 <= header.index == 6'd0;
      current_payload_length <= header.payload_length;
      current_frame_length <= header.frame_length;
      expected_beats <= 6'((header.payload_length + 9'd7) >> 3);
      sum <= 16'd0;
    end else if (payload_beat) begin
      sum <= sum_next;
    end
  end

  // index 0 parse

  assign index0_beat = payload_beat && current_index0 && current_ok;

  always_comb begin
    logic [15:0] ethertype;
    logic [3:0]  version;
    logic [3:0]  ihl;
    logic [15:0] total_length;
    logic [15:0] ipv6_length;
    logic        fragmented;
    logic [15:0] tagged_ethertype;
    logic [3:0]  tagged_version;
    logic [3:0]  tagged_ihl;
    logic [15:0] tagged_total_length;
    logic [15:0] tagged_ipv6_length;
    next_vlan_tagged = vlan_tagged;
    next_family_ipv4 = family_ipv4;
    next_family_ipv6 = family_ipv6;
    next_l4_start = l4_start;
    next_ip_mask_on = ip_mask_on;
    next_ip_left = ip_left;
    ethertype = {beat_data[39:32], beat_data[47:40]};
    version = beat_data[55:52];
    ihl = beat_data[51:48];
    total_length = {beat_data[7:0], beat_data[15:8]};
    ipv6_length = {beat_data[23:16], beat_data[31:24]};
    fragmented = beat_data[37] || (beat_data[36:32] != 5'd0) || (beat_data[47:40] != 8'd0);
    tagged_ethertype = {beat_data[7:0], beat_data[15:8]};
    tagged_version = beat_data[23:20];
    tagged_ihl = beat_data[19:16];
    tagged_total_length = {beat_data[39:32], beat_data[47:40]};
    tagged_ipv6_length = {beat_data[55:48], beat_data[63:56]};
    if (header_beat) begin
      next_vlan_tagged = 1'b0;
      next_family_ipv4 = 1'b0;
      next_family_ipv6 = 1'b0;
      next_ip_mask_on = 1'b0;
    end else if (index0_beat && beat_count == 6'd1) begin
      next_vlan_tagged = ethertype == 16'h8100;
      next_family_ipv4 = ethertype == 16'h0800 && version == 4'd4 && ihl >= 4'd5;
      next_family_ipv6 = ethertype == 16'h86DD && version == 4'd6;
      next_l4_start = next_family_ipv4 ? 7'd14 + {1'b0, ihl, 2'b00} : 7'd54;
      if (next_vlan_tagged) begin
        next_l4_start = 7'd58;
      end

    // A tagged frame's IP header starts 4 bytes later, so its family and lengths come one
    // beat later. The fragment fields and the protocol follow in beat 3 and only set ip_ok.
    end else if (index0_beat && beat_count == 6'd2 && vlan_tagged) begin
      next_family_ipv4 = tagged_ethertype == 16'h0800 && tagged_version == 4'd4
                         && tagged_ihl >= 4'd5;
      next_family_ipv6 = tagged_ethertype == 16'h86DD && tagged_version == 4'd6;
      next_l4_start = next_family_ipv4 ? 7'd18 + {1'b0, tagged_ihl, 2'b00} : 7'd58;
      next_ip_mask_on = (next_family_ipv4
                         && tagged_total_length >= {10'd0, tagged_ihl, 2'b00})
                        || next_family_ipv6;
      next_ip_left = next_family_ipv4 ? {1'b0, tagged_total_length} - 17'd6
                                      : {1'b0, tagged_ipv6_length} + 17'd34;
    end else if (index0_beat && beat_count == 6'd2) begin
      next_ip_mask_on = (family_ipv4 && !fragmented && total_length >= {10'd0, ihl_bytes})
                        || family_ipv6;
      // left for beat 3, which starts at offset 24
      next_ip_left = family_ipv4 ? {1'b0, total_length} - 17'd10 : {1'b0, ipv6_length} + 17'd30;
    end else if (index0_beat && beat_count > 6'd2) begin
      next_ip_left = (ip_left > 17'd8) ? ip_left - 17'd8 : 17'd0;
    end

    if (header_beat) begin
      next_beat_count = 6'd0;
      next_length_left = header.payload_length;
    end else if (payload_beat) begin
      next_beat_count = (beat_count == 6'd63) ? beat_count : beat_count + 6'd1;
      next_length_left = (length_left > 9'd8) ? length_left - 9'd8 : 9'd0;
    end else begin
      next_beat_count = beat_count;
      next_length_left = length_left;
    end
  end

  // masks for the next beat
  logic next_index0;

  assign next_index0 = header_beat ? header.index == 6'd0 : current_index0;

  always_ff @(posedge clk) begin
    logic [7:0] mask;
    mask = leading_bytes({8'd0, next_length_left});
    if (next_index0 && next_ip_mask_on && next_beat_count >= 6'd3) begin
      mask = mask & leading_bytes(next_ip_left);
    end
    byte_mask <= mask;

    // Words of the L2 and L3 headers are removed from the frame sum, except the IP
    // addresses, which the pseudo-header would add back.
    for (int j = 0; j < 4; j++) begin
      logic [9:0] word_offset;
      logic       in_address;
      word_offset = {2'b00, next_beat_count[4:0], 3'b000} + 10'(2 * j);
      if (next_vlan_tagged) begin
        in_address = next_family_ipv4 ? (word_offset >= 10'd30 && word_offset < 10'd38)
                                      : (word_offset >= 10'd26 && word_offset < 10'd58);
      end else begin
        in_address = next_family_ipv4 ? (word_offset >= 10'd26 && word_offset < 10'd34)
                                      : (word_offset >= 10'd22 && word_offset < 10'd54);
      end
      if (next_beat_count < 6'd2 || (next_vlan_tagged && next_beat_count == 6'd2)) begin
        header_word_mask[j] <= 1'b1;
      end else begin
        header_word_mask[j] <= (next_family_ipv4 || next_family_ipv6) && !in_address
                               && (word_offset < {3'd0, next_l4_start});
      end
    end
  end

  always_ff @(posedge clk) begin
    vlan_tagged <= next_vlan_tagged;
    family_ipv4 <= next_family_ipv4;
    family_ipv6 <= next_family_ipv6;
    l4_start <= next_l4_start;
    ip_mask_on <= next_ip_mask_on;
    ip_left <= next_ip_left;
    if (header_beat) begin
      ip_ok <= 1'b0;
      udp_seen <= 1'b0;
      header_sum <= 16'd0;
      header_carry <= 16'd0;
      parse_final <= 1'b0;
    end else if (index0_beat) begin
      header_sum <= header_sum_next[31:16];
      header_carry <= header_sum_next[15:0];

      if (beat_count == 6'd1) begin
        ihl_bytes <= {beat_data[51:48], 2'b00};
      end

      // lengths and protocol
      if (beat_count == 6'd2 && vlan_tagged) begin
        logic [15:0] total_length;
        logic [15:0] ipv6_length;
        total_length = {beat_data[39:32], beat_data[47:40]};
        ipv6_length = {beat_data[55:48], beat_data[63:56]};
        ip_ok <= next_ip_mask_on;
        if (next_family_ipv4) begin
          ip_end <= 17'd18 + {1'b0, total_length};
          l4_length <= total_length - {10'd0, beat_data[19:16], 2'b00};
        end else begin
          ip_end <= 17'd58 + {1'b0, ipv6_length};
          l4_length <= ipv6_length;
        end
      end else if (beat_count == 6'd2) begin
        logic [15:0] total_length;
        logic [15:0] ipv6_length;
        total_length = {beat_data[7:0], beat_data[15:8]};
        ipv6_length = {beat_data[23:16], beat_data[31:24]};
        ip_ok <= next_ip_mask_on;
        protocol <= family_ipv4 ? beat_data[63:56] : beat_data[39:32];
        if (family_ipv4) begin
          ip_end <= 17'd14 + {1'b0, total_length};
          l4_length <= total_length - {10'd0, ihl_bytes};
        end else begin
          ip_end <= 17'd54 + {1'b0, ipv6_length};
          l4_length <= ipv6_length;
        end
      end

      if (beat_count == 6'd3 && vlan_tagged) begin
        logic tagged_fragmented;
        tagged_fragmented = beat_data[5] || (beat_data[4:0] != 5'd0) || (beat_data[15:8] != 8'd0);
        if (family_ipv4 && tagged_fragmented) begin
          ip_ok <= 1'b0;
        end
        protocol <= family_ipv4 ? beat_data[31:24] : beat_data[7:0];
      end

      // UDP checksum field
      for (int j = 0; j < 4; j++) begin
        if (beat_count >= 6'd2 && beat_offset + 10'(2 * j) == {3'd0, l4_start} + 10'd6) begin
          udp_seen <= 1'b1;
          udp_field <= raw_words[j];
        end
      end

      if (beat_count >= (vlan_tagged ? 6'd3 : 6'd2)
          && (!(family_ipv4 || family_ipv6) || beat_offset >= {3'd0, l4_start})) begin
        parse_final <= 1'b1;
      end
    end
  end

  // match request
  logic       request_valid;
  logic [3:0] request_ring;
  logic [15:0] request_frame_id;
  logic [5:0] request_index;
  logic [6:0] request_count;
  logic [8:0] request_payload_length;
  logic [13:0] request_frame_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= header_tracked && header_ok;
    end
  end

  always_ff @(posedge clk) begin
    request_ring <= header.ring;
    request_frame_id <= header.frame_id;
    request_index <= header.index;
    request_count <= header.count;
    request_payload_length <= header.payload_length;
    request_frame_length <= header.frame_length;
  end

  always_comb begin
    match_request.valid = request_valid;
    match_request.ring = request_ring;
    match_request.frame_id = request_frame_id;
    match_request.index = request_index;
    match_request.count = request_count;
    match_request.payload_length = request_payload_length;
    match_request.frame_length = request_frame_length;
  end

  // Length agreement from the header alone, in two steps behind the request registers. The
  // product L x count takes the first cycle on its own, straight from the registers, and L is
  // added back in the second. The record field is written with the first response slot, well
  // before the descriptor can leave.
  logic        length_last;
  logic [5:0]  length_others;
  logic [15:0] length_product;
  logic [13:0] length_frame;
  logic [8:0]  length_payload;
  logic [13:0] length_rest;
  logic        length_bad;
  logic [8:0]  length_last_length;

  always_ff @(posedge clk) begin
    length_last <= {1'b0, request_index} == request_count - 7'd1;
    length_others <= 6'(request_count - 7'd1);
    length_product <= 16'(request_payload_length) * 16'(request_count);
    length_frame <= request_frame_length;
    length_payload <= request_payload_length;
    length_rest <= request_frame_length - {5'd0, request_payload_length};
  end

  // A fragment is a length error by itself when its count and frame length leave the last
  // fragment, or for the last one each of the others, outside 1 to 256 bytes. Every fragment
  // also names the last length it implies, which the merge compares across the frame.
  always_comb begin
    logic [15:0] last_room;
    last_room = {2'd0, length_frame} + {7'd0, length_payload} - length_product;
    if (length_last) begin
      length_bad = length_rest < {8'd0, length_others}
                   || {2'd0, length_rest} > {2'd0, length_others, 8'd0};
      length_last_length = length_payload;
    end else begin
      length_bad = last_room[15] || last_room == 16'd0 || last_room > 16'd256;
      length_last_length = last_room[8:0];
    end
  end

  // the record of the request travels with it, to meet the response two cycles later
  logic [RECORD_BITS-1:0] request_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_slot1_valid <= 1'b0;
      response_slot2_valid <= 1'b0;
    end else begin
      response_slot1_valid <= request_valid;
      response_slot2_valid <= response_slot1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (header_tracked) begin
      request_slot <= record_tail;
    end
    response_slot1 <= request_slot;
    response_slot2 <= response_slot1;
  end

  // page request
  // Pages are granted in order to the records that carry payload, which page_order lists. A
  // header-only record is left out, so the grant of a later fragment never waits behind it
  // and a word pushed before its page always belongs to the next grant.
  logic [RECORD_BITS:0] order_head_next;

  assign order_head_next = order_head + (RECORD_BITS+1)'(page_grant_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_request <= 1'b0;
      page_request_words <= '0;
      page_skip <= 1'b0;
      page_waiting <= 1'b0;
      order_head <= '0;
      order_tail <= '0;
    end else begin
      page_request <= page_wanted || order_tail != order_head_next;
      page_request_words <= (order_tail != order_head_next)
                            ? page_order_words[order_head_next[RECORD_BITS-1:0]]
                            : header_word_count;
      page_skip <= credit_unused;
      page_waiting <= page_request && !page_grant_valid;
      order_head <= order_head_next;
      if (page_wanted) begin
        order_tail <= order_tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (page_wanted) begin
      page_order[order_tail[RECORD_BITS-1:0]] <= record_tail;
      page_order_words[order_tail[RECORD_BITS-1:0]] <= header_word_count;
    end
  end

  // Gather two beats into one word. The first word is ready two cycles after the header at
  // the earliest, which is when the match response decides whether it goes to the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_ready <= 1'b0;
    end else begin
      if (gather_ready && gather_fate_known) begin
        gather_ready <= 1'b0;
      end
      if (payload_beat && current_ok && beat_in_length
          && (beat_count[0] || beat_last || beat_count + 6'd1 == expected_beats)) begin
        gather_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (payload_beat && current_ok && beat_in_length) begin
      if (beat_count[0]) begin
        gather_high <= beat_data;
      end else begin
        gather_low <= beat_data;
        gather_high <= 64'd0;
      end
      gather_word <= beat_count[4:1];
      gather_record <= current_record;
    end
  end

  // page free for a dropped fragment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_free_valid <= 1'b0;
    end else begin
      page_free_valid <= head_drop && head.has_page;
    end
  end

  always_ff @(posedge clk) begin
    page_free_page <= head.page;
  end

  // Busy for page recovery only while a packet comes in: a record waiting for its page does
  // not hold the other port's recovery back (specification, Reassembly, rule Page recovery).
  assign busy = in_payload;
  // Between packets, in the terms of the page recovery rule, for its assertion
  assign in_packet = in_payload;

  // statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_fragment <= 1'b0;
      event_header_error <= 1'b0;
      event_duplicate <= 1'b0;
      event_no_entry <= 1'b0;
      event_discard_drop <= 1'b0;
    end else begin
      event_fragment <= header_beat;
      event_header_error <= header_beat && (!header_ok || header_overrun);
      event_duplicate <= response_now && match_response.action == MATCH_DUPLICATE;
      event_no_entry <= response_now && match_response.action == MATCH_NO_ENTRY;
      event_discard_drop <= response_now && match_response.action == MATCH_DISCARDED;
    end
  end

  // protocol invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(response_slot2_valid && !match_response.valid))
        else $error("rx_parser %0d: match response missing", PORT);
      assert (!(gather_ready && !gather_fate_known && payload_beat && current_ok && beat_in_length
                && (beat_count[0] || beat_last)))
        else $error("rx_parser %0d: gathered word overwritten before its fate is known", PORT);
    end
  end

endmodule
