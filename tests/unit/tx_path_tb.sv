// Unit test of tx_ingest, staging_buffer and both tx_fragmenters together
`timescale 1ps / 100fs

module tx_path_tb;
  import offload_pkg::*;

  // +break_check makes the checker expect a wrong checksum, to show that it fails
  bit break_check;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #390.625 clk = !clk;

  core_config_t core_config;

  // ingest input, as host_tx_crossing presents it
  logic         beat_valid = 1'b0;
  stream_beat_t beat;
  logic         beat_ready;
  logic         host_in_reset = 1'b0;

  // joins
  logic                          stage_write_valid;
  logic [TX_PAGE_BITS-1:0]       stage_write_page;
  logic [3:0]                    stage_write_word;
  logic [127:0]                  stage_write_data;
  logic                          stage_write_ready;
  logic [TX_WRITE_QUEUE-1:0]     stage_write_pending;
  logic [TX_WRITE_QUEUE-1:0]     stage_write_issue;
  logic                          link_write_valid;
  logic [TX_PAGE_BITS-1:0]       link_write_page;
  logic [TX_PAGE_BITS-1:0]       link_write_next;
  logic [1:0]                    frame_valid;
  tx_frame_t                     frame;
  logic [1:0]                    page_free_valid;
  logic [1:0][TX_PAGE_BITS-1:0]  page_free_page;
  logic [1:0]                    frame_retired;
  logic [1:0]                    frame_discarded;
  logic [1:0][15:0]              ring_timed_out;
  logic [1:0][TX_PAGE_BITS-1:0]  link_read_page;
  logic [1:0][TX_PAGE_BITS-1:0]  link_read_next;
  logic [1:0]                    read_valid;
  logic [1:0][TX_PAGE_BITS-1:0]  read_page;
  logic [1:0][3:0]               read_word;
  logic [1:0]                    read_grant;
  logic [1:0]                    data_valid;
  logic [1:0][127:0]             data;
  logic                          event_tx_frames;
  logic                          event_tx_bad_requests;
  logic                          event_tx_ring_timeouts;

  // USB4 ports
  logic [1:0]       usb_tx_valid;
  logic [1:0][63:0] usb_tx_data;
  logic [1:0]       usb_tx_last;
  logic [1:0][3:0]  usb_tx_ring;
  logic [1:0]       credit_valid = '0;
  logic [1:0][3:0]  credit_ring = '0;
  logic [1:0]       event_frames;
  logic [1:0]       event_fragments;

  tx_ingest ingest (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .core_config            (core_config),
    .beat_valid             (beat_valid),
    .beat                   (beat),
    .beat_ready             (beat_ready),
    .host_in_reset          (host_in_reset),
    .stage_write_valid      (stage_write_valid),
    .stage_write_page       (stage_write_page),
    .stage_write_word       (stage_write_word),
    .stage_write_data       (stage_write_data),
    .stage_write_ready      (stage_write_ready),
    .stage_write_pending    (stage_write_pending),
    .stage_write_issue      (stage_write_issue),
    .link_write_valid       (link_write_valid),
    .link_write_page        (link_write_page),
    .link_write_next        (link_write_next),
    .frame_valid            (frame_valid),
    .frame                  (frame),
    .page_free_valid        (page_free_valid),
    .page_free_page         (page_free_page),
    .frame_retired          (frame_retired),
    .frame_discarded        (frame_discarded),
    .ring_timed_out         (ring_timed_out),
    .event_tx_frames        (event_tx_frames),
    .event_tx_bad_requests  (event_tx_bad_requests),
    .event_tx_ring_timeouts (event_tx_ring_timeouts)
  );

  staging_buffer staging (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_valid      (stage_write_valid),
    .write_page       (stage_write_page),
    .write_word       (stage_write_word),
    .write_data       (stage_write_data),
    .write_ready      (stage_write_ready),
    .write_pending    (stage_write_pending),
    .write_issue      (stage_write_issue),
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

  for (genvar p = 0; p < 2; p++) begin : g_port
    tx_fragmenter fragmenter (
      .clk                 (clk),
      .rst_n               (rst_n),
      .core_config         (core_config),
      .frame_valid         (frame_valid[p]),
      .frame               (frame),
      .frame_retired       (frame_retired[p]),
      .frame_discarded     (frame_discarded[p]),
      .page_free_valid     (page_free_valid[p]),
      .page_free_page      (page_free_page[p]),
      .ring_timed_out      (ring_timed_out[p]),
      .read_valid          (read_valid[p]),
      .read_page           (read_page[p]),
      .read_word           (read_word[p]),
      .read_grant          (read_grant[p]),
      .data_valid          (data_valid[p]),
      .data                (data[p]),
      .link_read_page      (link_read_page[p]),
      .link_read_next      (link_read_next[p]),
      .usb_tx_valid        (usb_tx_valid[p]),
      .usb_tx_data         (usb_tx_data[p]),
      .usb_tx_last         (usb_tx_last[p]),
      .usb_tx_ring         (usb_tx_ring[p]),
      .usb_tx_credit_valid (credit_valid[p]),
      .usb_tx_credit_ring  (credit_ring[p]),
      .event_frames        (event_frames[p]),
      .event_fragments     (event_fragments[p])
    );
  end

  int errors = 0;

  // ---------------------------------------------------------------------------
  // reference frames
  // ---------------------------------------------------------------------------

  typedef byte unsigned bytes_t[$];

  localparam int PREFILL_ZERO = 0;
  localparam int PREFILL_RANDOM = 1;
  localparam int PREFILL_PSEUDO = 2;

  function automatic int unsigned fold(int unsigned sum);
    while (sum > 32'hffff) begin
      sum = (sum & 32'hffff) + (sum >> 16);
    end
    return sum;
  endfunction

  function automatic int unsigned sum_words(bytes_t f, int first, int last_plus_one);
    int unsigned sum = 0;
    for (int i = first; i < last_plus_one; i += 2) begin
      sum += {f[i], (i + 1 < last_plus_one) ? f[i + 1] : 8'd0};
    end
    return sum;
  endfunction

  // Builds an Ethernet II frame with IPv4 (ihl words) or IPv6 and TCP or UDP,
  // and returns the checksum position, or -1 for a frame with no L4 header.
  function automatic int build_ip(ref bytes_t f, input bit ipv6, input bit udp, input int ihl,
                                  input int payload, input int prefill, input bit zero_result,
                                  input bit fragmented);
    int l4_start;
    int l4_length;
    int position;
    int ip_end;
    int unsigned pseudo;
    f.delete();
    for (int i = 0; i < 12; i++) f.push_back(byte'($urandom()));
    f.push_back(ipv6 ? 8'h86 : 8'h08);
    f.push_back(ipv6 ? 8'hdd : 8'h00);
    l4_length = (udp ? 8 : 20) + payload;
    if (ipv6) begin
      f.push_back(8'h60); f.push_back(8'h00); f.push_back(8'h00); f.push_back(8'h00);
      f.push_back(8'(l4_length >> 8)); f.push_back(8'(l4_length));
      f.push_back(udp ? 8'd17 : 8'd6); f.push_back(8'd64);
      for (int i = 0; i < 32; i++) f.push_back(byte'($urandom()));
      l4_start = 54;
    end else begin
      f.push_back(8'(8'h40 | ihl)); f.push_back(8'h00);
      f.push_back(8'((4*ihl + l4_length) >> 8)); f.push_back(8'(4*ihl + l4_length));
      f.push_back(8'h12); f.push_back(8'h34);
      f.push_back(fragmented ? 8'h20 : 8'h40); f.push_back(8'h00);
      f.push_back(8'd64); f.push_back(udp ? 8'd17 : 8'd6);
      f.push_back(8'h00); f.push_back(8'h00);
      for (int i = 0; i < 8; i++) f.push_back(byte'($urandom()));
      for (int i = 20; i < 4*ihl; i++) f.push_back(8'h01);
      l4_start = 14 + 4*ihl;
    end
    for (int i = 0; i < l4_length; i++) f.push_back(byte'($urandom()));
    if (udp) begin
      f[l4_start + 4] = 8'(l4_length >> 8);
      f[l4_start + 5] = 8'(l4_length);
    end
    ip_end = l4_start + l4_length;
    // Ethernet padding, outside the sum
    while (f.size() < 60) f.push_back(8'hab);
    position = l4_start + (udp ? 6 : 16);
    pseudo = (ipv6 ? sum_words(f, 22, 54) : sum_words(f, 26, 34)) + (udp ? 17 : 6) + l4_length;
    if (zero_result) begin
      int unsigned partial;
      f[position] = 0; f[position + 1] = 0;
      f[l4_start + (udp ? 8 : 20)] = 0; f[l4_start + (udp ? 8 : 20) + 1] = 0;
      // the complement of the partial sum makes the whole sum 0xffff and the result zero
      partial = (~fold(pseudo + sum_words(f, l4_start, ip_end))) & 32'hffff;
      f[l4_start + (udp ? 8 : 20)] = 8'(partial >> 8);
      f[l4_start + (udp ? 8 : 20) + 1] = 8'(partial);
    end
    case (prefill)
      PREFILL_ZERO: begin
        f[position] = 0; f[position + 1] = 0;
      end
      PREFILL_RANDOM: begin
        f[position] = byte'($urandom()); f[position + 1] = byte'($urandom());
      end
      default: begin
        f[position] = 8'(fold(pseudo) >> 8); f[position + 1] = 8'(fold(pseudo));
      end
    endcase
    return position;
  endfunction

  // the frame as it must leave, with the checksum in place
  function automatic bytes_t with_checksum(bytes_t f, bit ipv6, bit udp, int ihl);
    bytes_t out = f;
    int l4_start = ipv6 ? 54 : 14 + 4*ihl;
    int l4_length = ipv6 ? {f[18], f[19]} : {f[16], f[17]} - 4*ihl;
    int position = l4_start + (udp ? 6 : 16);
    int unsigned sum;
    int unsigned result;
    out[position] = 0; out[position + 1] = 0;
    sum = (ipv6 ? sum_words(out, 22, 54) : sum_words(out, 26, 34)) + (udp ? 17 : 6) + l4_length
          + sum_words(out, l4_start, l4_start + l4_length);
    result = (~fold(sum)) & 32'hffff;
    if (udp && result == 0) begin
      result = 32'hffff;
      zero_udp_seen++;
    end
    if (break_check) result ^= 1;
    out[position] = 8'(result >> 8); out[position + 1] = 8'(result);
    return out;
  endfunction

  // ---------------------------------------------------------------------------
  // expected frames, keyed by ring and frame ID
  // ---------------------------------------------------------------------------

  typedef struct {
    bytes_t bytes;
    bit     port;
    bit     may_drop;
  } expected_t;

  expected_t expected[int];
  int        ring_next_id[16];
  int        frames_dropped = 0;
  int        bad_requests = 0;
  int        ring_timeouts = 0;
  int        frames_done = 0;
  int        zero_udp_seen = 0;

  function automatic int key(int ring, int id);
    return (ring << 16) | id;
  endfunction

  // ---------------------------------------------------------------------------
  // host side driver
  // ---------------------------------------------------------------------------

  // A send that waits for ready longer than stall_limit cycles (0 for no limit) gives up
  // and sets stalled.
  int stall_limit = 0;
  bit stalled = 1'b0;

  // hold_valid leaves the last beat's valid up, so that the next frame follows in the next cycle
  task automatic send(bytes_t f, bit port, int ring, bit request, bytes_t out, bit may_drop = 1'b0,
                      bit hold_valid = 1'b0);
    int beats = (f.size() + 15) / 16;
    int waited;
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      beat_valid = 1'b1;
      beat.last = b == beats - 1;
      beat.bytes = (b == beats - 1) ? 5'(f.size() - 16*b) : 5'd16;
      beat.user = {2'b00, request, 4'(ring), port};
      for (int i = 0; i < 16; i++) begin
        beat.data[8*i +: 8] = (16*b + i < f.size()) ? f[16*b + i] : 8'h5a;
      end
      #1;
      waited = 0;
      while (!beat_ready) begin
        @(negedge clk);
        #1;
        waited++;
        if (stall_limit > 0 && waited > stall_limit) begin
          stalled = 1'b1;
          beat_valid = 1'b0;
          return;
        end
      end
      if (b == 0) begin
        if (ingest.take_frame) begin
          expected_t e;
          if (ingest.id_now != 16'(ring_next_id[ring])) begin
            $display("ERROR: ring %0d frame ID %0d, expected %0d", ring, ingest.id_now, ring_next_id[ring]);
            errors++;
          end
          e.bytes = out;
          e.port = port;
          e.may_drop = may_drop;
          expected[key(ring, ring_next_id[ring])] = e;
          ring_next_id[ring]++;
        end else if (ingest.drop_frame) begin
          frames_dropped++;
          if (!may_drop) begin
            $display("ERROR: frame on port %0d ring %0d dropped at ingest", port, ring);
            errors++;
          end
        end
      end
      @(posedge clk);
    end
    if (!hold_valid) begin
      @(negedge clk);
      beat_valid = 1'b0;
    end
  endtask

  // a TCP or UDP frame whose checksum is requested and inserted
  task automatic send_ip(bit port, int ring, bit ipv6, bit udp, int ihl, int payload, int prefill,
                         bit zero_result = 1'b0);
    bytes_t f;
    void'(build_ip(f, ipv6, udp, ihl, payload, prefill, zero_result, 1'b0));
    send(f, port, ring, 1'b1, with_checksum(f, ipv6, udp, ihl));
  endtask

  // a frame that leaves unchanged
  task automatic send_plain(bit port, int ring, int length, bit request, bit may_drop = 1'b0,
                            bit hold_valid = 1'b0);
    bytes_t f;
    for (int i = 0; i < length; i++) f.push_back(byte'($urandom()));
    if (length > 13) begin
      f[12] = 8'h88; f[13] = 8'hb5;
    end
    send(f, port, ring, request, f, may_drop, hold_valid);
  endtask

  // a frame behind one 802.1Q tag, checksum requested; the tag leaves the L4 sum alone
  task automatic send_tagged(bit port, int ring, bit ipv6, bit udp, int payload, bit inner_ip = 1'b1);
    bytes_t f;
    bytes_t out;
    void'(build_ip(f, ipv6, udp, 5, payload, PREFILL_RANDOM, 1'b0, 1'b0));
    out = inner_ip ? with_checksum(f, ipv6, udp, 5) : f;
    if (!inner_ip) begin
      f[12] = 8'h88;
      f[13] = 8'hb5;
      out = f;
    end
    foreach (tag_bytes[i]) begin
      f.insert(12 + i, tag_bytes[i]);
      out.insert(12 + i, tag_bytes[i]);
    end
    send(f, port, ring, 1'b1, out);
  endtask

  byte unsigned tag_bytes[4] = '{8'h81, 8'h00, 8'h20, 8'h07};

  // beats that a frame of the given length takes on its port
  function automatic int port_beats(int length, int size);
    int beats = 0;
    for (int offset = 0; offset < length; offset += size) begin
      beats += 1 + ((length - offset < size ? length - offset : size) + 7) / 8;
    end
    return beats;
  endfunction

  // ---------------------------------------------------------------------------
  // credits
  // ---------------------------------------------------------------------------

  // credits left to grant on each ring, or -1 for no limit
  int budget[2][16];
  int credit_turn[2] = '{0, 7};

  initial begin
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 16; r++) begin
        budget[p][r] = -1;
      end
    end
  end

  always @(negedge clk) begin
    int r;
    for (int p = 0; p < 2; p++) begin
      credit_valid[p] = 1'b0;
      for (int n = 0; n < 16; n++) begin
        r = (credit_turn[p] + n) % 16;
        if (!credit_valid[p] && budget[p][r] != 0 && rst_n) begin
          credit_valid[p] = 1'b1;
          credit_ring[p] = 4'(r);
          credit_turn[p] = r + 1;
          if (budget[p][r] > 0) begin
            budget[p][r]--;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // USB4 side checker
  // ---------------------------------------------------------------------------

  typedef struct {
    byte unsigned bytes[8192];
    bit           seen[64];
    int           received;
    int           count;
    int           length;
    int           port;
  } assembly_t;

  assembly_t assembly[int];
  fragment_header_t header [2];
  bit               in_fragment [2] = '{0, 0};
  int               payload_seen [2];
  byte unsigned     payload [2][$];
  int               fragments_sent [2] = '{0, 0};
  longint           busy_cycles [2] = '{0, 0};
  bit               measuring = 1'b0;
  longint           measured_cycles = 0;

  task automatic fragment_done(int p);
    fragment_header_t h = header[p];
    int k = key(h.ring, h.frame_id);
    int offset;
    int size = {core_config.tx_fragment_size[8:3], 3'b000};
    if (!assembly.exists(k)) begin
      assembly[k].received = 0;
      assembly[k].count = h.count;
      assembly[k].length = h.frame_length;
      assembly[k].port = p;
    end
    if (assembly[k].count != h.count || assembly[k].length != h.frame_length || assembly[k].port != p) begin
      $display("ERROR: fragment of ring %0d frame %0d disagrees with its frame (port %0d)", h.ring, h.frame_id, p);
      errors++;
    end
    if (assembly[k].seen[h.index]) begin
      $display("ERROR: fragment %0d of ring %0d frame %0d twice", h.index, h.ring, h.frame_id);
      errors++;
    end
    assembly[k].seen[h.index] = 1'b1;
    assembly[k].received++;
    if (h.index != h.count - 1 && h.payload_length != size) begin
      $display("ERROR: fragment of %0d bytes, size is %0d", h.payload_length, size);
      errors++;
    end
    offset = (h.index == h.count - 1) ? h.frame_length - h.payload_length : h.index * h.payload_length;
    for (int i = 0; i < h.payload_length; i++) begin
      assembly[k].bytes[offset + i] = payload[p][i];
    end
    if (assembly[k].received == h.count) begin
      if (!expected.exists(k)) begin
        $display("ERROR: ring %0d frame %0d was not expected", h.ring, h.frame_id);
        errors++;
      end else begin
        if (expected[k].port != p[0] || expected[k].bytes.size() != h.frame_length) begin
          $display("ERROR: ring %0d frame %0d on port %0d with %0d bytes, expected port %0d and %0d bytes",
                   h.ring, h.frame_id, p, h.frame_length, expected[k].port, expected[k].bytes.size());
          errors++;
        end else begin
          for (int i = 0; i < h.frame_length; i++) begin
            if (assembly[k].bytes[i] != expected[k].bytes[i]) begin
              $display("ERROR: ring %0d frame %0d byte %0d is %02x, expected %02x",
                       h.ring, h.frame_id, i, assembly[k].bytes[i], expected[k].bytes[i]);
              errors++;
              break;
            end
          end
        end
        expected.delete(k);
      end
      assembly.delete(k);
      frames_done++;
    end
  endtask

  // full-rate window: both ports between 10% and 90% of the beats they must send
  longint window_total [2] = '{0, 0};
  longint window_sent [2] = '{0, 0};
  longint window_busy [2] = '{0, 0};
  longint window_cycles = 0;

  always @(posedge clk) begin
    if (window_total[0] > 0 && window_total[1] > 0) begin
      if (window_sent[0] * 10 >= window_total[0] && window_sent[1] * 10 >= window_total[1]
          && window_sent[0] * 10 < window_total[0] * 9 && window_sent[1] * 10 < window_total[1] * 9) begin
        window_cycles++;
        for (int p = 0; p < 2; p++) begin
          if (usb_tx_valid[p]) window_busy[p]++;
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (usb_tx_valid[p]) window_sent[p]++;
      end
    end
  end

  always @(posedge clk) begin
    if (event_tx_bad_requests) bad_requests++;
    if (event_tx_ring_timeouts) ring_timeouts++;
    if (measuring) measured_cycles++;
    for (int p = 0; p < 2; p++) begin
      if (measuring && usb_tx_valid[p]) busy_cycles[p]++;
      if (usb_tx_valid[p]) begin
        if (!in_fragment[p]) begin
          header[p] = fragment_header_t'(usb_tx_data[p]);
          in_fragment[p] = 1'b1;
          payload[p].delete();
          payload_seen[p] = 0;
          fragments_sent[p]++;
          if (header[p].reserved != 0 || header[p].ring != usb_tx_ring[p] || usb_tx_last[p]) begin
            $display("ERROR: bad header beat on port %0d: %016x", p, usb_tx_data[p]);
            errors++;
          end
        end else begin
          for (int i = 0; i < 8; i++) begin
            payload[p].push_back(usb_tx_data[p][8*i +: 8]);
          end
          payload_seen[p]++;
          if (usb_tx_last[p] != (payload_seen[p] == (header[p].payload_length + 7) / 8)) begin
            $display("ERROR: last flag on port %0d at beat %0d of a %0d-byte fragment",
                     p, payload_seen[p], header[p].payload_length);
            errors++;
          end
          if (usb_tx_last[p]) begin
            in_fragment[p] = 1'b0;
            fragment_done(p);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // tests
  // ---------------------------------------------------------------------------

  // free pages in the search pool and on offer, or -1 when one is counted twice
  function automatic int pages_free();
    logic [TX_PAGES-1:0] pages = ingest.free_pages | ingest.returned;
    int total = $countones(pages);
    for (int k = 0; k < int'(ingest.offer_count); k++) begin
      if (pages[ingest.offer_page[k]]) return -1;
      pages[ingest.offer_page[k]] = 1'b1;
      total++;
    end
    return total;
  endfunction

  task automatic wait_idle(int limit = 200000);
    int quiet = 0;
    int cycles = 0;
    while (quiet < 300 && cycles < limit) begin
      @(posedge clk);
      cycles++;
      quiet = (usb_tx_valid != 0 || beat_valid || stage_write_valid) ? 0 : quiet + 1;
    end
  endtask

  function automatic int expected_left(bit count_droppable);
    int n = 0;
    foreach (expected[k]) begin
      if (count_droppable || !expected[k].may_drop) n++;
    end
    return n;
  endfunction

  initial begin
    int bad_before;
    int timeouts_before;
    int done_before;
    break_check = $test$plusargs("break_check");
    core_config = CONFIG_RESET;
    core_config.tx_fragment_size = 9'd136;
    core_config.tx_ring_timeout = 8'd0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    // checksums on IPv4 and IPv6, TCP and UDP, with 136-byte fragments
    send_ip(0, 1, 0, 0, 5, 1000, PREFILL_ZERO);
    send_ip(1, 2, 0, 1, 5, 333, PREFILL_PSEUDO);
    send_ip(0, 3, 0, 1, 6, 200, PREFILL_RANDOM, 1'b1);
    send_ip(1, 4, 1, 0, 0, 1500, PREFILL_RANDOM);
    send_ip(0, 5, 1, 1, 0, 77, PREFILL_PSEUDO, 1'b1);
    send_ip(1, 6, 1, 1, 0, 8000, PREFILL_ZERO);
    send_ip(0, 7, 0, 0, 5, 8, PREFILL_PSEUDO);
    send_ip(1, 8, 0, 1, 5, 2, PREFILL_RANDOM);
    send_ip(0, 9, 1, 0, 0, 8192 - 74, PREFILL_ZERO);
    send_ip(1, 10, 0, 0, 15, 50, PREFILL_RANDOM);
    // requests that cannot be served leave the frame unchanged and are counted
    bad_before = bad_requests;
    send_plain(0, 11, 300, 1'b1);
    begin
      bytes_t f;
      void'(build_ip(f, 1'b0, 1'b1, 5, 100, PREFILL_RANDOM, 1'b0, 1'b1));
      send(f, 1, 12, 1'b1, f);
    end
    send_plain(1, 13, 1, 1'b0);
    send_plain(0, 14, 17, 1'b1);
    wait_idle();
    if (bad_requests - bad_before != 3) begin
      $display("ERROR: %0d bad requests counted, expected 3", bad_requests - bad_before);
      errors++;
    end
    if (zero_udp_seen != 2) begin
      $display("ERROR: %0d UDP frames with a zero result, expected 2", zero_udp_seen);
      errors++;
    end
    $display("checksums: %0d frames done, %0d left", frames_done, expected_left(1'b1));

    // checksums behind one 802.1Q tag, and a tagged frame without IP, which is counted
    bad_before = bad_requests;
    send_tagged(0, 1, 0, 0, 900);
    send_tagged(1, 2, 0, 1, 300);
    send_tagged(0, 3, 1, 0, 1200);
    send_tagged(1, 4, 1, 1, 40);
    send_tagged(0, 5, 0, 0, 100, 1'b0);
    wait_idle();
    if (bad_requests - bad_before != 1) begin
      $display("ERROR: %0d bad requests counted on tagged frames, expected 1", bad_requests - bad_before);
      errors++;
    end
    $display("802.1Q: %0d frames done, %0d left", frames_done, expected_left(1'b1));

    // frames on one ring from both ports take distinct IDs
    core_config.tx_fragment_size = 9'd200;
    for (int n = 0; n < 12; n++) begin
      send_ip(n[0], 2, n[1], n[2], 5, 100 + 37*n, PREFILL_ZERO);
    end
    wait_idle();
    $display("one ring on both ports: %0d frames done, %0d left", frames_done, expected_left(1'b1));

    // single-beat frames of one ring in consecutive cycles take consecutive IDs
    for (int n = 0; n < 8; n++) begin
      send_plain(n[0], 5, 16, 1'b0, 1'b0, n != 7);
    end
    wait_idle();
    $display("one ring, back to back: %0d frames done, %0d left", frames_done, expected_left(1'b1));

    // Ring 3 of port 0 gets one credit after a reset. Its 3000-byte frame sends
    // one fragment and waits, while ring 5 and port 1 go on around it.
    rst_n <= 1'b0;
    budget[0][3] = 1;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    foreach (ring_next_id[r]) ring_next_id[r] = 0;
    core_config.tx_fragment_size = 9'd256;
    core_config.tx_ring_timeout = 8'd0;
    repeat (40) @(posedge clk);
    done_before = frames_done;
    send_plain(0, 3, 3000, 1'b0, 1'b1);
    for (int n = 0; n < 6; n++) begin
      send_ip(0, 5, 0, 1, 5, 600, PREFILL_ZERO);
      send_ip(1, 3, 1, 0, 0, 900, PREFILL_ZERO);
    end
    repeat (1500) @(posedge clk);
    if (frames_done - done_before != 12) begin
      $display("ERROR: %0d of the 12 frames on other rings and ports done while ring 3 waits", frames_done - done_before);
      errors++;
    end
    if (assembly.size() != 1 || expected_left(1'b1) != 1) begin
      $display("ERROR: one fragment of the ring 3 frame should be out and the frame waiting");
      errors++;
    end

    // An 8 KB frame on ring 3 then fills port 0's share and stops the host
    // stream, until the timeout discards ring 3's staged frames. Ring 3's
    // next frame is dropped on arrival, and a credit ends the timeout.
    timeouts_before = ring_timeouts;
    done_before = frames_done;
    // The ring has waited about two ticks already, so eight leave time for
    // the 8 KB frame to be staged before the timeout.
    core_config.tx_ring_timeout = 8'd8;
    send_plain(0, 3, 8192, 1'b0, 1'b1);
    for (int n = 0; n < 4; n++) begin
      send_ip(0, 5, 0, 0, 5, 700, PREFILL_ZERO);
      send_ip(1, 3, 0, 1, 5, 900, PREFILL_ZERO);
    end
    send_plain(0, 3, 500, 1'b0, 1'b1);
    send_ip(1, 9, 0, 1, 5, 900, PREFILL_ZERO);
    wait_idle();
    if (ring_timeouts - timeouts_before != 3 || frames_dropped != 1) begin
      $display("ERROR: %0d ring timeouts and %0d drops, expected 3 and 1", ring_timeouts - timeouts_before, frames_dropped);
      errors++;
    end
    if (frames_done - done_before != 9) begin
      $display("ERROR: %0d of the 9 frames on other rings and ports done", frames_done - done_before);
      errors++;
    end
    begin
      int droppable[$];
      foreach (expected[k]) begin
        if (expected[k].may_drop) begin
          droppable.push_back(k);
        end
      end
      foreach (droppable[i]) begin
        expected.delete(droppable[i]);
      end
    end
    budget[0][3] = -1;
    repeat (40) @(posedge clk);
    if (ring_timed_out[0][3]) begin
      $display("ERROR: ring 3 still timed out after a credit");
      errors++;
    end
    send_plain(0, 3, 1000, 1'b0);
    wait_idle();
    $display("ring timeout: %0d frames done, %0d timeouts, %0d left", frames_done, ring_timeouts - timeouts_before,
             expected_left(1'b1));

    // A core reset cuts traffic at every few cycles of a transfer. The frames that it cut
    // are lost, and frames sent in the first cycle after release go out whole.
    core_config.tx_fragment_size = 9'd136;
    for (int offset = 0; offset < 90; offset += 3) begin
      fork
        begin
          send_plain(0, 1, 700, 1'b0, 1'b1);
          send_ip(1, 2, 0, 1, 5, 400, PREFILL_ZERO);
        end
        repeat (offset) @(posedge clk);
      join_any
      disable fork;
      @(negedge clk);
      beat_valid = 1'b0;
      rst_n = 1'b0;
      repeat (26) @(posedge clk);
      expected.delete();
      assembly.delete();
      in_fragment = '{0, 0};
      foreach (ring_next_id[r]) ring_next_id[r] = 0;
      @(negedge clk);
      rst_n = 1'b1;
      done_before = frames_done;
      send_ip(0, 3, 0, 0, 5, 300, PREFILL_ZERO);
      send_plain(1, 4, 500, 1'b0);
      wait_idle();
      if (frames_done - done_before != 2 || expected_left(1'b1) != 0) begin
        $display("ERROR: after a reset %0d cycles into a transfer, %0d of 2 frames done", offset,
                 frames_done - done_before);
        errors++;
      end
      if (pages_free() != TX_PAGES || g_port[0].fragmenter.slot_valid != '0 || g_port[1].fragmenter.slot_valid != '0) begin
        $display("ERROR: pages or slots still held after the frames that followed a reset");
        errors++;
      end
    end
    $display("core reset in mid-traffic: %0d frames done", frames_done);

    // A host reset cuts the frame in ingest at every few cycles, and its pages come back.
    for (int offset = 0; offset < 60; offset += 4) begin
      fork
        begin
          send_plain(0, 7, 600, 1'b0, 1'b1);
          send_plain(1, 8, 600, 1'b0, 1'b1);
        end
        repeat (offset) @(posedge clk);
      join_any
      disable fork;
      @(negedge clk);
      beat_valid = 1'b0;
      host_in_reset = 1'b1;
      repeat (5) @(posedge clk);
      @(negedge clk);
      host_in_reset = 1'b0;
      done_before = frames_done;
      send_plain(0, 9, 300, 1'b0);
      send_plain(1, 10, 300, 1'b0);
      wait_idle();
      if (expected_left(1'b0) != 0) begin
        $display("ERROR: after a host reset %0d cycles into a transfer, %0d frames missing", offset, expected_left(1'b0));
        errors++;
      end
      foreach (expected[k]) expected.delete(k);
      if (pages_free() != TX_PAGES || ingest.pages_held != '0 || ingest.frames_held != '0) begin
        $display("ERROR: pages or frames still held after a host reset %0d cycles into a transfer", offset);
        errors++;
      end
    end
    $display("host reset in mid-frame: %0d frames done", frames_done);

    // sustained rate with 128-byte fragments, frames alternating between ports
    core_config.tx_fragment_size = 9'd128;
    core_config.tx_ring_timeout = 8'd0;
    fork
      for (int n = 0; n < 40; n++) begin
        send_ip(n[0], n % 16, 0, 0, 5, 1446, PREFILL_ZERO);
        if (n == 6) measuring = 1'b1;
        if (n == 34) measuring = 1'b0;
      end
    join
    wait_idle();
    $display("rate: port 0 busy %0d of %0d cycles (%0d%%), port 1 busy %0d (%0d%%)",
             busy_cycles[0], measured_cycles, 100 * busy_cycles[0] / measured_cycles,
             busy_cycles[1], 100 * busy_cycles[1] / measured_cycles);
    if (busy_cycles[0] * 100 < measured_cycles * 99 || busy_cycles[1] * 100 < measured_cycles * 99) begin
      $display("ERROR: a port was idle more than 1%% of the window");
      errors++;
    end

    // One port alone with 128-byte frames keeps its frame slots busy enough to send
    // in every cycle. We also print the rate of 64-byte frames, which no figure covers.
    for (int length = 64; length <= 128; length += 64) begin
      busy_cycles = '{0, 0};
      measured_cycles = 0;
      fork
        for (int n = 0; n < 60; n++) begin
          send_plain(0, n % 16, length, 1'b0);
          if (n == 10) measuring = 1'b1;
          if (n == 50) measuring = 1'b0;
        end
      join
      wait_idle();
      $display("one port, %0d-byte frames: busy %0d of %0d cycles (%0d%%)", length, busy_cycles[0], measured_cycles,
               100 * busy_cycles[0] / measured_cycles);
      if (length >= 128 && busy_cycles[0] * 100 < measured_cycles * 99) begin
        $display("ERROR: port 0 was idle more than 1%% of the window");
        errors++;
      end
    end

    // Six small frames on ring 3 of port 0, which has no credit, stay staged while
    // frames on other rings of both ports keep leaving.
    rst_n <= 1'b0;
    budget[0][3] = 0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    foreach (ring_next_id[r]) ring_next_id[r] = 0;
    core_config.tx_fragment_size = 9'd256;
    core_config.tx_ring_timeout = 8'd0;
    repeat (40) @(posedge clk);
    done_before = frames_done;
    stall_limit = 5000;
    for (int n = 0; n < 24 && !stalled; n++) begin
      if (n % 4 == 0) begin
        send_plain(0, 3, 200, 1'b0);
      end else begin
        send_ip(n[0], 4 + n % 5, 0, 0, 5, 900, PREFILL_ZERO);
      end
    end
    stall_limit = 0;
    repeat (2000) @(posedge clk);
    if (frames_done - done_before != 18) begin
      $display("ERROR: %0d of the 18 frames on other rings done while ring 3 holds six frames",
               frames_done - done_before);
      errors++;
    end
    budget[0][3] = -1;
    wait_idle();
    if (stalled || expected_left(1'b1) != 0) begin
      // A stalled host stream leaves a frame cut in ingest, so we start over from a reset.
      rst_n <= 1'b0;
      repeat (10) @(posedge clk);
      rst_n <= 1'b1;
      expected.delete();
      assembly.delete();
      in_fragment = '{0, 0};
      foreach (ring_next_id[r]) ring_next_id[r] = 0;
      stalled = 1'b0;
      repeat (40) @(posedge clk);
    end
    $display("six frames on a ring without credit: %0d frames done, %0d left", frames_done, expected_left(1'b1));

    // Equal frames on both ports, 8 KB pairs among them, keep both ports sending in every
    // cycle of the window, with 136 and 256-byte fragments.
    for (int size = 136; size <= 256; size += 120) begin
      int lengths[10] = '{8192, 8192, 300, 64, 2000, 100, 5000, 700, 1500, 256};
      core_config.tx_fragment_size = 9'(size);
      repeat (20) @(posedge clk);
      window_sent = '{0, 0};
      window_busy = '{0, 0};
      window_cycles = 0;
      window_total[0] = 0;
      foreach (lengths[i]) window_total[0] += port_beats(lengths[i], size);
      window_total[1] = window_total[0];
      for (int n = 0; n < 20; n++) begin
        send_plain(n[0], n % 16, lengths[n / 2], 1'b1, 1'b0, n != 19);
      end
      wait_idle();
      window_total = '{0, 0};
      $display("full rate, %0d-byte fragments: ports busy %0d and %0d of %0d cycles", size, window_busy[0],
               window_busy[1], window_cycles);
      if (window_cycles < 2000 || window_busy[0] != window_cycles || window_busy[1] != window_cycles) begin
        $display("ERROR: a port was idle in the full-rate window");
        errors++;
      end
    end

    // A share below 33 pages acts as 33, so an 8 KB frame still goes out.
    core_config.tx_stage_share0 = 7'd8;
    core_config.tx_stage_share1 = 7'd0;
    done_before = frames_done;
    send_plain(0, 4, 8192, 1'b0);
    send_plain(1, 5, 8192, 1'b0);
    send_plain(0, 6, 8000, 1'b0);
    wait_idle();
    if (frames_done - done_before != 3) begin
      $display("ERROR: %0d of 3 frames of 8 KB done with shares of 8 and 0 pages", frames_done - done_before);
      errors++;
    end
    core_config.tx_stage_share0 = 7'd32;
    core_config.tx_stage_share1 = 7'd32;

    if (expected_left(1'b1) != 0) begin
      $display("ERROR: %0d frames never left", expected_left(1'b1));
      errors++;
    end
    $display("tx_path_tb: %0d frames checked, %0d fragments on port 0, %0d on port 1, %0d errors",
             frames_done, fragments_sent[0], fragments_sent[1], errors);
    if (errors != 0) begin
      $error("FAIL tx_path_tb");
    end else begin
      $display("PASS tx_path_tb");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("tx_path_tb timed out");
    $finish;
  end

endmodule
