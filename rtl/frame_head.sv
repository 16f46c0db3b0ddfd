// Frame head rows: the first 16 payload bytes of every open frame
//
// Each parser writes the first word of an accepted fragment whose frame offset is below 16,
// rotated to that offset, into the row of the fragment's entry. Only bytes from the start to
// the end offset are written, so the fragments of one frame fill disjoint bytes. The rows
// have one write port: port 0 goes first, and a write of port 1 in the same cycle waits one
// cycle in a pending register. Every byte of a row has its own clock gate, so the rows need
// no hold muxes. The reader takes a registered copy of a row when it takes a completed frame
// and sends the frame's first beat from it.
module frame_head
  import offload_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_enable,

  // rx_parser, one request each
  input  logic [1:0]                        write_valid,
  input  logic [1:0][ENTRY_BITS-1:0]        write_entry,
  input  logic [1:0][3:0]                   write_start,
  input  logic [1:0][4:0]                   write_end,
  input  logic [1:0][127:0]                 write_data,

  // rx_reader
  input  logic                              read_enable,
  input  logic [ENTRY_BITS-1:0]             read_entry,
  output logic [127:0]                      read_row,

  // completion and reader start, for the write check only
  input  logic                              completion_valid,
  input  logic [ENTRY_BITS-1:0]             completion_entry,
  input  logic                              reader_started_valid,
  input  logic [ENTRY_BITS-1:0]             reader_started_entry,
  input  logic                              reader_done_valid,
  input  logic [ENTRY_BITS-1:0]             reader_done_entry
);

  // port 1 behind port 0
  // A parser pushes at most one first word every two cycles, so a write that waited is
  // always written in the next cycle, when neither port brings one.
  logic                  pending_valid;
  logic [ENTRY_BITS-1:0] pending_entry;
  logic [3:0]            pending_start;
  logic [4:0]            pending_end;
  logic [127:0]          pending_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_valid == 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid == 2'b11) begin
      pending_entry <= write_entry[1];
      pending_start <= write_start[1];
      pending_end <= write_end[1];
      pending_data <= write_data[1];
    end
  end

  // write port
  logic                  port_valid;
  logic [ENTRY_BITS-1:0] port_entry;
  logic [3:0]            port_start;
  logic [4:0]            port_end;
  logic [127:0]          port_data;

  always_comb begin
    if (pending_valid) begin
      port_valid = 1'b1;
      port_entry = pending_entry;
      port_start = pending_start;
      port_end = pending_end;
      port_data = pending_data;
    end else if (write_valid[0]) begin
      port_valid = 1'b1;
      port_entry = write_entry[0];
      port_start = write_start[0];
      port_end = write_end[0];
      port_data = write_data[0];
    end else begin
      port_valid = write_valid[1];
      port_entry = write_entry[1];
      port_start = write_start[1];
      port_end = write_end[1];
      port_data = write_data[1];
    end
  end

  // byte lanes
  logic [15:0]  lane_select;
  logic [127:0] rotated;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      lane_select[j] = port_valid && 4'(j) >= port_start && 5'(j) < port_end;
      rotated[8*j +: 8] = port_data[8 * ((j - int'(port_start)) & 15) +: 8];
    end
  end

  // rows, a clock gate a byte
  logic [OPEN_FRAMES-1:0][127:0] rows;

  for (genvar r = 0; r < OPEN_FRAMES; r++) begin : row
    for (genvar j = 0; j < 16; j++) begin : lane
      logic       byte_clk;
      logic [7:0] stored;

      clock_gate gate (
        .clk         (clk),
        .enable      (lane_select[j] && port_entry == ENTRY_BITS'(r)),
        .test_enable (scan_enable),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        stored <= rotated[8*j +: 8];
      end

      assign rows[r][8*j +: 8] = stored;
    end
  end

  // read register
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_row <= rows[read_entry];
    end
  end

  // write check
  // A row is sealed from its frame's completion until the reader takes or skips the frame. A
  // write in the completion cycle itself counts too, since an idle reader reads the row then.
  logic [OPEN_FRAMES-1:0] sealed;
  logic [OPEN_FRAMES-1:0] completing;

  always_comb begin
    for (int r = 0; r < OPEN_FRAMES; r++) begin
      completing[r] = completion_valid && completion_entry == ENTRY_BITS'(r);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sealed <= '0;
    end else begin
      for (int r = 0; r < OPEN_FRAMES; r++) begin
        sealed[r] <= (sealed[r] || completing[r])
                     && !(reader_started_valid && reader_started_entry == ENTRY_BITS'(r))
                     && !(reader_done_valid && reader_done_entry == ENTRY_BITS'(r));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lane_select != '0 && (sealed[port_entry] || completing[port_entry])))
        else $error("frame_head: write to entry %0d between completion and read", port_entry);
      assert (!(pending_valid && write_valid != 2'b00))
        else $error("frame_head: port write in the cycle of a waiting write");
    end
  end

endmodule
