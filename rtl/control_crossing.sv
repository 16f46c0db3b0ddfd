// Control crossing between ring_clk and core_clk.
// Two toggle handshakes start on the ring side: one copies the whole
// configuration into the core, one asks statistics for a 64-bit counter and
// brings the value back, and the data of each sits still in flops while its
// toggle crosses. The core's acknowledge flops follow the synchronized ring toggles
// while either domain is in reset, and the ring holds its toggles while the core is in
// reset, so no false request appears at release.
module control_crossing
  import offload_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      host_rst_n,

  // ring side
  input  core_config_t              ring_config,
  input  logic                      config_write,
  output logic                      config_busy,
  input  logic [6:0]                counter_select,
  input  logic                      counter_select_write,
  output logic                      counter_busy,
  output logic                      counter_ready,
  output logic                      counter_failed,
  output logic [63:0]               counter_snapshot,
  output logic                      core_in_reset,
  output logic                      host_in_reset,
  input  logic [HOST_DROP_BITS-1:0] host_tx_dropped_gray,
  output logic [HOST_DROP_BITS-1:0] host_tx_drops,

  // core side
  output core_config_t              core_config,
  output logic                      counter_request,
  output logic [6:0]                counter_index,
  input  logic                      counter_done,
  input  logic [63:0]               counter_value
);

  // A reset moves a toggle in one step, so each toggle passes through one stage more
  // than the peer's reset level and the peer sees the reset first.
  localparam int TOGGLE_STAGES = 3;

  // reset levels
  logic core_rst_ring_n;
  logic host_rst_ring_n;
  logic ring_rst_core_n;
  logic ring_in_reset;

  synchronizer core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_rst_ring_n)
  );

  synchronizer host_reset_sync (
    .clk (ring_clk),
    .d   (host_rst_n),
    .q   (host_rst_ring_n)
  );

  synchronizer ring_reset_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_core_n)
  );

  assign core_in_reset = !core_rst_ring_n;
  assign host_in_reset = !host_rst_ring_n;
  assign ring_in_reset = !ring_rst_core_n;

  // configuration, ring side
  logic         config_request;
  logic         config_ack;
  logic         config_request_core;
  logic         config_ack_ring;
  logic         config_dirty;
  logic         config_in_flight;
  core_config_t config_hold;

  synchronizer #(.WIDTH(1), .STAGES(TOGGLE_STAGES)) config_request_sync (
    .clk (core_clk),
    .d   (config_request),
    .q   (config_request_core)
  );

  synchronizer #(.WIDTH(1), .STAGES(TOGGLE_STAGES)) config_ack_sync (
    .clk (ring_clk),
    .d   (config_ack),
    .q   (config_ack_ring)
  );

  assign config_in_flight = config_request != config_ack_ring;
  assign config_busy = config_dirty || config_in_flight;

  // After a reset on either side the ring copy is sent again, so the two
  // copies agree. A write during a transfer is sent after it, so the core
  // always ends with the last value written.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
      config_dirty <= 1'b1;
    end else if (core_in_reset) begin
      config_dirty <= 1'b1;
    end else if (config_dirty && !config_in_flight) begin
      config_request <= !config_request;
      config_dirty <= config_write;
    end else if (config_write) begin
      config_dirty <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_dirty && !config_in_flight && !core_in_reset) begin
      config_hold <= ring_config;
    end
  end

  // configuration, core side
  // The configuration words sit by their loads across the core, far from the reset
  // synchronizer, and a hold buffer for shift on their inputs left the reset path 110 ps short
  // at SS. A local copy of the reset, one cycle later, keeps that path short. The ring side
  // holds its toggles for far longer than that cycle after a core reset.
  logic config_reset;

  always_ff @(posedge core_clk) begin
    config_reset <= !core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      config_ack <= config_request_core;
      core_config <= CONFIG_RESET;
    end else if (ring_in_reset) begin
      config_ack <= config_request_core;
    end else if (config_request_core != config_ack) begin
      config_ack <= config_request_core;
      core_config <= config_hold;
    end
  end

  // counter read, ring side
  logic        counter_toggle;
  logic        counter_ack;
  logic        counter_toggle_core;
  logic        counter_ack_ring;
  logic        counter_start;
  logic        counter_outstanding;
  logic        counter_arrived;
  logic [6:0]  counter_index_hold;
  logic [63:0] counter_value_hold;

  synchronizer #(.WIDTH(1), .STAGES(TOGGLE_STAGES)) counter_request_sync (
    .clk (core_clk),
    .d   (counter_toggle),
    .q   (counter_toggle_core)
  );

  synchronizer #(.WIDTH(1), .STAGES(TOGGLE_STAGES)) counter_ack_sync (
    .clk (ring_clk),
    .d   (counter_ack),
    .q   (counter_ack_ring)
  );

  assign counter_busy = counter_start || counter_outstanding;
  assign counter_arrived = counter_outstanding && counter_toggle == counter_ack_ring;

  // A new toggle waits until the acknowledge matches the last one. After a reset the core's
  // answer to a request cut by the reset can still be on its way, and it must not be taken
  // for the answer to the new one.
  logic counter_idle;

  assign counter_idle = counter_toggle == counter_ack_ring;

  // A new select during a read waits for it and discards its value, so the
  // snapshot always belongs to the last select written.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      counter_toggle <= 1'b0;
      counter_start <= 1'b0;
      counter_outstanding <= 1'b0;
      counter_ready <= 1'b0;
      counter_failed <= 1'b0;
      counter_snapshot <= '0;
    end else if (core_in_reset) begin
      counter_start <= 1'b0;
      counter_outstanding <= 1'b0;
      if (counter_busy || counter_select_write) begin
        counter_ready <= 1'b0;
        counter_failed <= 1'b1;
      end
    end else begin
      if (counter_select_write) begin
        counter_start <= 1'b1;
        counter_ready <= 1'b0;
        counter_failed <= 1'b0;
      end else if (counter_start && !counter_outstanding && counter_idle) begin
        counter_start <= 1'b0;
        counter_outstanding <= 1'b1;
        counter_toggle <= !counter_toggle;
      end
      if (counter_arrived) begin
        counter_outstanding <= 1'b0;
        if (!counter_start && !counter_select_write) begin
          counter_ready <= 1'b1;
          counter_snapshot <= counter_value_hold;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (counter_start && !counter_outstanding && counter_idle && !counter_select_write && !core_in_reset) begin
      counter_index_hold <= counter_select;
    end
  end

  // counter read, core side
  typedef enum logic [1:0] {
    COUNTER_IDLE,
    COUNTER_READING,
    COUNTER_DRAINING
  } counter_state_t;

  counter_state_t counter_state;

  // A read that the ring side gave up still ends with one done pulse, which
  // is drained before the next request so that values never get mixed up.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counter_ack <= counter_toggle_core;
      counter_state <= COUNTER_IDLE;
      counter_request <= 1'b0;
    end else begin
      counter_request <= 1'b0;
      if (ring_in_reset) begin
        counter_ack <= counter_toggle_core;
      end
      case (counter_state)
        COUNTER_IDLE: begin
          if (!ring_in_reset && counter_toggle_core != counter_ack) begin
            counter_request <= 1'b1;
            counter_state <= COUNTER_READING;
          end
        end
        COUNTER_READING: begin
          if (counter_done) begin
            counter_state <= COUNTER_IDLE;
            if (!ring_in_reset) begin
              counter_ack <= !counter_ack;
            end
          end else if (ring_in_reset) begin
            counter_state <= COUNTER_DRAINING;
          end
        end
        default: begin
          if (counter_done) begin
            counter_state <= COUNTER_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (counter_state == COUNTER_IDLE && !ring_in_reset && counter_toggle_core != counter_ack) begin
      counter_index <= counter_index_hold;
    end
    if (counter_state == COUNTER_READING && counter_done) begin
      counter_value_hold <= counter_value;
    end
  end

  // host count of dropped transmit frames
  logic [HOST_DROP_BITS-1:0] drops_gray;
  logic [HOST_DROP_BITS-1:0] drops_gray_previous;

  synchronizer #(.WIDTH(HOST_DROP_BITS)) drops_sync (
    .clk (ring_clk),
    .d   (host_tx_dropped_gray),
    .q   (drops_gray)
  );

  // A host reset clears the Gray count in one step, so one ring sample can mix old and new
  // bits. We convert a code only when two samples in a row agree, which passes the old
  // count or zero but never the mix.
  always_ff @(posedge ring_clk) begin
    drops_gray_previous <= drops_gray;
    if (drops_gray == drops_gray_previous) begin
      for (int i = 0; i < HOST_DROP_BITS; i++) begin
        host_tx_drops[i] <= ^(drops_gray >> i);
      end
    end
  end

endmodule
