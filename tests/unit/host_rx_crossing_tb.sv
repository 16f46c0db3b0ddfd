// Unit test of host_rx_crossing and host_rx_stream: frames, resets of each side
`timescale 1ps/1ps
module host_rx_crossing_tb;
  import offload_pkg::*;

  localparam int CORE_HALF = 391;
  localparam int HOST_HALF = 385;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(HOST_HALF) host_clk = !host_clk;

  // core side stimulus
  logic         in_valid = 1'b0;
  stream_beat_t in_beat;
  logic         in_ready;
  logic         host_in_reset;
  logic         event_rx_aborted;

  // host side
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
  logic         tready = 1'b0;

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

  // Frame f has length_of(f) beats; beat b carries {f, b} in its low word and
  // the last beat carries bytes_of(f) bytes and status_of(f).
  function automatic int length_of(int f);
    return 1 + ((f * 7 + 3) % 37);
  endfunction

  function automatic logic [4:0] bytes_of(int f);
    return 5'(1 + ((f * 5) % 16));
  endfunction

  function automatic logic [7:0] status_of(int f);
    return 8'({4'(f), 1'b0, 1'b0, 2'(f % 3)});
  endfunction

  // driver, behaving as rx_reader: a frame cut by a reset is dropped whole
  int   next_frame = 0;
  int   driver_frame = 0;
  int   driver_beat = 0;
  bit   driving = 0;
  bit   driver_enable = 1;
  int   valid_percent = 80;

  always @(posedge core_clk) begin
    if (!core_rst_n || host_in_reset) begin
      in_valid <= 1'b0;
      driving = 0;
    end else begin
      if (in_valid && in_ready) begin
        if (in_beat.last) begin
          driving = 0;
        end else begin
          driver_beat++;
        end
      end
      if (!in_valid || in_ready) begin
        if (!driving && driver_enable) begin
          driver_frame = next_frame;
          next_frame++;
          driver_beat = 0;
          driving = 1;
        end
        if (driving && $urandom_range(99) < valid_percent) begin
          in_valid <= 1'b1;
          in_beat.data <= {32'hC0DE_0000, 32'(driver_frame), 32'(driver_beat), 32'(driver_frame ^ driver_beat)};
          in_beat.last <= driver_beat == length_of(driver_frame) - 1;
          in_beat.bytes <= driver_beat == length_of(driver_frame) - 1 ? bytes_of(driver_frame) : 5'd16;
          in_beat.user <= driver_beat == length_of(driver_frame) - 1 ? status_of(driver_frame) : 8'h00;
        end else begin
          in_valid <= 1'b0;
        end
      end
    end
  end

  // checker on the AXI4-Stream side
  int  expect_frame = 0;
  int  expect_beat = 0;
  bit  in_frame = 0;
  int  host_cycle = 0;
  int  core_reset_cycle = -1000;
  int  any_reset_cycle = -1000;
  bit  gap_allowed;
  bit  abort_allowed;

  // A frame may be skipped or aborted only near a reset
  localparam int RESET_WINDOW = 200;
  assign gap_allowed = host_cycle - any_reset_cycle < RESET_WINDOW;
  assign abort_allowed = host_cycle - core_reset_cycle < RESET_WINDOW;

  always @(posedge host_clk) begin
    host_cycle++;
  end
  int  frames_good = 0;
  int  frames_aborted = 0;
  int  abort_events = 0;
  int  tready_percent = 70;
  int  beats_in = 0;
  int  reset_cycles = 8;

  always @(posedge host_clk) begin
    tready <= $urandom_range(99) < tready_percent;
  end

  always @(posedge core_clk) begin
    if (event_rx_aborted) begin
      abort_events++;
    end
    if (in_valid && in_ready) begin
      beats_in++;
    end
  end

  function automatic logic [15:0] keep_of(logic [4:0] n);
    return 16'((17'd1 << n) - 17'd1);
  endfunction

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      in_frame = 0;
    end else if (tvalid && tready) begin
      automatic int f = int'(tdata[95:64]);
      automatic int b = int'(tdata[63:32]);
      if (tkeep == 16'h0000) begin
        if (!(in_frame && abort_allowed && tlast && tuser == 8'h04)) begin
          $display("ERROR abort beat not expected: in_frame %0d allowed %0d tuser %h", in_frame, abort_allowed, tuser);
          errors++;
        end
        frames_aborted++;
        in_frame = 0;
      end else begin
        if (!in_frame) begin
          if (b != 0 || tdata[127:96] != 32'hC0DE_0000 || (f != expect_frame && !(gap_allowed && f > expect_frame))) begin
            $display("ERROR frame start: got frame %0d beat %0d, expected frame %0d", f, b, expect_frame);
            errors++;
          end
          expect_frame = f;
          expect_beat = 0;
        end else if (f != expect_frame || b != expect_beat) begin
          $display("ERROR beat order: got %0d.%0d, expected %0d.%0d", f, b, expect_frame, expect_beat);
          errors++;
        end
        if (tdata[31:0] != 32'(f ^ b)) begin
          $display("ERROR data of %0d.%0d", f, b);
          errors++;
        end
        if (b == length_of(f) - 1) begin
          if (!tlast || tkeep != keep_of(bytes_of(f)) || tuser != status_of(f)) begin
            $display("ERROR last beat of %0d: tlast %0d tkeep %h tuser %h", f, tlast, tkeep, tuser);
            errors++;
          end
          frames_good++;
          expect_frame = f + 1;
          in_frame = 0;
        end else begin
          if (tlast || tkeep != 16'hFFFF || tuser != 8'h00) begin
            $display("ERROR middle beat of %0d.%0d: tlast %0d tkeep %h tuser %h", f, b, tlast, tkeep, tuser);
            errors++;
          end
          in_frame = 1;
          expect_beat = b + 1;
        end
      end
    end
  end

  // AXI4-Stream rule: a presented beat stays until taken
  logic [127:0] held_data;
  logic         held;
  always @(posedge host_clk) begin
    if (held && !(tvalid && tdata == held_data)) begin
      $display("ERROR beat withdrawn or changed before tready");
      errors++;
    end
    held <= host_rst_n && tvalid && !tready;
    held_data <= tdata;
  end

  task automatic run_core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // Resets change at the falling edge, so the units see them at the next
  // rising edge as they would from clock_reset.
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_cycle = host_cycle;
    any_reset_cycle = host_cycle;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic host_reset(int cycles);
    @(negedge host_clk);
    host_rst_n = 1'b0;
    any_reset_cycle = host_cycle;
    repeat (cycles) @(negedge host_clk);
    host_rst_n = 1'b1;
  endtask

  initial begin
    int good_before;
    in_beat = '0;
    run_core_cycles(8);
    core_rst_n <= 1'b1;
    @(posedge host_clk);
    host_rst_n <= 1'b1;

    // plain traffic
    run_core_cycles(3000);
    $display("traffic: %0d frames", frames_good);
    if (frames_good < 80) begin
      $display("ERROR too few frames delivered");
      errors++;
    end

    // full throughput with tready high
    tready_percent = 100;
    valid_percent = 100;
    run_core_cycles(100);
    good_before = beats_in;
    run_core_cycles(2000);
    $display("throughput: %0d beats in 2000 core cycles", beats_in - good_before);
    if (beats_in - good_before < 2000) begin
      $display("ERROR the crossing held back beats at full rate");
      errors++;
    end
    tready_percent = 70;
    valid_percent = 80;

    // core reset alone, in mid-frame, then a beat in the first cycle after it
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    repeat (20) begin
      tready_percent = 20;
      run_core_cycles(40 + $urandom_range(60));
      valid_percent = 100;
      core_reset(reset_cycles);
      @(posedge core_clk);
      @(posedge core_clk);
      if (!(in_valid && in_ready)) begin
        $display("ERROR no beat taken in the first core cycle after core reset");
        errors++;
      end
      valid_percent = 80;
      tready_percent = 70;
      run_core_cycles(400);
    end
    $display("core resets: %0d aborted frames, %0d abort events", frames_aborted, abort_events);
    if (frames_aborted == 0 || abort_events != frames_aborted) begin
      $display("ERROR abort count %0d against events %0d", frames_aborted, abort_events);
      errors++;
    end

    // host reset alone, in mid-frame
    repeat (20) begin
      good_before = frames_good;
      run_core_cycles(40 + $urandom_range(60));
      host_reset(reset_cycles);
      run_core_cycles(400);
      if (frames_good == good_before) begin
        $display("ERROR no frame after host reset");
        errors++;
      end
    end

    // both together, at the shortest length
    repeat (10) begin
      run_core_cycles(40 + $urandom_range(60));
      fork
        core_reset(reset_cycles);
        host_reset(reset_cycles);
      join
      run_core_cycles(400);
    end

    // drain and check that the last frames arrive whole
    driver_enable = 0;
    tready_percent = 100;
    run_core_cycles(400);
    if (in_frame) begin
      $display("ERROR frame left open at the end");
      errors++;
    end
    if (abort_events != frames_aborted) begin
      $display("ERROR abort count %0d against events %0d", frames_aborted, abort_events);
      errors++;
    end

    $display("frames %0d, aborted %0d, errors %0d", frames_good, frames_aborted, errors);
    if (errors == 0) begin
      $display("PASS host_rx_crossing_tb");
    end else begin
      $display("FAIL host_rx_crossing_tb");
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL host_rx_crossing_tb watchdog");
    $finish;
  end

endmodule
