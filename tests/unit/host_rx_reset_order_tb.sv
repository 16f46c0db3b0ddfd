// Unit test of host_rx_crossing and host_rx_stream: pointer and abort report against the peer reset level
`timescale 1ps/1ps
module host_rx_reset_order_tb;
  import offload_pkg::*;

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

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(HOST_HALF) host_clk = !host_clk;

  logic         in_valid = 1'b0;
  stream_beat_t in_beat = '0;
  logic         in_ready;
  logic         host_in_reset;
  logic         event_rx_aborted;

  logic         cross_valid;
  logic [127:0] cross_data;
  logic [4:0]   cross_bytes;
  logic         cross_last;
  rx_status_t   cross_status;
  logic         cross_ready;
  logic         core_in_reset;
  logic         frame_aborted;
  logic [127:0] tdata;
  logic [15:0]  tkeep;
  logic         tlast;
  logic [7:0]   tuser;
  logic         tvalid;
  logic         tready = 1'b1;

  host_rx_crossing crossing (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .in_valid         (in_valid),
    .in_beat          (in_beat),
    .in_ready         (in_ready),
    .host_in_reset    (host_in_reset),
    .event_rx_aborted (event_rx_aborted),
    .out_valid        (cross_valid),
    .out_data         (cross_data),
    .out_bytes        (cross_bytes),
    .out_last         (cross_last),
    .out_status       (cross_status),
    .out_ready        (cross_ready),
    .core_in_reset    (core_in_reset),
    .frame_aborted    (frame_aborted)
  );

  host_rx_stream stream (
    .clk            (host_clk),
    .rst_n          (host_rst_n),
    .in_valid       (cross_valid),
    .in_data        (cross_data),
    .in_bytes       (cross_bytes),
    .in_last        (cross_last),
    .in_status      (cross_status),
    .in_ready       (cross_ready),
    .core_in_reset  (core_in_reset),
    .frame_aborted  (frame_aborted),
    .host_rx_tdata  (tdata),
    .host_rx_tkeep  (tkeep),
    .host_rx_tlast  (tlast),
    .host_rx_tuser  (tuser),
    .host_rx_tvalid (tvalid),
    .host_rx_tready (tready)
  );

  int errors = 0;

  function automatic logic [4:0] bytes_of(int f);
    return 5'(1 + ((f * 5) % 16));
  endfunction

  function automatic logic [7:0] status_of(int f);
    return 8'({4'(f), 1'b0, 1'b0, 2'(f % 3)});
  endfunction

  function automatic logic [15:0] keep_of(logic [4:0] n);
    return 16'((17'd1 << n) - 17'd1);
  endfunction

  // core side, playing rx_reader
  int frame_beats [4096];
  int next_frame = 0;
  int pushed_since_reset = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n || host_in_reset) begin
      pushed_since_reset <= 0;
    end else if (in_valid && in_ready) begin
      pushed_since_reset <= pushed_since_reset + 1;
    end
  end

  // Sends beats 0 to count - 1 of frame f, which has frame_beats[f] beats.
  // Beats change at the falling edge, where in_ready already shows whether
  // the next rising edge takes them.
  task automatic send_beats(int f, int count);
    @(negedge core_clk);
    for (int b = 0; b < count; b++) begin
      automatic int waited = 0;
      in_valid = 1'b1;
      in_beat.data = {32'hC0DE_0000, 32'(f), 32'(b), 32'(f ^ b)};
      in_beat.last = b == frame_beats[f] - 1;
      in_beat.bytes = b == frame_beats[f] - 1 ? bytes_of(f) : 5'd16;
      in_beat.user = b == frame_beats[f] - 1 ? status_of(f) : 8'h00;
      while (!in_ready && waited < 1000) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= 1000) begin
        $display("ERROR frame %0d beat %0d not taken in 1000 core cycles", f, b);
        errors++;
        break;
      end
      @(negedge core_clk);
    end
    in_valid = 1'b0;
  endtask

  // Sends whole frames until `beats` beats have entered since the last reset.
  task automatic send_traffic(int beats);
    while (pushed_since_reset < beats) begin
      automatic int f = next_frame;
      next_frame++;
      frame_beats[f] = 1 + ((f * 7 + 3) % 23);
      if (frame_beats[f] > beats - pushed_since_reset) begin
        frame_beats[f] = beats - pushed_since_reset;
      end
      send_beats(f, frame_beats[f]);
    end
  endtask

  // host side checker
  int  expect_frame = 0;
  int  expect_beat = 0;
  int  current_frame = 0;
  bit  in_frame = 0;
  int  frames_good = 0;
  int  aborted_beats = 0;
  int  abort_events = 0;
  bit  quiet = 0;

  always @(posedge core_clk) begin
    if (event_rx_aborted) begin
      abort_events++;
    end
  end

  always @(posedge host_clk) begin
    if (quiet && cross_valid && cross_ready) begin
      $display("ERROR %0t: host_rx_crossing popped a beat during a reset with the crossing idle: data %h bytes %0d last %0d",
               $time, cross_data, cross_bytes, cross_last);
      errors++;
    end
    if (quiet && tvalid) begin
      $display("ERROR %0t: beat left host_rx during a reset with the crossing idle: tdata %h tkeep %h tlast %0d tuser %h",
               $time, tdata, tkeep, tlast, tuser);
      errors++;
    end
    if (!host_rst_n || quiet) begin
      in_frame = 0;
    end else if (tvalid && tready) begin
      automatic int f = int'(tdata[95:64]);
      automatic int b = int'(tdata[63:32]);
      if (tkeep == 16'h0000) begin
        if (!(in_frame && tlast && tuser == 8'h04)) begin
          $display("ERROR abort beat not expected: in_frame %0d tlast %0d tuser %h", in_frame, tlast, tuser);
          errors++;
        end
        aborted_beats++;
        in_frame = 0;
        expect_frame = current_frame + 1;
      end else begin
        if (tdata[127:96] != 32'hC0DE_0000 || tdata[31:0] != 32'(f ^ b) || f >= next_frame) begin
          $display("ERROR beat never sent: tdata %h", tdata);
          errors++;
        end else if (!in_frame && (f != expect_frame || b != 0)) begin
          $display("ERROR %0t: frame start: got frame %0d beat %0d, expected frame %0d beat 0", $time, f, b, expect_frame);
          errors++;
        end else if (in_frame && (f != current_frame || b != expect_beat)) begin
          $display("ERROR beat order: got %0d.%0d, expected %0d.%0d", f, b, current_frame, expect_beat);
          errors++;
        end
        current_frame = f;
        if (tlast) begin
          if (f < next_frame && (b != frame_beats[f] - 1 || tkeep != keep_of(bytes_of(f)) || tuser != status_of(f))) begin
            $display("ERROR last beat of frame %0d: beat %0d tkeep %h tuser %h", f, b, tkeep, tuser);
            errors++;
          end
          frames_good++;
          in_frame = 0;
          expect_frame = f + 1;
        end else begin
          in_frame = 1;
          expect_beat = b + 1;
        end
      end
    end
  end

  // Stale beats can keep coming once a reset has let them out, so the run
  // stops after 100 errors.
  always @(posedge host_clk) begin
    if (errors > 100) begin
      $display("FAIL host_rx_reset_order_tb after %0d errors", errors);
      $finish;
    end
  end

  task automatic wait_delivered(int last_frame);
    automatic int waited = 0;
    while (expect_frame <= last_frame && waited < 2000) begin
      @(posedge host_clk);
      waited++;
    end
    if (expect_frame <= last_frame) begin
      $display("ERROR frame %0d not delivered, checker expects frame %0d", last_frame, expect_frame);
      errors++;
    end
  endtask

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

  // Waits for a falling core edge after which the next rising core edge, where
  // the reset takes effect, comes 20 to 150 ps before a rising host edge. That
  // host edge can then take the change while a late reset leaf still holds the
  // level at the synchronizer.
  task automatic align_core_to_host();
    forever begin
      automatic longint gap;
      @(negedge core_clk);
      gap = gap_to_edge($time + longint'(CORE_HALF), longint'(HOST_HALF));
      if (gap >= 20 && gap <= 150) begin
        break;
      end
    end
  endtask

  // the same for a rising host edge before a rising core edge
  task automatic align_host_to_core();
    forever begin
      automatic longint gap;
      @(negedge host_clk);
      gap = gap_to_edge($time + longint'(HOST_HALF), longint'(CORE_HALF));
      if (gap >= 20 && gap <= 150) begin
        break;
      end
    end
  endtask

  // old code on the highest bit that changes, new code on the others
  function automatic logic [6:0] mix_code(logic [6:0] old_code, logic [6:0] new_code);
    logic [6:0] differ;
    logic [6:0] top;
    differ = old_code ^ new_code;
    top = '0;
    for (int i = 0; i < 7; i++) begin
      if (differ[i]) begin
        top = 7'(1 << i);
      end
    end
    return (new_code & ~top) | (old_code & top);
  endfunction

  // Core reset at its minimum length. With `late` the first stage of the host
  // side core reset synchronizer keeps the old level through the first host
  // edge after the first core edge in reset, as a late reset leaf at that
  // synchronizer would, so a pointer change made at that core edge is taken
  // one host edge before the reset level. With `mixed` the pointer
  // synchronizer's first stage takes a mix of the old and the new code at
  // that host edge, as a sample during the change can.
  logic [6:0] pointer_mix;

  task automatic core_reset_late_leaf(bit late, bit mixed);
    logic [6:0] old_gray;
    logic [6:0] new_gray;
    align_core_to_host();
    old_gray = crossing.write_gray;
    if (late) begin
      force crossing.core_reset_sync.stage[0] = 1'b1;
    end
    core_rst_n = 1'b0;
    quiet = 1;
    fork
      begin
        repeat (core_reset_cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge core_clk);
        #1;
        new_gray = crossing.write_gray;
        @(posedge host_clk);
        #1;
        if (mixed && $countones(old_gray ^ new_gray) >= 2) begin
          pointer_mix = mix_code(old_gray, new_gray);
          force crossing.write_pointer_sync.stage[0] = pointer_mix;
          #1;
          release crossing.write_pointer_sync.stage[0];
        end
        release crossing.core_reset_sync.stage[0];
      end
    join
    repeat (100) @(posedge host_clk);
    quiet = 0;
    expect_frame = next_frame;
  endtask

  // Host reset at its minimum length, with the first stage of the core side
  // host reset synchronizer keeping the old level through the first core edge
  // after the first host edge in reset. An abort toggle change made at that
  // host edge is then taken one core edge before the reset level.
  task automatic host_reset_late_leaf();
    align_host_to_core();
    force crossing.host_reset_sync.stage[0] = 1'b1;
    host_rst_n = 1'b0;
    fork
      begin
        repeat (host_reset_cycles) @(negedge host_clk);
        host_rst_n = 1'b1;
      end
      begin
        @(posedge host_clk);
        @(posedge core_clk);
        #1;
        release crossing.host_reset_sync.stage[0];
      end
    join
  endtask

  initial begin
    automatic int fill [6] = '{37, 64, 65, 100, 127, 5};
    automatic int abort_base;
    automatic int events_base;
    automatic int cut;

    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge host_clk);
    host_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);

    // Core reset with the crossing idle at gray(N)
    for (int round = 0; round < 18; round++) begin
      automatic int beats = fill[round % 6];
      automatic bit late = round < 12;
      automatic bit mixed = round >= 6 && round < 12;
      send_traffic(beats);
      wait_delivered(next_frame - 1);
      repeat (40) @(posedge host_clk);
      if (crossing.read_gray != crossing.write_gray) begin
        $display("ERROR round %0d: crossing not idle before the reset", round);
        errors++;
      end
      core_reset_late_leaf(late, mixed);
      repeat (40) @(posedge core_clk);
      $display("round %0d: %0d beats, late reset leaf %0d, mixed pointer %0d, errors so far %0d",
               round, beats, late, mixed, errors);
    end

    // a frame right after the last reset arrives whole
    send_traffic(10);
    wait_delivered(next_frame - 1);

    // Host reset with the crossing idle at gray(N), at phases to the core
    // clock that drift by 12 ps a host cycle
    events_base = abort_events;
    for (int round = 0; round < 24; round++) begin
      send_traffic(fill[round % 6]);
      wait_delivered(next_frame - 1);
      repeat (40 + 3 * round) @(posedge host_clk);
      @(negedge host_clk);
      host_rst_n = 1'b0;
      quiet = 1;
      repeat (host_reset_cycles) @(negedge host_clk);
      host_rst_n = 1'b1;
      repeat (100) @(posedge host_clk);
      quiet = 0;
      expect_frame = next_frame;
    end
    if (abort_events != events_base) begin
      $display("ERROR host resets with the crossing idle counted %0d abort events", abort_events - events_base);
      errors++;
    end
    $display("host resets with the crossing idle: errors so far %0d", errors);

    // A plain host reset, then exactly one aborted frame, so that the abort
    // report has toggled once when the next host reset comes
    events_base = abort_events;
    @(negedge host_clk);
    host_rst_n = 1'b0;
    repeat (host_reset_cycles) @(negedge host_clk);
    host_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    if (abort_events != events_base) begin
      $display("ERROR host reset alone counted %0d abort events, no frame was aborted", abort_events - events_base);
      errors++;
    end
    send_traffic(5);
    wait_delivered(next_frame - 1);
    abort_base = aborted_beats;
    events_base = abort_events;
    cut = next_frame;
    next_frame++;
    frame_beats[cut] = 30;
    send_beats(cut, 10);
    repeat (40) @(posedge host_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (core_reset_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    if (aborted_beats - abort_base != 1 || abort_events - events_base != 1) begin
      $display("ERROR core reset in mid-frame: %0d aborted frames, %0d abort events", aborted_beats - abort_base,
               abort_events - events_base);
      errors++;
    end

    // Host reset with the abort toggle change seen first
    events_base = abort_events;
    host_reset_late_leaf();
    repeat (200) @(posedge core_clk);
    if (abort_events != events_base) begin
      $display("ERROR host reset alone with the abort toggle change taken before the reset level counted %0d abort events, no frame was aborted",
               abort_events - events_base);
      errors++;
    end
    $display("host reset: %0d abort events", abort_events - events_base);
    send_traffic(20);
    wait_delivered(next_frame - 1);

    $display("frames %0d, aborted %0d, abort events %0d, errors %0d", frames_good, aborted_beats, abort_events, errors);
    if (errors == 0) begin
      $display("PASS host_rx_reset_order_tb");
    end else begin
      $display("FAIL host_rx_reset_order_tb");
    end
    $finish;
  end

  initial begin
    #500_000_000;
    $display("FAIL host_rx_reset_order_tb watchdog");
    $finish;
  end

endmodule
