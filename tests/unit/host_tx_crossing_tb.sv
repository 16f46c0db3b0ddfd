// Unit test of host_tx_stream and host_tx_crossing on their own clocks
`timescale 1ps / 100fs

module host_tx_crossing_tb;
  import offload_pkg::*;

  // +break_check makes the checker expect a wrong byte, to show that it fails
  bit break_check;

  logic host_clk = 1'b0;
  logic core_clk = 1'b0;
  logic host_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #384.6 host_clk = !host_clk;
  always #390.625 core_clk = !core_clk;

  logic [127:0] host_tx_tdata = '0;
  logic [15:0]  host_tx_tkeep = '0;
  logic         host_tx_tlast = 1'b0;
  logic [7:0]   host_tx_tuser = '0;
  logic         host_tx_tvalid = 1'b0;
  logic         host_tx_tready;

  logic         crossing_room;
  logic         core_in_reset;
  logic         write_valid;
  logic [127:0] write_data;
  logic [4:0]   write_bytes;
  logic         write_last;
  logic         write_first;
  logic [5:0]   write_request;
  logic [HOST_DROP_BITS-1:0] dropped_gray;

  logic         beat_valid;
  stream_beat_t beat;
  logic         beat_ready = 1'b0;
  logic         host_in_reset;

  host_tx_stream stream (
    .clk            (host_clk),
    .rst_n          (host_rst_n),
    .host_tx_tdata  (host_tx_tdata),
    .host_tx_tkeep  (host_tx_tkeep),
    .host_tx_tlast  (host_tx_tlast),
    .host_tx_tuser  (host_tx_tuser),
    .host_tx_tvalid (host_tx_tvalid),
    .host_tx_tready (host_tx_tready),
    .crossing_room  (crossing_room),
    .core_in_reset  (core_in_reset),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_bytes    (write_bytes),
    .write_last     (write_last),
    .write_first    (write_first),
    .write_request  (write_request),
    .dropped_gray   (dropped_gray)
  );

  host_tx_crossing crossing (
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_bytes   (write_bytes),
    .write_last    (write_last),
    .write_first   (write_first),
    .write_request (write_request),
    .write_room    (crossing_room),
    .core_in_reset (core_in_reset),
    .beat_valid    (beat_valid),
    .beat          (beat),
    .beat_ready    (beat_ready),
    .host_in_reset (host_in_reset)
  );

  // frames sent, in order
  typedef struct {
    byte unsigned bytes[$];
    logic [7:0]   user;
    bit           aborts;
  } sent_frame_t;

  sent_frame_t sent[$];
  int errors = 0;
  int frames_checked = 0;
  int frames_lost = 0;
  int aborts_seen = 0;
  bit allow_loss = 1'b0;
  int host_idle_percent = 20;
  int core_stall_percent = 20;

  function automatic int dropped_count();
    int value = 0;
    for (int i = 0; i < HOST_DROP_BITS; i++) begin
      value |= (^(dropped_gray >> i)) << i;
    end
    return value;
  endfunction

  // host driver
  task automatic send_frame(int length, logic [7:0] user, bit empty_end = 1'b0);
    sent_frame_t f;
    int beats;
    f.user = user;
    for (int i = 0; i < length; i++) begin
      f.bytes.push_back(byte'($urandom()));
    end
    f.aborts = length > 8192 || empty_end;
    sent.push_back(f);
    beats = (length + 15) / 16;
    // signals change on the falling edge, and a beat whose tready is high there is taken at the rising edge
    for (int b = 0; b < beats; b++) begin
      @(negedge host_clk);
      while ($urandom_range(99) < host_idle_percent) begin
        host_tx_tvalid = 1'b0;
        @(negedge host_clk);
      end
      host_tx_tvalid = 1'b1;
      host_tx_tlast = b == beats - 1;
      host_tx_tuser = user;
      for (int i = 0; i < 16; i++) begin
        host_tx_tdata[8*i +: 8] = (16*b + i < length) ? f.bytes[16*b + i] : 8'hee;
      end
      if (b == beats - 1 && empty_end) begin
        host_tx_tkeep = 16'h0000;
      end else if (b == beats - 1 && length - 16*b < 16) begin
        host_tx_tkeep = 16'((32'h1 << (length - 16*b)) - 1);
      end else begin
        host_tx_tkeep = 16'hffff;
      end
      while (!host_tx_tready) begin
        @(negedge host_clk);
      end
      @(posedge host_clk);
    end
    @(negedge host_clk);
    host_tx_tvalid = 1'b0;
  endtask

  // core side checker
  byte unsigned got[$];
  logic [7:0]   got_user;
  bit           in_frame = 1'b0;

  task automatic finish_frame(bit aborted);
    sent_frame_t f;
    bit matched = 1'b0;
    while (!matched) begin
      if (sent.size() == 0) begin
        $display("ERROR: frame of %0d bytes with no frame sent", got.size());
        errors++;
        return;
      end
      f = sent.pop_front();
      if (aborted && f.aborts && got.size() <= f.bytes.size()) begin
        matched = 1'b1;
        for (int i = 0; i < got.size(); i++) begin
          if (got[i] != f.bytes[i]) begin
            matched = 1'b0;
          end
        end
      end else if (!aborted && !f.aborts && got.size() == f.bytes.size() && got_user == f.user) begin
        matched = 1'b1;
        for (int i = 0; i < got.size(); i++) begin
          if (got[i] != (f.bytes[i] ^ ((break_check && i == 0) ? 8'h01 : 8'h00))) begin
            matched = 1'b0;
          end
        end
      end
      if (!matched) begin
        if (allow_loss) begin
          frames_lost++;
        end else begin
          $display("ERROR: frame %0d (%0d bytes, aborted %0d) does not match the next frame sent (%0d bytes)",
                   frames_checked, got.size(), aborted, f.bytes.size());
          errors++;
          return;
        end
      end
    end
    if (aborted) begin
      aborts_seen++;
    end
    frames_checked++;
  endtask

  // core cycles of the drain measurement, from the first beat taken to the last
  bit measuring = 1'b0;
  int drain_beats = 0;
  int drain_cycles = 0;
  int drain_clock = 0;

  // ready changes on the falling edge, where a transfer at the next rising edge is already known
  always @(negedge core_clk) begin
    logic ready_chosen;
    logic enable_not_ready;
    logic enable_ready;
    ready_chosen = $urandom_range(99) >= core_stall_percent;

    // The register file read must not wait for ready in the same cycle, which would close
    // a timing loop through tx_ingest.
    beat_ready = 1'b0;
    #1;
    enable_not_ready = crossing.read_enable;
    beat_ready = 1'b1;
    #1;
    enable_ready = crossing.read_enable;
    beat_ready = ready_chosen;
    #1;
    if (enable_not_ready !== enable_ready) begin
      $display("ERROR: register file read depends on beat_ready in the same cycle");
      errors++;
    end

    if (measuring && (drain_beats > 0 || (beat_valid && beat_ready))) begin
      drain_clock++;
      if (beat_valid && beat_ready) begin
        drain_beats++;
        drain_cycles = drain_clock;
      end
    end
    if (host_in_reset || !core_rst_n) begin
      in_frame = 1'b0;
      got.delete();
    end else if (beat_valid && beat_ready) begin
      if (!in_frame) begin
        got.delete();
        got_user = beat.user;
        in_frame = 1'b1;
      end else if (beat.user != got_user) begin
        $display("ERROR: request changed inside a frame");
        errors++;
      end
      if (!beat.last && beat.bytes != 5'd16) begin
        $display("ERROR: beat of %0d bytes before the last", beat.bytes);
        errors++;
      end
      for (int i = 0; i < 16; i++) begin
        if (5'(i) < beat.bytes) begin
          got.push_back(beat.data[8*i +: 8]);
        end
      end
      if (beat.last) begin
        in_frame = 1'b0;
        finish_frame(beat.bytes == 5'd0);
      end
    end
  end

  // tready after a core reset
  int ready_cycles;

  task automatic core_reset_pulse(int cycles);
    ready_cycles = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fork
      begin
        repeat (4) begin
          @(posedge host_clk);
        end
        #1;
        if (host_tx_tready) begin
          $display("ERROR: host_tx_tready still high 4 host cycles after core reset");
          errors++;
        end
      end
    join_none
    repeat (cycles) begin
      @(posedge core_clk);
    end
    core_rst_n <= 1'b1;
  endtask

  task automatic host_reset_pulse(int cycles);
    @(negedge host_clk);
    host_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge host_clk);
    end
    host_rst_n <= 1'b1;
  endtask

  task automatic drain();
    int quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      quiet = (beat_valid || write_valid || stream.in_valid) ? 0 : quiet + 1;
    end
  endtask

  initial begin
    int drops_before;
    break_check = $test$plusargs("break_check");
    repeat (20) @(posedge host_clk);
    host_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);

    // frames from 1 byte to 8 KB, many longer than the 64 beats of the FIFO, back to back
    host_idle_percent = 0;
    core_stall_percent = 0;
    send_frame(1, 8'h21);
    send_frame(16, 8'h02);
    send_frame(17, 8'h03);
    send_frame(1500, 8'h2b);
    send_frame(1025, 8'h05);
    send_frame(8192, 8'h3f);
    send_frame(64, 8'h00);
    drain();
    $display("back to back: %0d frames checked", frames_checked);

    // random lengths with idle cycles on the host and stalls on the core side
    host_idle_percent = 20;
    core_stall_percent = 30;
    for (int n = 0; n < 60; n++) begin
      send_frame($urandom_range(n % 4 == 0 ? 8192 : 1200, 1), 8'($urandom_range(63)));
    end
    drain();
    $display("random: %0d frames checked", frames_checked);

    // Short frames queued while the core side stalls leave at one beat a cycle, with no
    // gap at a frame boundary.
    host_idle_percent = 0;
    core_stall_percent = 100;
    for (int n = 0; n < 12; n++) begin
      send_frame(n % 3 == 0 ? 20 : 16, 8'(n));
    end
    repeat (20) @(posedge core_clk);
    measuring = 1'b1;
    core_stall_percent = 0;
    drain();
    measuring = 1'b0;
    $display("drain of short frames: %0d beats in %0d cycles", drain_beats, drain_cycles);
    if (drain_beats != 16 || drain_cycles != drain_beats) begin
      $display("ERROR: short frames drained at %0d beats in %0d cycles, expected 16 in 16", drain_beats, drain_cycles);
      errors++;
    end

    // oversize frame and a frame whose last beat keeps no byte, both aborted and counted
    drops_before = dropped_count();
    send_frame(8200, 8'h11);
    send_frame(40, 8'h12, 1'b1);
    send_frame(100, 8'h13);
    drain();
    if (dropped_count() != drops_before + 2) begin
      $display("ERROR: dropped count %0d, expected %0d", dropped_count(), drops_before + 2);
      errors++;
    end
    if (aborts_seen != 2) begin
      $display("ERROR: %0d abort beats seen, expected 2", aborts_seen);
      errors++;
    end

    // core reset in the middle of a long frame: tready falls, the frame is cut and counted
    allow_loss = 1'b1;
    drops_before = dropped_count();
    fork
      send_frame(6000, 8'h14);
      begin
        repeat (100) @(posedge host_clk);
        core_reset_pulse(16);
      end
    join
    send_frame(300, 8'h15);
    drain();
    if (dropped_count() != drops_before + 1) begin
      $display("ERROR: dropped count %0d after a core reset, expected %0d", dropped_count(), drops_before + 1);
      errors++;
    end

    // host reset in the middle of a frame: the core side restarts at a frame boundary
    fork
      send_frame(4000, 8'h16);
      begin
        repeat (80) @(posedge host_clk);
        host_reset_pulse(16);
      end
    join_any
    disable fork;
    host_tx_tvalid = 1'b0;
    @(posedge host_clk iff host_rst_n);
    repeat (10) @(posedge host_clk);
    sent.delete();
    send_frame(700, 8'h17);
    send_frame(33, 8'h18);
    drain();

    // a frame sent in the first host cycle after the core reset ends
    fork
      begin
        core_reset_pulse(16);
      end
    join
    sent.delete();
    @(posedge host_clk);
    send_frame(90, 8'h19);
    drain();

    if (sent.size() != 0) begin
      $display("ERROR: %0d frames never arrived", sent.size());
      errors++;
    end
    $display("host_tx_crossing_tb: %0d frames checked, %0d lost to resets, %0d errors",
             frames_checked, frames_lost, errors);
    if (errors != 0) begin
      $error("FAIL host_tx_crossing_tb");
    end else begin
      $display("PASS host_tx_crossing_tb");
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("host_tx_crossing_tb timed out");
    $finish;
  end

endmodule
