// Unit test of rx_buffer: bank conflicts at page boundaries under reads, queue depth, data
`timescale 1ps/1ps
module rx_buffer_tb;
  import offload_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #391 clk = !clk;

  logic                       scan_enable = 1'b0;
  logic [1:0]                 push_valid = '0;
  logic [1:0][127:0]          push_data = '0;
  logic [1:0][3:0]            push_word = '0;
  logic [1:0][PAGE_BITS-1:0]  push_page = '0;
  logic [1:0]                 push_page_valid = '0;
  logic [1:0]                 push_second_waiter = '0;
  logic [1:0]                 page_grant_valid = '0;
  logic [1:0][PAGE_BITS-1:0]  page_grant_page = '0;
  logic [1:0]                 read_valid = '0;
  logic [1:0][2:0]            read_bank = '0;
  logic [1:0][7:0]            read_row = '0;
  logic                       read_second_grant;
  logic [RX_BANKS-1:0][127:0] bank_read_data;
  logic [1:0][RX_SEQUENCE_BITS-1:0] push_sequence;
  logic [1:0][RX_SEQUENCE_BITS-1:0] retire_sequence;
  logic [1:0][4:0]            write_backlog;
  logic [1:0]                 write_issue;

  rx_buffer dut (.*);

  int errors = 0;
  bit corrupt = 1'b0;
  int deepest = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // Queue depth: words pushed and not yet issued never exceed the 25 words a port's credits
  // allow, here with one word every two cycles on each port.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < 2; q++) begin
        int depth;
        depth = int'(RX_SEQUENCE_BITS'(push_sequence[q] - retire_sequence[q]));
        if (depth > deepest) begin
          deepest = depth;
        end
        assert (depth <= RX_QUEUE_WORDS)
          else begin
            $error("rx_buffer_tb: queue %0d holds %0d words", q, depth);
            errors++;
          end
      end
    end
  end

  // reference contents of every written word
  logic [127:0] stored [int];

  function automatic int address_key(input int page, input int word);
    return page * 16 + word;
  endfunction

  // Both ports write the last two words of page p and the first two of the page that starts
  // in bank p + 6, so four queued words sit in two banks. The reads meanwhile hammer the same
  // two banks, read 0 always and read 1 whenever its bank is one of them.
  task automatic write_pages(input int port, input int first_page, input int pages);
    for (int n = 0; n < pages; n++) begin
      int page;
      page = (first_page + 6 * n) % 128;
      for (int w = 0; w < 16; w++) begin
        logic [127:0] word;
        word = {$urandom(), $urandom(), $urandom(), $urandom()};
        @(negedge clk);
        push_valid[port] = 1'b1;
        push_data[port] = word;
        push_word[port] = 4'(w);
        push_page[port] = PAGE_BITS'(page);
        push_page_valid[port] = 1'b1;
        stored[address_key(page, w)] = word;
        @(negedge clk);
        push_valid[port] = 1'b0;
      end
    end
  endtask

  bit hammer = 1'b0;
  int denied = 0;

  always @(negedge clk) begin
    if (hammer) begin
      int bank;
      bank = $urandom_range(0, 7);
      read_valid = 2'b11;
      read_bank[0] = 3'(bank);
      read_bank[1] = 3'(bank + 1);
      read_row[0] = 8'($urandom_range(200, 255));
      read_row[1] = 8'($urandom_range(200, 255));
    end
  end

  always @(posedge clk) begin
    if (rst_n && read_valid[1] && !read_second_grant) begin
      denied++;
    end
  end

  // read back one word, two cycles after the request
  task automatic read_word(input int page, input int word, output logic [127:0] data);
    @(negedge clk);
    read_valid = 2'b01;
    read_bank[0] = 3'((page + word) % 8);
    read_row[0] = 8'(page * 2 + word / 8);
    @(negedge clk);
    read_valid = '0;
    @(negedge clk);
    data = bank_read_data[(page + word) % 8];
  endtask

  initial begin
    if ($test$plusargs("corrupt")) begin
      corrupt = 1'b1;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    hammer = 1'b1;
    fork
      write_pages(0, 2, 10);
      write_pages(1, 3, 10);
    join
    repeat (20) @(negedge clk);
    hammer = 1'b0;
    @(negedge clk);
    read_valid = '0;
    repeat (4) @(negedge clk);
    check(push_sequence == retire_sequence, "words left in a write queue");
    check(denied > 0, "the second read was never refused");

    // A fragment pushed without a page waits and takes the page granted later.
    for (int w = 0; w < 16; w++) begin
      logic [127:0] word;
      word = {$urandom(), $urandom(), $urandom(), $urandom()};
      @(negedge clk);
      push_valid[0] = 1'b1;
      push_data[0] = word;
      push_word[0] = 4'(w);
      push_page_valid[0] = 1'b0;
      stored[address_key(100, w)] = word;
      @(negedge clk);
      push_valid[0] = 1'b0;
    end
    repeat (4) @(negedge clk);
    check(retire_sequence[0] == push_sequence[0], "waiting words hold back the retire pointer");
    check(write_backlog[0] == 5'd0, "waiting words counted as writable");
    page_grant_valid[0] = 1'b1;
    page_grant_page[0] = PAGE_BITS'(100);
    @(negedge clk);
    page_grant_valid[0] = 1'b0;
    repeat (30) @(negedge clk);

    // Two fragments wait on port 1, 9 words and then 16, which fills the 25 words. The first
    // grant comes while the second fragment's sixth word is pushed, and must page the first
    // fragment alone.
    for (int w = 0; w < 25; w++) begin
      logic [127:0] word;
      int           page;
      int           index;
      page = (w < 9) ? 101 : 110;
      index = (w < 9) ? w : w - 9;
      word = {$urandom(), $urandom(), $urandom(), $urandom()};
      @(negedge clk);
      push_valid[1] = 1'b1;
      push_data[1] = word;
      push_word[1] = 4'(index);
      push_page_valid[1] = 1'b0;
      push_second_waiter[1] = w >= 9 && w <= 14;
      page_grant_valid[1] = w == 14;
      page_grant_page[1] = PAGE_BITS'(101);
      stored[address_key(page, index)] = word;
      @(negedge clk);
      push_valid[1] = 1'b0;
      page_grant_valid[1] = 1'b0;
      if (w == 13) begin
        check(write_backlog[1] == 5'd0, "two waiting fragments counted as writable");
      end
      if (w == 16) begin
        check(dut.waiting_first[1] == 5'd8, $sformatf("second fragment holds %0d waiting words, expected 8",
                                                       dut.waiting_first[1]));
      end
    end
    repeat (30) @(negedge clk);
    check(retire_sequence[1] == push_sequence[1] && write_backlog[1] == 5'd0,
          "first fragment not written after its grant");
    page_grant_valid[1] = 1'b1;
    page_grant_page[1] = PAGE_BITS'(110);
    @(negedge clk);
    page_grant_valid[1] = 1'b0;
    check(write_backlog[1] == 5'd16, $sformatf("%0d writable words after the second grant, expected 16",
                                               write_backlog[1]));
    begin
      int issues = 0;
      repeat (30) begin
        issues += write_issue[1] ? 1 : 0;
        @(negedge clk);
      end
      check(issues == 16, $sformatf("queue 1 flagged %0d issues for 16 words", issues));
    end
    check(push_sequence == retire_sequence, "words left after both grants");

    foreach (stored[key]) begin
      logic [127:0] data;
      logic [127:0] want;
      read_word(key / 16, key % 16, data);
      want = stored[key];
      if (corrupt && key == address_key(2, 15)) begin
        want[0] = !want[0];
      end
      check(data == want, $sformatf("page %0d word %0d: %h, expected %h", key / 16, key % 16,
                                    data, want));
    end

    $display("FIGURE rx_buffer_deepest_queue %0d", deepest);
    if (errors == 0) begin
      $display("PASS rx_buffer_tb (%0d words, %0d second reads refused)", stored.size(), denied);
    end else begin
      $display("FAIL rx_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL rx_buffer_tb: timeout");
    $finish;
  end

endmodule
