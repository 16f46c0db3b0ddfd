// Unit test of statistics: dense events, exact counts, reads during updates
`timescale 1ps/1ps
module statistics_tb;
  import offload_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #391 clk = !clk;

  logic [EVENTS-1:0] events = '0;
  logic              counter_request = 1'b0;
  logic [6:0]        counter_index = '0;
  logic              counter_done;
  logic [63:0]       counter_value;

  statistics dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .events          (events),
    .counter_request (counter_request),
    .counter_index   (counter_index),
    .counter_done    (counter_done),
    .counter_value   (counter_value)
  );

  int errors = 0;
  longint expected [EVENTS];
  int event_percent = 100;

  // events change at the falling edge and count at the rising one
  always @(negedge clk) begin
    for (int e = 0; e < EVENTS; e++) begin
      events[e] = rst_n && ($urandom_range(99) < event_percent);
    end
  end

  always @(posedge clk) begin
    for (int e = 0; e < EVENTS; e++) begin
      if (!rst_n) begin
        expected[e] = 0;
      end else if (events[e]) begin
        expected[e]++;
      end
    end
  end

  task automatic read(int index, output logic [63:0] value, output int cycles);
    @(negedge clk);
    counter_request = 1'b1;
    counter_index = 7'(index);
    @(negedge clk);
    counter_request = 1'b0;
    cycles = 1;
    while (!counter_done) begin
      @(negedge clk);
      cycles++;
    end
    value = counter_value;
  endtask

  initial begin
    logic [63:0] value;
    int cycles;
    longint low;
    longint high;
    int longest = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // every event in every cycle, from the first cycle after reset
    repeat (3000) @(negedge clk);

    // reads while every event keeps counting
    for (int e = 0; e < EVENTS; e++) begin
      low = expected[e];
      read(e, value, cycles);
      high = expected[e];
      if (cycles > longest) begin
        longest = cycles;
      end
      if (value < low || value > high) begin
        $display("ERROR counter %0d read %0d outside %0d..%0d", e, value, low, high);
        errors++;
      end
    end

    // exact counts once the events stop
    event_percent = 0;
    repeat (200) @(negedge clk);
    for (int e = 0; e < COUNTERS; e++) begin
      read(e, value, cycles);
      if (value != (e < EVENTS ? expected[e] : 0)) begin
        $display("ERROR counter %0d read %0d, expected %0d", e, value, e < EVENTS ? expected[e] : 0);
        errors++;
      end
    end

    // sparse events, then a reset clears every counter
    event_percent = 3;
    repeat (2000) @(negedge clk);
    event_percent = 0;
    repeat (200) @(negedge clk);
    for (int e = 0; e < EVENTS; e++) begin
      read(e, value, cycles);
      if (value != expected[e]) begin
        $display("ERROR sparse counter %0d read %0d, expected %0d", e, value, expected[e]);
        errors++;
      end
    end
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    read(EV_RX_FRAMES, value, cycles);
    if (value != 0 || cycles < COUNTERS) begin
      $display("ERROR read after reset gave %0d after %0d cycles", value, cycles);
      errors++;
    end

    $display("longest read under load: %0d cycles, errors %0d", longest, errors);
    if (errors == 0) begin
      $display("PASS statistics_tb");
    end else begin
      $display("FAIL statistics_tb");
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL statistics_tb watchdog");
    $finish;
  end

endmodule
