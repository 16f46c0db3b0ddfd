// Unit test of frame_match: allocation races, forwarding, late duplicates, timeout, recovery
`timescale 1ps/1ps
module frame_match_tb;
  import offload_pkg::*;

  logic                    clk = 1'b0;
  logic                    rst_n;
  core_config_t            core_config;
  match_request_t [1:0]    request;
  match_response_t [1:0]   response;
  logic                    merge_done;
  logic                    merge_error;
  logic                    merge_complete;
  logic [ENTRY_BITS-1:0]   merge_entry;
  logic                    reader_started_valid;
  logic [ENTRY_BITS-1:0]   reader_started_entry;
  logic                    reader_done_valid;
  logic [ENTRY_BITS-1:0]   reader_done_entry;
  logic                    sweep_valid;
  logic [ENTRY_BITS-1:0]   sweep_entry;
  logic                    sweep_busy;
  logic                    recover_valid;
  logic [OPEN_FRAMES-1:0]  recover_mask;
  logic                    recover_ack;
  logic                    recover_found;
  logic [OPEN_FRAMES-1:0]  entry_open;
  logic [OPEN_FRAMES-1:0]  entry_discard;
  logic                    event_timeout;

  int                      errors = 0;
  int                      cycle = 0;
  int                      timeouts = 0;
  int                      sweeps [$];
  match_response_t         responses [2][$];

  always #500 clk = !clk;

  frame_match dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (1'b0),
    .core_config          (core_config),
    .match_request        (request),
    .match_response       (response),
    .merge_done           (merge_done),
    .merge_error          (merge_error),
    .merge_complete       (merge_complete),
    .merge_entry          (merge_entry),
    .reader_started_valid (reader_started_valid),
    .reader_started_entry (reader_started_entry),
    .reader_done_valid    (reader_done_valid),
    .reader_done_entry    (reader_done_entry),
    .sweep_valid          (sweep_valid),
    .sweep_entry          (sweep_entry),
    .sweep_busy           (sweep_busy),
    .recover_valid        (recover_valid),
    .recover_mask         (recover_mask),
    .recover_ack          (recover_ack),
    .recover_found        (recover_found),
    .entry_open           (entry_open),
    .entry_discard        (entry_discard),
    .event_timeout        (event_timeout)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < 2; p++) begin
      if (rst_n && response[p].valid) begin
        responses[p].push_back(response[p]);
      end
    end
    if (rst_n && event_timeout) begin
      timeouts <= timeouts + 1;
    end
    if (rst_n && sweep_valid) begin
      sweeps.push_back(int'(sweep_entry));
    end
  end

  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // inputs change on the falling edge, as if from registers
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic set_header(input int p, input logic [15:0] id, input int index, input int count);
    request[p].valid = 1'b1;
    request[p].ring = 4'd3;
    request[p].frame_id = id;
    request[p].index = 6'(index);
    request[p].count = 7'(count);
    request[p].payload_length = 9'd128;
    request[p].frame_length = 14'(128 * count);
  endtask

  task automatic clear_headers();
    request[0].valid = 1'b0;
    request[1].valid = 1'b0;
  endtask

  task automatic header(input int p, input logic [15:0] id, input int index, input int count);
    set_header(p, id, index, count);
    tick();
    clear_headers();
  endtask

  task automatic expect_response(input int p, input logic [1:0] action,
                                 output int entry, output int generation);
    int waited = 0;
    while (responses[p].size() == 0 && waited < 10) begin
      tick();
      waited++;
    end
    if (responses[p].size() == 0) begin
      fail($sformatf("no response on port %0d", p));
      entry = -1;
      generation = -1;
      return;
    end
    entry = int'(responses[p][0].entry);
    generation = int'(responses[p][0].generation);
    if (responses[p][0].action != action) begin
      fail($sformatf("port %0d action %0d, expected %0d", p, responses[p][0].action, action));
    end
    void'(responses[p].pop_front());
  endtask

  // the count flag of the next response on a port, looked at before expect_response takes it
  task automatic expect_agrees(input int p, input logic agrees, input string what);
    int waited = 0;
    while (responses[p].size() == 0 && waited < 10) begin
      tick();
      waited++;
    end
    if (responses[p].size() == 0) begin
      fail($sformatf("no response on port %0d for %s", p, what));
    end else if (responses[p][0].count_agrees != agrees) begin
      fail($sformatf("%s: count flag %0d on port %0d, expected %0d", what,
                     responses[p][0].count_agrees, p, agrees));
    end
  endtask

  task automatic pulse_merge(input int entry, input logic complete);
    merge_done = 1'b1;
    merge_complete = complete;
    merge_entry = ENTRY_BITS'(entry);
    tick();
    merge_done = 1'b0;
    merge_complete = 1'b0;
  endtask

  task automatic pulse_reader_done(input int entry);
    reader_done_valid = 1'b1;
    reader_done_entry = ENTRY_BITS'(entry);
    tick();
    reader_done_valid = 1'b0;
  endtask

  task automatic wait_free(input int entry);
    int waited = 0;
    while ((entry_open[entry] || entry_discard[entry] || dut.complete_q[entry]) && waited < 20) begin
      tick();
      waited++;
    end
    if (waited == 20) begin
      fail($sformatf("entry %0d does not retire", entry));
    end
  endtask

  // a frame of two fragments on both ports, merged and completed
  task automatic complete_frame(input logic [15:0] id, output int entry);
    int e1;
    int g;
    set_header(0, id, 0, 2);
    set_header(1, id, 1, 2);
    tick();
    clear_headers();
    expect_response(0, MATCH_ACCEPT, entry, g);
    expect_response(1, MATCH_ACCEPT, e1, g);
    if (e1 != entry) begin
      fail("fragments of one frame in two entries");
    end
    pulse_merge(entry, 1'b0);
    pulse_merge(entry, 1'b1);
    if (!dut.complete_q[entry]) begin
      fail("frame not complete after its merges");
    end
  endtask

  initial begin
    int e0;
    int e1;
    int g0;
    int g1;
    int waited;

    rst_n = 1'b0;
    core_config = CONFIG_RESET;
    request = '0;
    merge_done = 1'b0;
    merge_error = 1'b0;
    merge_complete = 1'b0;
    merge_entry = '0;
    reader_started_valid = 1'b0;
    reader_started_entry = '0;
    reader_done_valid = 1'b0;
    reader_done_entry = '0;
    sweep_busy = 1'b0;
    recover_valid = 1'b0;
    recover_mask = '0;
    repeat (4) tick();
    rst_n = 1'b1;
    tick();

    // both ports, one new key, one cycle, different indexes: one entry
    set_header(0, 16'h0100, 0, 4);
    set_header(1, 16'h0100, 1, 4);
    tick();
    clear_headers();
    expect_agrees(0, 1'b1, "allocating header");
    expect_response(0, MATCH_ACCEPT, e0, g0);
    expect_agrees(1, 1'b1, "header joining a same-cycle allocation");
    expect_response(1, MATCH_ACCEPT, e1, g1);
    if (e0 != e1 || g0 != g1) begin
      fail("same-cycle headers of one key in two entries");
    end
    if ($countones(entry_open) != 1) begin
      fail("same-cycle headers opened more than one entry");
    end
    pulse_merge(e0, 1'b0);
    pulse_merge(e0, 1'b0);

    // both ports, one new key, one cycle, same index: the second is a duplicate
    set_header(0, 16'h0200, 2, 4);
    set_header(1, 16'h0200, 2, 4);
    tick();
    clear_headers();
    expect_response(0, MATCH_ACCEPT, e0, g0);
    expect_response(1, MATCH_DUPLICATE, e1, g1);
    if (e0 != e1) begin
      fail("same-cycle duplicate resolved to another entry");
    end
    tick();
    if (!entry_discard[e0]) begin
      fail("same-cycle duplicate did not discard the new frame");
    end
    pulse_merge(e0, 1'b0);

    // consecutive cycles on the two ports: the update stage forwards the allocation
    header(0, 16'h0300, 0, 4);
    header(1, 16'h0300, 1, 4);
    expect_response(0, MATCH_ACCEPT, e0, g0);
    expect_agrees(1, 1'b1, "header joining the previous cycle's allocation");
    expect_response(1, MATCH_ACCEPT, e1, g1);
    if (e0 != e1) begin
      fail("consecutive headers of one key in two entries");
    end
    pulse_merge(e0, 1'b0);
    pulse_merge(e0, 1'b0);

    // an index that the frame has not seen, under another count: accepted, count flag clear
    header(0, 16'h0350, 0, 4);
    tick();
    tick();
    header(1, 16'h0350, 5, 8);
    expect_agrees(0, 1'b1, "first header of a frame");
    expect_response(0, MATCH_ACCEPT, e0, g0);
    expect_agrees(1, 1'b0, "index 5 of count 8 in a frame of count 4");
    expect_response(1, MATCH_ACCEPT, e1, g1);
    pulse_merge(e0, 1'b0);
    pulse_merge(e0, 1'b0);

    // two cycles apart, and a duplicate one cycle behind its original
    header(0, 16'h0400, 0, 4);
    tick();
    header(1, 16'h0400, 1, 4);
    header(0, 16'h0400, 1, 4);
    expect_response(0, MATCH_ACCEPT, e0, g0);
    expect_response(1, MATCH_ACCEPT, e1, g1);
    if (e0 != e1) begin
      fail("headers two cycles apart in two entries");
    end
    expect_response(0, MATCH_DUPLICATE, e1, g1);
    if (e0 != e1) begin
      fail("forwarded duplicate resolved to another entry");
    end
    pulse_merge(e0, 1'b0);
    pulse_merge(e0, 1'b0);

    // late duplicate while the completed frame is still queued: frame to discard
    complete_frame(16'h0500, e0);
    header(0, 16'h0500, 1, 2);
    expect_response(0, MATCH_DUPLICATE, e1, g1);
    tick();
    if (!entry_discard[e0]) begin
      fail("late duplicate of a queued frame did not discard it");
    end
    waited = 0;
    while (sweeps.size() == 0 && waited < 5) begin
      tick();
      waited++;
    end
    if (sweeps.size() == 0 || sweeps[$] != e0) begin
      fail("no sweep for the discarded queued frame");
    end
    pulse_reader_done(e0);
    wait_free(e0);

    // late duplicate in the cycle the reader starts: frame stays complete
    complete_frame(16'h0600, e0);
    set_header(1, 16'h0600, 0, 2);
    tick();
    clear_headers();
    reader_started_valid = 1'b1;
    reader_started_entry = ENTRY_BITS'(e0);
    tick();
    reader_started_valid = 1'b0;
    expect_response(1, MATCH_DUPLICATE, e1, g1);
    if (entry_discard[e0] || !dut.complete_q[e0]) begin
      fail("late duplicate discarded a frame whose reading began in its cycle");
    end
    pulse_reader_done(e0);
    wait_free(e0);

    // late duplicate after the reader started: dropped alone
    complete_frame(16'h0700, e0);
    reader_started_valid = 1'b1;
    reader_started_entry = ENTRY_BITS'(e0);
    tick();
    reader_started_valid = 1'b0;
    repeat (3) tick();
    header(0, 16'h0700, 1, 2);
    expect_response(0, MATCH_DUPLICATE, e1, g1);
    if (entry_discard[e0]) begin
      fail("late duplicate discarded a frame being read");
    end
    pulse_reader_done(e0);
    wait_free(e0);

    // page recovery takes the open frame in the mask
    header(0, 16'h0800, 0, 3);
    expect_response(0, MATCH_ACCEPT, e0, g0);
    pulse_merge(e0, 1'b0);
    recover_mask = '0;
    recover_mask[e0] = 1'b1;
    recover_valid = 1'b1;
    waited = 0;
    while (!recover_ack && waited < 2 * OPEN_FRAMES + 8) begin
      tick();
      waited++;
    end
    recover_valid = 1'b0;
    if (!recover_ack || !recover_found) begin
      fail("recovery not acknowledged with a found entry");
    end
    tick();
    if (!entry_discard[e0]) begin
      fail("recovery did not discard the open frame");
    end

    // timeout: an open frame with a lost fragment goes to discard, late headers are
    // dropped, and the entry retires only when no header for it is in the pipeline
    core_config.rx_timeout = 8'd1;
    header(1, 16'h0900, 0, 2);
    expect_response(1, MATCH_ACCEPT, e0, g0);
    pulse_merge(e0, 1'b0);
    waited = 0;
    while (!entry_discard[e0] && waited < 3 * TIMEOUT_TICK_CYCLES) begin
      tick();
      waited++;
    end
    if (!entry_discard[e0] || !event_timeout) begin
      fail("open frame with a lost fragment did not time out");
    end
    // headers on alternate ports every cycle hold the entry
    for (int i = 0; i < 8; i++) begin
      header(i % 2, 16'h0900, 1, 2);
    end
    for (int i = 0; i < 8; i++) begin
      expect_response(i % 2, MATCH_DISCARDED, e1, g1);
      if (e1 != e0) begin
        fail("late header resolved to another entry");
      end
    end
    // every index has been seen, so the entry retires once the headers stop
    wait_free(e0);
    // a header every third cycle meets the retirement at any phase
    for (int i = 0; i < 6; i++) begin
      header(0, 16'h0900, 0, 2);
      tick();
      tick();
    end
    expect_response(0, MATCH_ACCEPT, e1, g1);
    if (g1 == g0 && e1 == e0) begin
      fail("reopened frame kept the old generation");
    end
    expect_response(0, MATCH_DUPLICATE, e0, g0);
    for (int i = 2; i < 6; i++) begin
      expect_response(0, MATCH_DISCARDED, e0, g0);
    end
    pulse_merge(e1, 1'b0);

    // an open frame with a fragment in flight outlives its age until the merge is done
    header(1, 16'h0A00, 0, 2);
    expect_response(1, MATCH_ACCEPT, e0, g0);
    repeat (3 * TIMEOUT_TICK_CYCLES) tick();
    if (!entry_open[e0]) begin
      fail("open frame timed out with a fragment in flight");
    end
    pulse_merge(e0, 1'b0);
    waited = 0;
    while (!entry_discard[e0] && waited < 2 * OPEN_FRAMES + 4) begin
      tick();
      waited++;
    end
    if (!entry_discard[e0] || !event_timeout) begin
      fail("expired frame did not time out once its fragment was merged");
    end

    // every accepted fragment was merged, so nothing may remain in flight
    repeat (4) tick();
    for (int e = 0; e < OPEN_FRAMES; e++) begin
      if (dut.inflight_q[e] != '0) begin
        fail($sformatf("entry %0d still counts %0d fragments in flight", e, dut.inflight_q[e]));
      end
    end
    if (errors == 0) begin
      $display("PASS frame_match_tb");
    end else begin
      $display("FAIL frame_match_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("FAIL frame_match_tb: time limit");
    $finish;
  end

endmodule
