// Unit test of rx_parser: header checks, beat counts, partial sums, index 0 parse, pushes
`timescale 1ps/1ps
module rx_parser_tb;
  import offload_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #391 clk = !clk;

  logic                 rx_valid = 1'b0;
  logic [63:0]          rx_data = '0;
  logic                 rx_last = 1'b0;
  logic                 credit = 1'b0;
  match_request_t       match_request;
  match_response_t      match_response;
  logic                 page_request;
  logic [4:0]           page_request_words;
  logic [1:0]           queue_slots = 2'd1;
  logic                 page_skip;
  logic                 page_grant_valid;
  logic [PAGE_BITS-1:0] page_grant_page;
  logic                 page_free_valid;
  logic [PAGE_BITS-1:0] page_free_page;
  logic                 push_valid;
  logic [127:0]         push_data;
  logic [3:0]           push_word;
  logic [PAGE_BITS-1:0] push_page;
  logic                 push_page_valid;
  logic                 head_valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [3:0]           head_start;
  logic [4:0]           head_end;
  logic                 push_second_waiter;
  logic                 descriptor_valid;
  merge_descriptor_t    descriptor;
  logic                 descriptor_ready;
  logic                 busy;
  logic                 in_packet;
  logic                 event_fragment;
  logic                 event_header_error;
  logic                 event_duplicate;
  logic                 event_no_entry;
  logic                 event_discard_drop;

  rx_parser #(.PORT(1'b1)) dut (.*);

  int errors = 0;
  bit corrupt = 1'b0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // frame_match: every request answered two cycles later, by the planned action
  logic [1:0] planned_action = MATCH_ACCEPT;
  logic       planned_agrees = 1'b1;
  match_response_t response_pipe [2];
  int entry_counter = 0;

  always_ff @(posedge clk) begin
    response_pipe[0].valid <= match_request.valid;
    response_pipe[0].action <= planned_action;
    response_pipe[0].entry <= ENTRY_BITS'(entry_counter);
    response_pipe[0].generation <= 4'd3;
    response_pipe[0].count_agrees <= planned_agrees;
    response_pipe[1] <= response_pipe[0];
    if (match_request.valid) begin
      entry_counter <= entry_counter + 1;
    end
  end
  assign match_response = response_pipe[1];

  // page allocator: one grant a cycle after the request, held back when pages run out
  bit pages_available = 1'b1;
  int next_page = 5;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_grant_valid <= 1'b0;
    end else begin
      page_grant_valid <= page_request && !page_grant_valid && pages_available;
      if (page_request && !page_grant_valid && pages_available) begin
        page_grant_page <= PAGE_BITS'(next_page);
        next_page <= (next_page + 7) % 128;
      end
    end
  end

  // ready toggles now and then
  always @(negedge clk) begin
    descriptor_ready = $urandom_range(3) != 0;
  end

  // captured outputs
  merge_descriptor_t descriptors [$];
  int frees = 0;
  int skips = 0;
  typedef struct {
    logic [127:0] data;
    logic [3:0] word;
    logic [PAGE_BITS-1:0] page;
    logic paged;
    logic head;
    logic [ENTRY_BITS-1:0] entry;
    logic [3:0] start;
    logic [4:0] last;
    logic second;
  } push_t;
  push_t pushes [$];
  int header_errors = 0;
  int duplicates = 0;
  int packet_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (descriptor_valid && descriptor_ready) begin
        descriptors.push_back(descriptor);
      end
      if (page_free_valid) begin
        frees++;
      end
      if (page_skip) begin
        skips++;
      end
      if (push_valid) begin
        pushes.push_back('{push_data, push_word, push_page, push_page_valid, head_valid,
                           head_entry, head_start, head_end, push_second_waiter});
      end
      if (event_header_error) begin
        header_errors++;
      end
      if (event_duplicate) begin
        duplicates++;
      end
      if (in_packet) begin
        packet_cycles++;
      end
    end
  end

  // reference arithmetic
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  function automatic logic [15:0] bytes_sum(input byte unsigned data [], input int first,
                                           input int last);
    logic [15:0] total;
    total = 16'd0;
    for (int k = first; k < last; k++) begin
      total = ones_add(total, (k % 2 == 0) ? {data[k], 8'd0} : {8'd0, data[k]});
    end
    return total;
  endfunction

  function automatic logic [15:0] swap(input logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  // frame builders
  function automatic void put16(ref byte unsigned data [], input int at, input int value);
    data[at] = byte'(value >> 8);
    data[at + 1] = byte'(value);
  endfunction

  // IPv4 (IHL words of header) with TCP or UDP; the L4 checksum is correct unless told not
  function automatic void build_ipv4(ref byte unsigned frame [], input int ihl, input int protocol,
                                     input int payload, input int pad, input bit zero_udp);
    int ip_length;
    int l4_start;
    int l4_length;
    int checksum_at;
    logic [15:0] total;
    l4_start = 14 + 4 * ihl;
    l4_length = ((protocol == 6) ? 20 : 8) + payload;
    ip_length = 4 * ihl + l4_length;
    frame = new[14 + ip_length + pad];
    foreach (frame[k]) begin
      frame[k] = byte'($urandom);
    end
    put16(frame, 12, 16'h0800);
    frame[14] = byte'(8'h40 | ihl);
    put16(frame, 16, ip_length);
    put16(frame, 20, 16'h4000);
    frame[23] = byte'(protocol);
    if (protocol == 17) begin
      put16(frame, l4_start + 4, l4_length);
      checksum_at = l4_start + 6;
    end else begin
      checksum_at = l4_start + 16;
    end
    put16(frame, checksum_at, 0);
    if (!(protocol == 17 && zero_udp)) begin
      total = bytes_sum(frame, 26, 34);
      total = ones_add(total, 16'(protocol));
      total = ones_add(total, 16'(l4_length));
      total = ones_add(total, bytes_sum(frame, l4_start, 14 + ip_length));
      put16(frame, checksum_at, ~total);
    end
  endfunction

  function automatic void build_ipv6_udp(ref byte unsigned frame [], input int payload,
                                         input int pad);
    int l4_length;
    logic [15:0] total;
    l4_length = 8 + payload;
    frame = new[54 + l4_length + pad];
    foreach (frame[k]) begin
      frame[k] = byte'($urandom);
    end
    put16(frame, 12, 16'h86DD);
    frame[14] = 8'h60;
    put16(frame, 18, l4_length);
    frame[20] = 8'd17;
    put16(frame, 58, l4_length);
    put16(frame, 60, 0);
    total = bytes_sum(frame, 22, 54);
    total = ones_add(total, 16'd17);
    total = ones_add(total, 16'(l4_length));
    total = ones_add(total, bytes_sum(frame, 54, 54 + l4_length));
    put16(frame, 60, ~total);
  endfunction

  // port driver
  task automatic send_beat(input logic [63:0] data, input logic last);
    while ($urandom_range(4) == 0) begin
      @(negedge clk);
      rx_valid = 1'b0;
    end
    @(negedge clk);
    rx_valid = 1'b1;
    rx_data = data;
    rx_last = last;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      rx_valid = 1'b0;
      rx_last = 1'b0;
    end
  endtask

  task automatic send_fragment(input fragment_header_t header, input byte unsigned data [],
                               input int first, input int length, input int beats);
    logic [63:0] beat;
    send_beat(64'(header), beats == 0);
    for (int b = 0; b < beats; b++) begin
      for (int k = 0; k < 8; k++) begin
        beat[8*k +: 8] = (first + 8 * b + k < data.size()) ? data[first + 8 * b + k] : 8'hA5;
      end
      send_beat(beat, b == beats - 1);
    end
  endtask

  function automatic fragment_header_t make_header(input int frame_id, input int index,
                                                   input int count, input int length,
                                                   input int frame_length);
    fragment_header_t header;
    header = '0;
    header.frame_id = 16'(frame_id);
    header.ring = 4'd2;
    header.index = 6'(index);
    header.count = 7'(count);
    header.payload_length = 9'(length);
    header.frame_length = 14'(frame_length);
    return header;
  endfunction

  // Sends a frame cut into fragments of one length and checks every descriptor, the pushed
  // words and the checksum verdict that the merge and the reader would reach from them.
  task automatic frame_case(input string name, input byte unsigned frame [],
                            input int fragment_length, input int expected_kind,
                            input bit expect_good);
    int count;
    int first_descriptor;
    int first_push;
    logic [15:0] frame_sum;
    logic [15:0] trailer;
    int ip_end;
    int trailer_start;
    count = (frame.size() + fragment_length - 1) / fragment_length;
    first_descriptor = descriptors.size();
    first_push = pushes.size();
    for (int i = 0; i < count; i++) begin
      int length;
      length = (i == count - 1) ? frame.size() - i * fragment_length : fragment_length;
      send_fragment(make_header(100 + i, i, count, length, frame.size()), frame,
                    i * fragment_length, length, (length + 7) / 8);
    end
    idle(12);
    check(descriptors.size() == first_descriptor + count, {name, ": descriptor count"});
    if (descriptors.size() != first_descriptor + count) begin
      return;
    end
    frame_sum = 16'd0;
    for (int i = 0; i < count; i++) begin
      merge_descriptor_t d;
      int length;
      int start;
      logic [15:0] expected;
      byte unsigned piece [];
      d = descriptors[first_descriptor + i];
      length = (i == count - 1) ? frame.size() - i * fragment_length : fragment_length;
      start = i * fragment_length;
      piece = new[length];
      for (int k = 0; k < length; k++) begin
        piece[k] = frame[start + k];
      end
      ip_end = int'(descriptors[first_descriptor].ip_end);
      expected = bytes_sum(piece, 0, (i == 0 && expected_kind != L4_NONE && ip_end < length)
                                      ? ip_end : length);
      check(d.partial_sum == expected, $sformatf("%s: partial sum of index %0d %h, not %h",
                                                 name, i, d.partial_sum, expected));
      check(d.odd_offset == start[0], $sformatf("%s: odd offset of index %0d", name, i));
      check(!d.malformed, $sformatf("%s: index %0d malformed", name, i));
      check(d.port == 1'b1 && d.ring == 4'd2 && d.index == 6'(i), {name, ": fields"});
      frame_sum = ones_add(frame_sum, start[0] ? swap(d.partial_sum) : d.partial_sum);
    end
    check(int'(descriptors[first_descriptor].l4_kind) == expected_kind,
          $sformatf("%s: layer 4 kind %0d", name, descriptors[first_descriptor].l4_kind));
    if (expected_kind != L4_NONE) begin
      frame_sum = ones_add(frame_sum, descriptors[first_descriptor].header_adjust);
      ip_end = int'(descriptors[first_descriptor].ip_end);
      trailer_start = (ip_end > fragment_length) ? ip_end : fragment_length;
      trailer = (count > 1) ? bytes_sum(frame, trailer_start, frame.size()) : 16'd0;
      frame_sum = ones_add(frame_sum, ~trailer);
      check((frame_sum == 16'hFFFF) == (expect_good ^ corrupt),
            $sformatf("%s: checksum verdict, sum %h", name, frame_sum));
    end

    // every payload byte reaches the write queue in its page word
    for (int p = first_push; p < pushes.size(); p++) begin
      check(pushes[p].paged, {name, ": pushed word without page"});
    end
    begin
      int words;
      int seen;
      words = 0;
      for (int i = 0; i < count; i++) begin
        int length;
        length = (i == count - 1) ? frame.size() - i * fragment_length : fragment_length;
        words += (length + 15) / 16;
      end
      check(pushes.size() - first_push == words, {name, ": pushed word count"});
      seen = first_push;
      for (int i = 0; i < count && seen < pushes.size(); i++) begin
        int length;
        length = (i == count - 1) ? frame.size() - i * fragment_length : fragment_length;
        for (int w = 0; w < (length + 15) / 16 && seen < pushes.size(); w++) begin
          for (int k = 0; k < 16 && 16 * w + k < length; k++) begin
            check(pushes[seen].data[8*k +: 8] == frame[i * fragment_length + 16 * w + k]
                  && pushes[seen].word == 4'(w),
                  $sformatf("%s: pushed byte %0d of index %0d", name, 16 * w + k, i));
          end
          // the first word also writes the frame head bytes below offset 16
          if (w == 0 && i * fragment_length < 16 && planned_agrees) begin
            int reach;
            reach = (i * fragment_length + length < 16) ? i * fragment_length + length : 16;
            check(pushes[seen].head && pushes[seen].start == 4'(i * fragment_length)
                  && int'(pushes[seen].last) == reach
                  && pushes[seen].entry == descriptors[first_descriptor + i].entry,
                  $sformatf("%s: head write of index %0d (%0d, %0d to %0d, entry %0d)", name,
                            i, pushes[seen].head, pushes[seen].start, pushes[seen].last,
                            pushes[seen].entry));
          end else begin
            check(!pushes[seen].head || pushes[seen].last == 5'd0,
                  $sformatf("%s: head write from word %0d of index %0d", name, w, i));
          end
          seen++;
        end
      end
    end
  endtask

  initial begin
    byte unsigned frame [];
    if ($test$plusargs("corrupt")) begin
      corrupt = 1'b1;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // beats before the first credit are dropped, and so is a packet begun before it, up to
    // its last, even when the last comes after the credit
    send_beat(64'hFFFF_FFFF_FFFF_FFFF, 1'b1);
    send_beat(64'h0, 1'b0);
    @(negedge clk);
    rx_valid = 1'b1;
    rx_data = 64'h5555;
    rx_last = 1'b0;
    credit = 1'b1;
    @(negedge clk);
    credit = 1'b0;
    rx_data = 64'h6666;
    send_beat(64'h1234, 1'b1);
    idle(6);
    check(descriptors.size() == 0 && !busy && !match_request.valid,
          "beats before the first credit were taken");
    check(packet_cycles == 0, "in a packet before the first credit");

    build_ipv4(frame, 5, 6, 146, 0, 1'b0);
    frame_case("TCP over IPv4, one fragment", frame, 256, L4_TCP, 1'b1);

    // a 54-byte TCP acknowledgement padded to 60 with non-zero bytes
    build_ipv4(frame, 5, 6, 0, 6, 1'b0);
    for (int k = 54; k < 60; k++) begin
      frame[k] = 8'hC3;
    end
    frame_case("padded TCP acknowledgement", frame, 256, L4_TCP, 1'b1);

    build_ipv4(frame, 5, 6, 0, 6, 1'b0);
    frame[50] = frame[50] ^ 8'h10;
    frame_case("padded TCP acknowledgement, bad", frame, 256, L4_TCP, 1'b0);

    build_ipv4(frame, 7, 6, 900, 0, 1'b0);
    frame_case("TCP with IP options, 136-byte fragments", frame, 136, L4_TCP, 1'b1);

    build_ipv4(frame, 5, 17, 700, 9, 1'b0);
    frame_case("UDP over IPv4, 135-byte fragments, padded", frame, 135, L4_UDP, 1'b1);

    build_ipv4(frame, 5, 17, 300, 0, 1'b1);
    frame_case("UDP over IPv4 without checksum", frame, 128, L4_NONE, 1'b1);

    build_ipv6_udp(frame, 1000, 0);
    frame_case("UDP over IPv6, 256-byte fragments", frame, 256, L4_UDP, 1'b1);

    // headers that do not fit in index 0 leave the frame unchecked
    build_ipv6_udp(frame, 40, 3);
    frame_case("UDP over IPv6, 17-byte fragments", frame, 17, L4_NONE, 1'b1);

    frame = new[70];
    foreach (frame[k]) frame[k] = byte'($urandom);
    put16(frame, 12, 16'h0806);
    frame_case("not IP", frame, 256, L4_NONE, 1'b1);

    // first beats from several fragments, the last one shorter
    frame = new[40];
    foreach (frame[k]) frame[k] = byte'($urandom);
    frame_case("not IP, 3-byte fragments", frame, 3, L4_NONE, 1'b1);
    frame = new[14];
    foreach (frame[k]) frame[k] = byte'($urandom);
    frame_case("not IP, 14 bytes in 5-byte fragments", frame, 5, L4_NONE, 1'b1);

    // a count that disagrees with the frame's keeps every word out of the head row
    planned_agrees = 1'b0;
    frame = new[40];
    foreach (frame[k]) frame[k] = byte'($urandom);
    frame_case("not IP, 3-byte fragments, counts disagreeing", frame, 3, L4_NONE, 1'b1);
    planned_agrees = 1'b1;

    // header errors: no request, page freed, and no page at all for the header-only one
    begin
      int frees_before;
      int skips_before;
      int errors_before;
      frees_before = frees;
      skips_before = skips;
      errors_before = header_errors;
      send_fragment(make_header(7, 0, 0, 16, 16), frame, 0, 16, 2);
      send_fragment(make_header(7, 3, 3, 16, 48), frame, 0, 16, 2);
      send_fragment(make_header(7, 0, 1, 0, 16), frame, 0, 0, 1);
      send_fragment(make_header(7, 0, 1, 300, 400), frame, 0, 16, 2);
      send_fragment(make_header(7, 0, 1, 64, 32), frame, 0, 64, 8);
      send_fragment(make_header(7, 0, 1, 0, 16), frame, 0, 0, 0);
      idle(10);
      check(header_errors - errors_before == 6, "header errors counted");
      check(frees - frees_before == 5 && skips - skips_before == 1, "pages of bad headers freed");
    end

    // beat count against the length
    begin
      int descriptors_before;
      descriptors_before = descriptors.size();
      send_fragment(make_header(8, 0, 2, 64, 100), frame, 0, 64, 7);
      send_fragment(make_header(8, 1, 2, 36, 100), frame, 0, 36, 6);
      idle(10);
      check(descriptors.size() == descriptors_before + 2 && descriptors[descriptors_before].malformed
            && descriptors[descriptors_before + 1].malformed, "short and long fragments malformed");
    end

    // duplicates never reach the merge, and their words never reach the queue
    begin
      int descriptors_before;
      int pushes_before;
      descriptors_before = descriptors.size();
      pushes_before = pushes.size();
      planned_action = MATCH_DUPLICATE;
      send_fragment(make_header(9, 0, 1, 40, 40), frame, 0, 40, 5);
      send_fragment(make_header(9, 0, 1, 8, 8), frame, 0, 8, 1);
      idle(10);
      planned_action = MATCH_ACCEPT;
      check(descriptors.size() == descriptors_before && pushes.size() == pushes_before
            && duplicates >= 2, "duplicates dropped");
    end

    // a fragment that waits for its page: words go out unpaged, the descriptor waits
    begin
      int descriptors_before;
      int pushes_before;
      descriptors_before = descriptors.size();
      pushes_before = pushes.size();
      pages_available = 1'b0;
      send_fragment(make_header(10, 0, 1, 48, 48), frame, 0, 48, 6);
      idle(20);
      check(descriptors.size() == descriptors_before, "descriptor sent descriptors_before its page");
      check(pushes.size() - pushes_before == 3 && !pushes[pushes_before].paged,
            "waiting words not pushed unpaged");
      pages_available = 1'b1;
      idle(6);
      check(descriptors.size() == descriptors_before + 1, "descriptor after the page");
    end

    // Two fragments wait on the port's two queue credits. The second one's words are marked
    // as waiting behind the first, and a third fragment without a credit is dropped.
    begin
      int descriptors_before;
      int pushes_before;
      int errors_before;
      int words_seen;
      descriptors_before = descriptors.size();
      pushes_before = pushes.size();
      errors_before = header_errors;
      queue_slots = 2'd2;
      pages_available = 1'b0;
      fork
        send_fragment(make_header(11, 0, 3, 48, 136), frame, 0, 48, 6);
        begin
          @(posedge page_request);
          #1;
          words_seen = int'(page_request_words);
        end
      join
      send_fragment(make_header(11, 1, 3, 40, 136), frame, 0, 40, 5);
      send_fragment(make_header(11, 2, 3, 48, 136), frame, 0, 48, 6);
      idle(20);
      check(words_seen == 3, $sformatf("first waiting fragment requested %0d words, expected 3",
                                       words_seen));
      check(header_errors - errors_before == 1, "fragment beyond the queue credits not dropped");
      check(pushes.size() - pushes_before == 6, $sformatf("%0d words of two waiting fragments",
                                                         pushes.size() - pushes_before));
      for (int k = 0; k < 6 && pushes_before + k < pushes.size(); k++) begin
        check(!pushes[pushes_before + k].paged
              && pushes[pushes_before + k].second == (k >= 3),
              $sformatf("waiting word %0d paged %0d second %0d", k, pushes[pushes_before + k].paged,
                        pushes[pushes_before + k].second));
      end
      check(page_request_words == 5'd3, "request words of the first waiting fragment");
      pages_available = 1'b1;
      idle(10);
      check(descriptors.size() == descriptors_before + 2, "both waiting fragments merged");
      queue_slots = 2'd1;
    end

    idle(10);
    check(!busy, "parser idle at the end");
    check(!in_packet && packet_cycles > 0,
          $sformatf("in_packet %0d at the end, high in %0d cycles", in_packet, packet_cycles));
    if (errors == 0) begin
      $display("PASS rx_parser_tb");
    end else begin
      $display("FAIL rx_parser_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL rx_parser_tb: timeout");
    $finish;
  end

endmodule
