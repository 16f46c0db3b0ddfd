// Unit test of control_crossing with host_tx_stream: counter reads and TX_HOST_DROPS across peer resets
`timescale 1ps/1ps
module control_crossing_tb;
  import offload_pkg::*;

  localparam int RING_HALF = 2500;
  localparam int CORE_HALF = 391;
  localparam int HOST_HALF = 385;
  // Minimum reset lengths of the specification (section Resets), which
  // +core_reset_cycles and +host_reset_cycles can override.
  int core_reset_cycles = 29;
  int host_reset_cycles = 8;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("host_reset_cycles=%d", host_reset_cycles));
  end

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  always #(RING_HALF) ring_clk = !ring_clk;
  always #(CORE_HALF) core_clk = !core_clk;
  always #(HOST_HALF) host_clk = !host_clk;

  // ring side
  logic        config_busy;
  logic [6:0]  counter_select = '0;
  logic        counter_select_write = 1'b0;
  logic        counter_busy;
  logic        counter_ready;
  logic        counter_failed;
  logic [63:0] counter_snapshot;
  logic        core_in_reset;
  logic        host_in_reset;
  logic [HOST_DROP_BITS-1:0] stream_drops_gray;
  logic [HOST_DROP_BITS-1:0] crossing_drops_gray;
  logic [HOST_DROP_BITS-1:0] host_tx_drops;

  // core side
  core_config_t core_config;
  logic        counter_request;
  logic [6:0]  counter_index;
  logic        counter_done = 1'b0;
  logic [63:0] counter_value = '0;

  // host side
  logic [127:0] tx_tdata = '0;
  logic [15:0]  tx_tkeep = '0;
  logic         tx_tlast = 1'b0;
  logic [7:0]   tx_tuser = '0;
  logic         tx_tvalid = 1'b0;
  logic         tx_tready;
  logic         write_valid;
  logic [127:0] write_data;
  logic [4:0]   write_bytes;
  logic         write_last;
  logic         write_first;
  logic [5:0]   write_request;

  // A mixed code stands in for the Gray count at the one ring edge that
  // samples it while its bits change.
  logic                      mixing = 1'b0;
  logic [HOST_DROP_BITS-1:0] drops_mix = '0;

  assign crossing_drops_gray = mixing ? drops_mix : stream_drops_gray;

  control_crossing crossing (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .host_rst_n           (host_rst_n),
    .ring_config          (CONFIG_RESET),
    .config_write         (1'b0),
    .config_busy          (config_busy),
    .counter_select       (counter_select),
    .counter_select_write (counter_select_write),
    .counter_busy         (counter_busy),
    .counter_ready        (counter_ready),
    .counter_failed       (counter_failed),
    .counter_snapshot     (counter_snapshot),
    .core_in_reset        (core_in_reset),
    .host_in_reset        (host_in_reset),
    .host_tx_dropped_gray (crossing_drops_gray),
    .host_tx_drops        (host_tx_drops),
    .core_config          (core_config),
    .counter_request      (counter_request),
    .counter_index        (counter_index),
    .counter_done         (counter_done),
    .counter_value        (counter_value)
  );

  host_tx_stream stream (
    .clk            (host_clk),
    .rst_n          (host_rst_n),
    .host_tx_tdata  (tx_tdata),
    .host_tx_tkeep  (tx_tkeep),
    .host_tx_tlast  (tx_tlast),
    .host_tx_tuser  (tx_tuser),
    .host_tx_tvalid (tx_tvalid),
    .host_tx_tready (tx_tready),
    .crossing_room  (1'b1),
    .core_in_reset  (1'b0),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_bytes    (write_bytes),
    .write_last     (write_last),
    .write_first    (write_first),
    .write_request  (write_request),
    .dropped_gray   (stream_drops_gray)
  );

  int errors = 0;

  // statistics, answering each request after 100 cycles, so that a core reset
  // placed up to a few ring cycles after a select still cuts the read
  int          answers = 0;
  int          answer_delay = 0;
  logic [6:0]  answer_index;
  logic [63:0] last_answer = '0;

  function automatic logic [63:0] value_of(logic [6:0] index, int serial);
    return {16'hC0DE, 16'(serial), 25'd0, index};
  endfunction

  always @(posedge core_clk) begin
    counter_done <= 1'b0;
    if (!core_rst_n) begin
      answer_delay <= 0;
    end else if (counter_request) begin
      answer_delay <= 100;
      answer_index <= counter_index;
    end else if (answer_delay == 1) begin
      answer_delay <= 0;
      answers <= answers + 1;
      counter_done <= 1'b1;
      counter_value <= value_of(answer_index, answers);
      last_answer <= value_of(answer_index, answers);
    end else if (answer_delay > 1) begin
      answer_delay <= answer_delay - 1;
    end
  end

  // ring side observer
  bit ready_seen = 0;

  always @(posedge ring_clk) begin
    if (counter_ready) begin
      ready_seen = 1;
    end
  end

  // time from t to the next rising edge of a clock with half period `half`
  function automatic longint gap_to_edge(longint t, longint half);
    longint edge_time;
    edge_time = half;
    if (t >= half) begin
      edge_time = half + ((t - half) / (2 * half)) * (2 * half);
    end
    if (edge_time <= t) begin
      edge_time += 2 * half;
    end
    return edge_time - t;
  endfunction

  // Waits for a falling edge of the clock with half period `half` after which
  // its next rising edge comes 20 to 150 ps before a rising ring edge. That
  // ring edge can then take a change made at the first edge while the bits
  // still settle, or while a late reset leaf still holds the level.
  task automatic align_to_ring(int half);
    forever begin
      automatic longint gap;
      if (half == CORE_HALF) begin
        @(negedge core_clk);
      end else begin
        @(negedge host_clk);
      end
      gap = gap_to_edge($time + longint'(half), longint'(RING_HALF));
      if (gap >= 20 && gap <= 150) begin
        break;
      end
    end
  endtask

  task automatic select_counter(logic [6:0] index);
    @(negedge ring_clk);
    counter_select = index;
    counter_select_write = 1'b1;
    @(negedge ring_clk);
    counter_select_write = 1'b0;
  endtask

  task automatic read_counter(logic [6:0] index, string what);
    automatic int waited = 0;
    select_counter(index);
    while (!counter_ready && !counter_failed && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!counter_ready || counter_failed) begin
      $display("ERROR %s: counter %0d read ended ready %0d failed %0d after %0d ring cycles", what, index,
               counter_ready, counter_failed, waited);
      errors++;
    end else if (counter_snapshot != last_answer || counter_snapshot[6:0] != index) begin
      $display("ERROR %s: counter %0d read gave %h (counter %0d), last statistics answer %h", what, index,
               counter_snapshot, counter_snapshot[6:0], last_answer);
      errors++;
    end
  endtask

  // Counter read cut by a core reset at its minimum length. With `late` the
  // first stage of the ring side core reset synchronizer keeps the old level
  // through the first ring edge after the first core edge in reset, as a late
  // reset leaf at that synchronizer would, so an acknowledge change made at
  // that core edge is taken one ring edge before the reset level.
  task automatic counter_read_cut(logic [6:0] index, bit late, string what);
    automatic logic [63:0] previous = counter_snapshot;
    automatic int answers_before = answers;
    select_counter(index);
    ready_seen = 0;
    @(posedge ring_clk);
    align_to_ring(CORE_HALF);
    if (answers != answers_before || !counter_busy) begin
      $display("ERROR %s: counter %0d read not in progress when the core reset came", what, index);
      errors++;
    end
    if (late) begin
      force crossing.core_reset_sync.stage[0] = 1'b1;
    end
    core_rst_n = 1'b0;
    fork
      begin
        repeat (core_reset_cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge core_clk);
        @(posedge ring_clk);
        #1;
        release crossing.core_reset_sync.stage[0];
      end
    join
    repeat (10) @(negedge ring_clk);
    if (ready_seen || counter_ready || !counter_failed) begin
      $display("ERROR %s: counter %0d read cut by a core reset ended ready %0d failed %0d (ready seen %0d), snapshot %h, previous %h",
               what, index, counter_ready, counter_failed, ready_seen, counter_snapshot, previous);
      errors++;
    end
  endtask

  // host frames cut by an empty last beat, each counted in TX_HOST_DROPS
  task automatic send_cut_frames(int count);
    for (int i = 0; i < count; i++) begin
      automatic int waited = 0;
      @(negedge host_clk);
      tx_tvalid = 1'b1;
      tx_tlast = 1'b1;
      tx_tkeep = 16'h0000;
      tx_tdata = 128'(i);
      while (!tx_tready && waited < 100) begin
        @(negedge host_clk);
        waited++;
      end
      @(negedge host_clk);
      tx_tvalid = 1'b0;
      repeat (2) @(negedge host_clk);
    end
  endtask

  task automatic wait_drops(int count, string what);
    automatic int waited = 0;
    while (host_tx_drops != HOST_DROP_BITS'(count) && waited < 20) begin
      @(negedge ring_clk);
      waited++;
    end
    if (host_tx_drops != HOST_DROP_BITS'(count)) begin
      $display("ERROR %s: TX_HOST_DROPS reads %0d, expected %0d", what, host_tx_drops, count);
      errors++;
    end
  endtask

  // old code on the highest bit that changes and new code on the others, or
  // the other way round
  function automatic logic [HOST_DROP_BITS-1:0] mix_code(logic [HOST_DROP_BITS-1:0] old_code,
                                                         logic [HOST_DROP_BITS-1:0] new_code, bit top_old);
    logic [HOST_DROP_BITS-1:0] differ;
    logic [HOST_DROP_BITS-1:0] top;
    differ = old_code ^ new_code;
    top = '0;
    for (int i = 0; i < HOST_DROP_BITS; i++) begin
      if (differ[i]) begin
        top = HOST_DROP_BITS'(1) << i;
      end
    end
    if (top_old) begin
      return (new_code & ~top) | (old_code & top);
    end
    return (old_code & ~top) | (new_code & top);
  endfunction

  // TX_HOST_DROPS after a host reset, every ring cycle
  bit drops_watch = 0;
  bit drops_cleared = 0;
  int drops_old = 0;

  always @(posedge ring_clk) begin
    if (drops_watch) begin
      if (host_tx_drops != HOST_DROP_BITS'(drops_old) && host_tx_drops != '0) begin
        $display("ERROR %0t: TX_HOST_DROPS reads %0d after a host reset from %0d, expected %0d or 0", $time,
                 host_tx_drops, drops_old, drops_old);
        errors++;
      end else if (drops_cleared && host_tx_drops != '0) begin
        $display("ERROR %0t: TX_HOST_DROPS reads %0d again after it read 0 following a host reset", $time, host_tx_drops);
        errors++;
      end
      if (host_tx_drops == '0) begin
        drops_cleared = 1;
      end
    end
  end

  // Host reset alone with TX_HOST_DROPS at `count`. The first ring edge after
  // the Gray count changes takes a mix of the old and the new code. With
  // `late` the first stage of the ring side host reset synchronizer keeps the
  // old level through the first ring edge after the first host edge in reset.
  task automatic host_reset_mixed(int count, int length, bit late, bit top_old);
    automatic logic [HOST_DROP_BITS-1:0] old_code;
    automatic bit changed = 0;
    automatic int cycle = 0;
    send_cut_frames(count);
    wait_drops(count, "before the host reset");
    drops_old = count;
    drops_cleared = 0;
    drops_watch = 1;
    align_to_ring(HOST_HALF);
    old_code = stream_drops_gray;
    if (late) begin
      force crossing.host_reset_sync.stage[0] = 1'b1;
    end
    host_rst_n = 1'b0;
    fork
      begin
        repeat (length) @(negedge host_clk);
        host_rst_n = 1'b1;
      end
      begin
        @(posedge host_clk);
        @(posedge ring_clk);
        #1;
        release crossing.host_reset_sync.stage[0];
      end
      begin
        while (!changed && cycle < length) begin
          @(posedge host_clk);
          #1;
          cycle++;
          changed = stream_drops_gray != old_code;
        end
        if (changed) begin
          drops_mix = mix_code(old_code, stream_drops_gray, top_old);
          mixing = 1'b1;
          @(posedge ring_clk);
          #1;
          mixing = 1'b0;
        end
      end
    join
    repeat (12) @(negedge ring_clk);
    drops_watch = 0;
    if (host_tx_drops != '0) begin
      $display("ERROR TX_HOST_DROPS reads %0d after a host reset, expected 0", host_tx_drops);
      errors++;
    end
    $display("host reset of %0d host cycles, late reset leaf %0d, mixed code %h: errors so far %0d", length, late,
             drops_mix, errors);
  endtask

  initial begin
    repeat (2) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    // Counter read cut by a core reset. Each select follows exactly one
    // completed read since the last core reset, so the core acknowledge is 1.
    read_counter(7'd3, "read after the first release");
    for (int round = 0; round < 8; round++) begin
      automatic bit late = round < 4;
      automatic string what = $sformatf("round %0d", round);
      counter_read_cut(7'(20 + round), late, what);
      read_counter(7'(40 + round), {what, ", first read after the reset"});
      $display("%s: late reset leaf %0d, errors so far %0d", what, late, errors);
    end

    // TX_HOST_DROPS across host resets
    host_reset_mixed(5, host_reset_cycles, 0, 1);
    host_reset_mixed(5, host_reset_cycles, 0, 0);
    host_reset_mixed(5, 40, 0, 1);
    host_reset_mixed(5, 40, 0, 0);
    host_reset_mixed(5, 40, 1, 1);
    host_reset_mixed(5, 40, 1, 0);
    send_cut_frames(2);
    wait_drops(2, "after the host resets");

    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("PASS control_crossing_tb");
    end else begin
      $display("FAIL control_crossing_tb");
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL control_crossing_tb watchdog");
    $finish;
  end

endmodule
