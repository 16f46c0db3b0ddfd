// Event counters of the core domain.
// Each event pulse adds to a small accumulator, and a scan over the events
// flushes every non-zero accumulator into its 64-bit counter in the RAM by a
// read, an add and a write. A counter read from control_crossing runs as one
// more such slot, so its value includes every event taken into the
// accumulator up to the slot's first cycle. After reset the RAM is cleared
// while the accumulators keep counting.
module statistics
  import offload_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EVENTS-1:0] events,

  // counter read, one request outstanding, one done pulse for each request
  input  logic              counter_request,
  input  logic [6:0]        counter_index,
  output logic              counter_done,
  output logic [63:0]       counter_value
);

  // An event is visited at least every 3 x (EVENTS + 2) cycles, and the clear
  // after reset takes COUNTERS cycles, so 8 bits never overflow.
  localparam int ACCUMULATOR_BITS = 8;
  localparam int EVENT_BITS = $clog2(EVENTS);

  typedef enum logic [1:0] {
    CLEAR,
    SCAN,
    ADD,
    WRITE
  } state_t;

  state_t                      state;
  state_t                      state_next;
  logic [ACCUMULATOR_BITS-1:0] accumulator [EVENTS];
  logic [6:0]                  clear_address;
  logic [EVENT_BITS-1:0]       scan_event;
  logic                        read_pending;
  logic [6:0]                  read_index;
  logic                        slot_start;
  logic                        slot_is_read;
  logic [6:0]                  slot_address;
  logic [6:0]                  start_address;
  logic                        start_is_read;
  logic [ACCUMULATOR_BITS-1:0] slot_amount;
  logic [63:0]                 sum;
  logic                        capture;
  logic [EVENT_BITS-1:0]       capture_event;
  logic                        scan_hit;

  logic                        ram_enable;
  logic                        ram_write;
  logic [6:0]                  ram_address;
  logic [63:0]                 ram_write_data;
  logic [63:0]                 ram_read_data;

  sram_128x64 counters (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // slot choice, a counter read first
  assign scan_hit = accumulator[scan_event] != '0;
  assign slot_start = state == SCAN && (read_pending || scan_hit);
  assign start_is_read = read_pending;
  assign start_address = read_pending ? read_index : 7'(scan_event);

  // A read slot of an event counter takes that accumulator as well
  always_comb begin
    capture = 1'b0;
    capture_event = scan_event;
    if (slot_start) begin
      if (read_pending) begin
        capture = read_index < 7'(EVENTS);
        capture_event = read_index[EVENT_BITS-1:0];
      end else begin
        capture = 1'b1;
      end
    end
  end

  // accumulators
  always_ff @(posedge clk) begin
    for (int e = 0; e < EVENTS; e++) begin
      if (!rst_n) begin
        accumulator[e] <= '0;
      end else if (capture && capture_event == EVENT_BITS'(e)) begin
        accumulator[e] <= ACCUMULATOR_BITS'(events[e]);
      end else begin
        accumulator[e] <= accumulator[e] + ACCUMULATOR_BITS'(events[e]);
      end
    end
  end

  // slot sequence
  always_comb begin
    state_next = state;
    case (state)
      CLEAR:   state_next = clear_address == 7'(COUNTERS - 1) ? SCAN : CLEAR;
      SCAN:    state_next = slot_start ? ADD : SCAN;
      ADD:     state_next = WRITE;
      WRITE:   state_next = SCAN;
      default: state_next = SCAN;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      clear_address <= '0;
      scan_event <= '0;
      read_pending <= 1'b0;
    end else begin
      state <= state_next;
      if (state == CLEAR) begin
        clear_address <= clear_address + 7'd1;
      end
      if (state == SCAN && !(slot_start && read_pending)) begin
        scan_event <= scan_event + 1'b1;
      end
      if (slot_start && read_pending) begin
        read_pending <= 1'b0;
      end else if (counter_request) begin
        read_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (counter_request) begin
      read_index <= counter_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_is_read <= 1'b0;
    end else if (slot_start) begin
      slot_is_read <= start_is_read;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_address <= start_address;
      slot_amount <= capture ? accumulator[capture_event] : '0;
    end
    if (state == ADD) begin
      sum <= ram_read_data + 64'(slot_amount);
    end
  end

  // RAM port, one slot every three cycles at most
  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = start_address;
    ram_write_data = sum;
    if (state == CLEAR) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = clear_address;
      ram_write_data = '0;
    end else if (state == WRITE) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = slot_address;
    end else if (slot_start) begin
      ram_enable = 1'b1;
    end
  end

  // no accumulator wraps before its flush
  always_ff @(posedge clk) begin
    for (int e = 0; e < EVENTS; e++) begin
      if (rst_n && events[e] && accumulator[e] == '1) begin
        assert (capture && capture_event == EVENT_BITS'(e))
          else $error("statistics: accumulator %0d overflowed", e);
      end
    end
  end

  assign counter_done = state == WRITE && slot_is_read;
  assign counter_value = sum;

endmodule
