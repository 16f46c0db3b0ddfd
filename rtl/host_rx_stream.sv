// Host receive AXI4-Stream output.
// An output register and a skid register take beats from host_rx_crossing, so
// host_rx_tready only enables flops. When the core side resets with a frame
// still open here, we close it with one extra tlast beat that has no valid
// bytes and the aborted flag, and report it to the crossing for counting.
module host_rx_stream
  import offload_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // from host_rx_crossing
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_last,
  input  rx_status_t   in_status,
  output logic         in_ready,
  input  logic         core_in_reset,
  output logic         frame_aborted,

  // AXI4-Stream
  output logic [127:0] host_rx_tdata,
  output logic [15:0]  host_rx_tkeep,
  output logic         host_rx_tlast,
  output logic [7:0]   host_rx_tuser,
  output logic         host_rx_tvalid,
  input  logic         host_rx_tready
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  rx_status_t   skid_status;

  logic         frame_open;
  logic         abort_pending;
  logic         abort_needed;
  logic         take;
  logic         inject;
  logic         load_valid;
  logic [127:0] load_data;
  logic [15:0]  load_keep;
  logic         load_last;
  rx_status_t   load_status;
  logic         output_free;
  logic [15:0]  keep_from_bytes;

  // byte count to keep mask, low bytes first
  always_comb begin
    keep_from_bytes = '0;
    for (int i = 0; i < 16; i++) begin
      keep_from_bytes[i] = 5'(i) < in_bytes;
    end
  end

  // An abort waits for a free slot, even past the end of the core reset, and
  // blocks the crossing until it is sent.
  assign abort_needed = abort_pending || (frame_open && core_in_reset);
  assign in_ready = !skid_valid && !abort_needed;
  assign take = in_valid && in_ready;
  assign inject = abort_needed && !skid_valid;
  assign frame_aborted = inject;

  always_comb begin
    load_valid = take || inject;
    load_data = in_data;
    load_keep = keep_from_bytes;
    load_last = in_last;
    load_status = in_status;
    if (inject) begin
      load_data = '0;
      load_keep = '0;
      load_last = 1'b1;
      load_status = '0;
      load_status.aborted = 1'b1;
      load_status.verdict = VERDICT_NOT_CHECKED;
    end
  end

  assign output_free = !host_rx_tvalid || host_rx_tready;

  // frame tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      abort_pending <= 1'b0;
    end else if (inject) begin
      frame_open <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (take) begin
        frame_open <= !in_last;
      end
      if (frame_open && core_in_reset) begin
        abort_pending <= 1'b1;
      end
    end
  end

  // output and skid registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rx_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        host_rx_tvalid <= skid_valid || load_valid;
      end
      if (output_free) begin
        skid_valid <= 1'b0;
      end else if (load_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // sideband is reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rx_tkeep <= '0;
      host_rx_tlast <= 1'b0;
      host_rx_tuser <= '0;
    end else if (output_free && (skid_valid || load_valid)) begin
      if (skid_valid) begin
        host_rx_tkeep <= skid_keep;
        host_rx_tlast <= skid_last;
        host_rx_tuser <= skid_status;
      end else begin
        host_rx_tkeep <= load_keep;
        host_rx_tlast <= load_last;
        host_rx_tuser <= load_status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        host_rx_tdata <= skid_data;
      end else begin
        host_rx_tdata <= load_data;
      end
    end
    if (!output_free && load_valid) begin
      skid_data <= load_data;
      skid_keep <= load_keep;
      skid_last <= load_last;
      skid_status <= load_status;
    end
  end

endmodule
