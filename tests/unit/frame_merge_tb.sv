// Unit test of frame_merge: context clear, forwarding distances, generations, errors
`timescale 1ps/1ps
module frame_merge_tb;
  import offload_pkg::*;

  logic                       clk = 1'b0;
  logic                       rst_n;
  logic [1:0]                 descriptor_valid;
  merge_descriptor_t [1:0]    descriptor;
  logic [1:0]                 descriptor_ready;
  logic [OPEN_FRAMES-1:0]     entry_open;
  logic                       merge_done;
  logic                       merge_error;
  logic                       merge_complete;
  logic [ENTRY_BITS-1:0]      merge_entry;
  logic                       tag_write_valid;
  logic [PAGE_BITS-1:0]       tag_write_page;
  logic [ENTRY_BITS-1:0]      tag_write_entry;
  logic [5:0]                 tag_write_index;
  logic                       tag_write_port;
  logic                       merge_free_valid;
  logic [PAGE_BITS-1:0]       merge_free_page;
  logic                       merge_free_port;
  logic                       merge_idle;
  logic                       contexts_cleared;
  logic                       completion_valid;
  completion_t                completion;
  logic                       event_length_error;

  int                         errors = 0;
  int                         cycle = 0;
  int                         dones = 0;
  int                         tags = 0;
  int                         frees = 0;
  int                         merge_errors = 0;
  completion_t                completions [$];

  always #500 clk = !clk;

  frame_merge dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .descriptor_valid   (descriptor_valid),
    .descriptor         (descriptor),
    .descriptor_ready   (descriptor_ready),
    .entry_open         (entry_open),
    .merge_done         (merge_done),
    .merge_error        (merge_error),
    .merge_complete     (merge_complete),
    .merge_entry        (merge_entry),
    .tag_write_valid    (tag_write_valid),
    .tag_write_page     (tag_write_page),
    .tag_write_entry    (tag_write_entry),
    .tag_write_index    (tag_write_index),
    .tag_write_port     (tag_write_port),
    .merge_free_valid   (merge_free_valid),
    .merge_free_page    (merge_free_page),
    .merge_free_port    (merge_free_port),
    .merge_idle         (merge_idle),
    .contexts_cleared   (contexts_cleared),
    .completion_valid   (completion_valid),
    .completion         (completion),
    .event_length_error (event_length_error)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      dones <= dones + int'(merge_done);
      tags <= tags + int'(tag_write_valid);
      frees <= frees + int'(merge_free_valid);
      merge_errors <= merge_errors + int'(merge_error);
      if (completion_valid) begin
        completions.push_back(completion);
      end
      if (merge_done && tag_write_valid == merge_free_valid) begin
        $display("ERROR cycle %0d: a merged page is both or neither tagged and freed", cycle);
        errors++;
      end
    end
  end

  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  task automatic tick();
    @(negedge clk);
  endtask

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + 16'(total[16]);
  endfunction

  function automatic merge_descriptor_t fragment(input int entry, input int generation,
                                                 input int index, input int count,
                                                 input int length, input int frame_length,
                                                 input logic [15:0] sum, input logic odd);
    merge_descriptor_t d;
    d = '0;
    d.entry = ENTRY_BITS'(entry);
    d.generation = GEN_BITS'(generation);
    d.ring = 4'd5;
    d.index = 6'(index);
    d.count = 7'(count);
    d.payload_length = 9'(length);
    d.frame_length = 14'(frame_length);
    d.partial_sum = sum;
    d.odd_offset = odd;
    d.page = PAGE_BITS'(index + 8 * entry);
    d.has_page = 1'b1;
    if (index == 0) begin
      d.l4_kind = L4_TCP;
      d.header_adjust = 16'h1234;
      d.ip_end = 14'(frame_length);
    end
    return d;
  endfunction

  // one descriptor on a port, held until taken
  task automatic send(input int p, input merge_descriptor_t d);
    descriptor[p] = d;
    descriptor_valid[p] = 1'b1;
    @(posedge clk);
    while (!descriptor_ready[p]) begin
      @(posedge clk);
    end
    @(negedge clk);
    descriptor_valid[p] = 1'b0;
  endtask

  // a frame of four fragments (three of 100 bytes, 50 last) into one entry, with a gap of
  // idle cycles between descriptors; the expected sum includes the header adjustment
  task automatic frame(input int entry, input int generation, input int gap,
                       output logic [15:0] expected);
    logic [15:0] sums [4];
    int order [4];
    sums = '{16'hff01, 16'h8002, 16'h0ff3, 16'hfffe};
    order = '{2, 0, 3, 1};
    expected = 16'h1234;
    foreach (order[k]) begin
      int i;
      logic odd;
      logic [15:0] part;
      i = order[k];
      // index x 100 is even, and the last starts at 300
      odd = 1'b0;
      part = sums[i];
      expected = ones_add(expected, part);
      send(k % 2, fragment(entry, generation, i, 4, (i == 3) ? 50 : 100, 350, sums[i], odd));
      repeat (gap) tick();
    end
  endtask

  task automatic expect_completion(input int entry, input logic [15:0] expected);
    int waited = 0;
    while (completions.size() == 0 && waited < 8) begin
      tick();
      waited++;
    end
    if (completions.size() == 0) begin
      fail($sformatf("no completion for entry %0d", entry));
      return;
    end
    if (completions[0].entry != ENTRY_BITS'(entry) || completions[0].frame_sum != expected
        || completions[0].count != 7'd4 || completions[0].fragment_length != 9'd100
        || completions[0].frame_length != 14'd350 || completions[0].l4_kind != L4_TCP) begin
      fail($sformatf("completion entry %0d sum %h count %0d length %0d, expected entry %0d sum %h",
                     completions[0].entry, completions[0].frame_sum, completions[0].count,
                     completions[0].fragment_length, entry, expected));
    end
    void'(completions.pop_front());
  endtask

  initial begin
    logic [15:0] expected;
    int waited;

    rst_n = 1'b0;
    descriptor_valid = '0;
    descriptor = '0;
    entry_open = '0;
    repeat (4) tick();
    rst_n = 1'b1;

    // contexts clear after reset before any descriptor is taken
    descriptor[0] = fragment(1, 1, 0, 4, 100, 350, 16'h0001, 1'b0);
    descriptor_valid[0] = 1'b1;
    waited = 0;
    while (!contexts_cleared && waited < 2 * OPEN_FRAMES) begin
      if (descriptor_ready[0]) begin
        fail("descriptor taken before the contexts were cleared");
      end
      tick();
      waited++;
    end
    descriptor_valid[0] = 1'b0;
    if (!contexts_cleared || waited < OPEN_FRAMES - 1) begin
      fail($sformatf("contexts cleared after %0d cycles", waited));
    end
    if (dut.context_low.memory.storage[OPEN_FRAMES - 1] != 64'd0
        || dut.context_high.memory.storage[0] != 64'd0) begin
      fail("a context is not zero after the clear");
    end

    entry_open = '1;

    // same entry at distances 1, 2 and 3 cycles, each a new generation of entry 7
    frame(7, 1, 0, expected);
    expect_completion(7, expected);
    frame(7, 2, 1, expected);
    expect_completion(7, expected);
    frame(7, 3, 2, expected);
    expect_completion(7, expected);

    // a zero context of the matching generation is empty too
    frame(9, 0, 0, expected);
    expect_completion(9, expected);

    // an odd start swaps the partial sum's bytes
    send(0, fragment(11, 1, 0, 2, 101, 201, 16'h1200, 1'b0));
    send(1, fragment(11, 1, 1, 2, 100, 201, 16'h0034, 1'b1));
    expected = ones_add(ones_add(16'h1234, 16'h1200), 16'h3400);
    waited = 0;
    while (completions.size() == 0 && waited < 8) begin
      tick();
      waited++;
    end
    if (completions.size() == 0 || completions[0].frame_sum != expected) begin
      fail("odd-offset fragment not byte-swapped");
    end
    if (completions.size() != 0) begin
      void'(completions.pop_front());
    end

    // a non-last fragment of another length is a length error
    merge_errors = 0;
    send(0, fragment(12, 1, 0, 3, 100, 250, 16'h0001, 1'b0));
    send(1, fragment(12, 1, 1, 3, 90, 250, 16'h0001, 1'b0));
    repeat (4) tick();
    if (merge_errors != 1) begin
      fail("length disagreement not reported");
    end

    // a frame that is not open tags no page and never completes
    entry_open[13] = 1'b0;
    tags = 0;
    send(0, fragment(13, 1, 0, 1, 64, 64, 16'h0001, 1'b0));
    repeat (4) tick();
    if (tags != 0 || completions.size() != 0) begin
      fail("fragment of a frame that is not open was tagged or completed");
    end

    repeat (4) tick();
    if (!merge_idle) begin
      fail("merge not idle after the last descriptor");
    end
    if (errors == 0) begin
      $display("PASS frame_merge_tb");
    end else begin
      $display("FAIL frame_merge_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("FAIL frame_merge_tb: time limit");
    $finish;
  end

endmodule
