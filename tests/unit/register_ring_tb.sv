// Unit test of the control path: register_ring, control_registers,
// control_crossing and statistics
`timescale 1ps/1ps
module register_ring_tb;
  import offload_pkg::*;

  localparam logic [7:0] NODE = 8'h01;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  always #2500 ring_clk = !ring_clk;
  always #391 core_clk = !core_clk;
  always #385 host_clk = !host_clk;

  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  logic [15:0] register_address;
  logic        register_write_access;
  logic        register_write;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        register_error;

  core_config_t ring_config;
  core_config_t core_config;
  logic        config_write;
  logic        config_busy;
  logic [6:0]  counter_select;
  logic        counter_select_write;
  logic        counter_busy;
  logic        counter_ready;
  logic        counter_failed;
  logic [63:0] counter_snapshot;
  logic        core_in_reset;
  logic        host_in_reset;
  logic [HOST_DROP_BITS-1:0] host_drops_gray = '0;
  logic [HOST_DROP_BITS-1:0] host_tx_drops;
  logic        counter_request;
  logic [6:0]  counter_index;
  logic        counter_done;
  logic [63:0] counter_value;
  logic [EVENTS-1:0] events = '0;

  register_ring #(.NODE_ID(NODE)) ring (
    .clk                   (ring_clk),
    .rst_n                 (ring_rst_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .register_address      (register_address),
    .register_write_access (register_write_access),
    .register_write        (register_write),
    .register_write_data   (register_write_data),
    .register_read_data    (register_read_data),
    .register_error        (register_error)
  );

  control_registers registers (
    .clk                   (ring_clk),
    .rst_n                 (ring_rst_n),
    .register_address      (register_address),
    .register_write_access (register_write_access),
    .register_write        (register_write),
    .register_write_data   (register_write_data),
    .register_read_data    (register_read_data),
    .register_error        (register_error),
    .ring_config           (ring_config),
    .config_write          (config_write),
    .counter_select        (counter_select),
    .counter_select_write  (counter_select_write),
    .config_busy           (config_busy),
    .counter_busy          (counter_busy),
    .counter_ready         (counter_ready),
    .counter_failed        (counter_failed),
    .counter_snapshot      (counter_snapshot),
    .core_in_reset         (core_in_reset),
    .host_in_reset         (host_in_reset),
    .host_tx_drops         (host_tx_drops)
  );

  control_crossing crossing (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .host_rst_n           (host_rst_n),
    .ring_config          (ring_config),
    .config_write         (config_write),
    .config_busy          (config_busy),
    .counter_select       (counter_select),
    .counter_select_write (counter_select_write),
    .counter_busy         (counter_busy),
    .counter_ready        (counter_ready),
    .counter_failed       (counter_failed),
    .counter_snapshot     (counter_snapshot),
    .core_in_reset        (core_in_reset),
    .host_in_reset        (host_in_reset),
    .host_tx_dropped_gray (host_drops_gray),
    .host_tx_drops        (host_tx_drops),
    .core_config          (core_config),
    .counter_request      (counter_request),
    .counter_index        (counter_index),
    .counter_done         (counter_done),
    .counter_value        (counter_value)
  );

  statistics counters (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .events          (events),
    .counter_request (counter_request),
    .counter_index   (counter_index),
    .counter_done    (counter_done),
    .counter_value   (counter_value)
  );

  int errors = 0;
  int core_reset_cycles = 29;
  int reset_offset = 0;

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // ring master: one packet, returns the two beats that come back
  logic [31:0] returned [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      returned.push_back(ring_out_data);
    end
  end

  function automatic logic [31:0] command(bit write, logic [7:0] node, logic [15:0] address);
    return {write, 1'b0, 1'b0, 5'd0, node, address};
  endfunction

  task automatic send(logic [31:0] first, logic [31:0] second);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = first;
    @(negedge ring_clk);
    ring_in_data = second;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic transfer(bit write, logic [7:0] node, logic [15:0] address, logic [31:0] data,
                          output logic [31:0] head, output logic [31:0] tail);
    returned.delete();
    send(command(write, node, address), data);
    repeat (4) @(negedge ring_clk);
    check(returned.size() == 2, $sformatf("packet to %h came back as %0d beats", address, returned.size()));
    head = returned.size() > 0 ? returned[0] : 'x;
    tail = returned.size() > 1 ? returned[1] : 'x;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] head;
    logic [31:0] tail;
    transfer(1'b1, NODE, address, data, head, tail);
    check(head == (command(1'b1, NODE, address) | 32'h4000_0000), $sformatf("write %h answered %h", address, head));
    check(tail == data, "write data beat changed");
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    logic [31:0] head;
    transfer(1'b0, NODE, address, 32'hDEAD_BEEF, head, data);
    check(head == (command(1'b0, NODE, address) | 32'h4000_0000), $sformatf("read %h answered %h", address, head));
  endtask

  task automatic read_counter(logic [6:0] index, output logic [63:0] value, output logic [31:0] status);
    logic [31:0] word;
    write_register(16'h0020, 32'(index));
    status = 0;
    repeat (100) begin
      read_register(16'h0024, status);
      if (status[1:0] != 2'b00) begin
        break;
      end
    end
    read_register(16'h0028, word);
    value[31:0] = word;
    read_register(16'h002C, word);
    value[63:32] = word;
  endtask

  task automatic pulse_event(int number, int count);
    repeat (count) begin
      @(negedge core_clk);
      events[number] = 1'b1;
      @(negedge core_clk);
      events[number] = 1'b0;
    end
  endtask

  // no false counter request from the core side
  int requests = 0;
  always @(posedge core_clk) begin
    if (counter_request) begin
      requests++;
    end
  end

  // host-domain Gray counter of dropped frames
  int drops = 0;
  always @(posedge host_clk) begin
    host_drops_gray <= HOST_DROP_BITS'(drops ^ (drops >> 1));
  end

  initial begin
    logic [31:0] word;
    logic [31:0] head;
    logic [31:0] tail;
    logic [31:0] status;
    logic [63:0] value;
    int requests_before;

    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("reset_offset=%d", reset_offset));
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // identity and reset values
    read_register(16'h0000, word);
    check(word == 32'h4F45_0001, $sformatf("ID reads %h", word));
    read_register(16'h0010, word);
    check(word == 32'd256, $sformatf("TX_FRAGMENT_SIZE resets to %0d", word));
    read_register(16'h0004, word);
    check(word == 32'h3, "CONTROL reset value");
    check(core_config == CONFIG_RESET, "core configuration after reset");

    // a write reaches the core copy
    write_register(16'h000C, 32'h0000_0055);
    repeat (6) @(negedge ring_clk);
    check(core_config.rx_timeout == 8'h55, "RX_TIMEOUT did not reach the core");
    read_register(16'h000C, word);
    check(word == 32'h55, "RX_TIMEOUT read back");

    // fragment size is held to its range
    write_register(16'h0010, 32'd100);
    read_register(16'h0010, word);
    check(word == 32'd128, $sformatf("fragment size 100 reads %0d", word));
    write_register(16'h0010, 32'd300);
    read_register(16'h0010, word);
    check(word == 32'd256, $sformatf("fragment size 300 reads %0d", word));
    write_register(16'h0010, 32'd200);
    repeat (6) @(negedge ring_clk);
    check(core_config.tx_fragment_size == 9'd200, "fragment size 200 at the core");

    // writes back to back: the last one wins at the core
    send(command(1'b1, NODE, 16'h0008), 32'h0000_1122);
    send(command(1'b1, NODE, 16'h0008), 32'h0000_3344);
    send(command(1'b1, NODE, 16'h0008), 32'h0000_5566);
    repeat (10) @(negedge ring_clk);
    check(core_config.rx_page_cap0 == 8'h66 && core_config.rx_page_cap1 == 8'h55, "last page caps at the core");

    // bad accesses
    transfer(1'b0, NODE, 16'h0100, 32'h1234_5678, head, tail);
    check(head[29] && head[30] && tail == 32'd0, "unmapped read not flagged");
    transfer(1'b1, NODE, 16'h0000, 32'h1234_5678, head, tail);
    check(head[29] && head[30], "write to ID not flagged");
    read_register(16'h0000, word);
    check(word == 32'h4F45_0001, "ID changed by a write");

    // a packet for another node passes unchanged, two cycles later
    transfer(1'b0, 8'h07, 16'h0000, 32'hCAFE_F00D, head, tail);
    check(head == command(1'b0, 8'h07, 16'h0000) && tail == 32'hCAFE_F00D, "packet for another node changed");

    // a packet already done passes unchanged
    transfer(1'b0, NODE, 16'h0000, 32'h0BAD_0BAD, head, tail);
    returned.delete();
    send(head, tail);
    repeat (4) @(negedge ring_clk);
    check(returned.size() == 2 && returned[1] == tail && returned[0] == head, "done packet changed");

    // beats that are not a packet are dropped
    returned.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = command(1'b1, NODE, 16'h000C);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (4) @(negedge ring_clk);
    check(returned.size() == 0, "lone command beat forwarded");
    read_register(16'h000C, word);
    check(word == 32'h55, "lone command beat wrote");

    // counter read
    pulse_event(EV_RX0_DUPLICATES, 5);
    repeat (10) @(negedge core_clk);
    read_counter(7'(EV_RX0_DUPLICATES), value, status);
    check(status[1:0] == 2'b01 && value == 64'd5, $sformatf("counter read %0d status %b", value, status[1:0]));

    // a counter read across a carry into the high half
    force counters.counters.memory.storage[EV_RX_TIMEOUTS] = 64'h0000_0000_FFFF_FFF0;
    @(negedge core_clk);
    release counters.counters.memory.storage[EV_RX_TIMEOUTS];
    pulse_event(EV_RX_TIMEOUTS, 8);
    repeat (10) @(negedge core_clk);
    write_register(16'h0020, 32'(EV_RX_TIMEOUTS));
    repeat (20) @(negedge ring_clk);
    read_register(16'h0028, word);
    value[31:0] = word;
    pulse_event(EV_RX_TIMEOUTS, 32);
    repeat (200) @(negedge core_clk);
    read_register(16'h002C, word);
    value[63:32] = word;
    check(value == 64'h0000_0000_FFFF_FFF8, $sformatf("torn counter %h", value));
    read_counter(7'(EV_RX_TIMEOUTS), value, status);
    check(value == 64'h0000_0001_0000_0018, $sformatf("counter after carry %h", value));

    // host drop count through Gray code
    repeat (37) @(posedge host_clk) drops++;
    repeat (6) @(negedge ring_clk);
    read_register(16'h0030, word);
    check(word == 32'd37, $sformatf("host drops %0d", word));

    // A core reset at the shortest length, started in each core cycle of a
    // counter read: the read either fails or returns the value before reset,
    // and the configuration is sent again.
    for (int offset = 0; offset < 12; offset++) begin
      pulse_event(EV_RX0_DUPLICATES, 3);
      repeat (10) @(negedge core_clk);
      fork
        write_register(16'h0020, 32'(EV_RX0_DUPLICATES));
        begin
          wait (counter_request);
          repeat (offset + reset_offset) @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (core_reset_cycles) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      repeat (30) @(negedge ring_clk);
      read_register(16'h0024, status);
      read_register(16'h0028, word);
      check(status[1:0] == 2'b10 || (status[1:0] == 2'b01 && word == 32'd3),
            $sformatf("read cut after %0d cycles: status %b value %0d", offset, status[1:0], word));
      read_register(16'h001C, word);
      check(word[0] == 1'b0, "STATUS still shows the core in reset");
      check(core_config.tx_fragment_size == 9'd200, "configuration not sent again after core reset");
      repeat (200) @(negedge core_clk);
      read_counter(7'(EV_RX0_DUPLICATES), value, status);
      check(status[1:0] == 2'b01 && value == 64'd0, $sformatf("counter after core reset %0d status %b", value, status[1:0]));
    end

    // ring reset alone after a write: no false request, reset values sent again
    requests_before = requests;
    write_register(16'h0018, 32'h0000_0021);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // an access in the first cycle after release
    returned.delete();
    ring_in_valid = 1'b1;
    ring_in_data = command(1'b0, NODE, 16'h0000);
    @(negedge ring_clk);
    ring_in_data = 32'h0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (4) @(negedge ring_clk);
    check(returned.size() == 2 && returned[1] == 32'h4F45_0001, "read in the first cycle after ring reset");
    repeat (20) @(negedge ring_clk);
    check(requests == requests_before, "false counter request after ring reset");
    check(core_config == CONFIG_RESET, "core configuration differs from the ring copy after ring reset");

    // the tail of a packet cut by a ring reset is dropped
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = command(1'b1, NODE, 16'h000C);
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    returned.delete();
    ring_in_data = command(1'b1, NODE, 16'h000C);
    @(negedge ring_clk);
    ring_in_data = 32'h0000_0077;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (4) @(negedge ring_clk);
    check(returned.size() == 0, "tail of a cut packet forwarded");
    read_register(16'h000C, word);
    check(word == 32'd32, $sformatf("cut packet wrote RX_TIMEOUT %h", word));

    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("PASS register_ring_tb");
    end else begin
      $display("FAIL register_ring_tb");
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL register_ring_tb watchdog");
    $finish;
  end

endmodule
