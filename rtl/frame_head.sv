// Frame head rows: the first 16 payload bytes of every open frame
//
// Each parser writes the first word of an accepted fragment whose frame offset is below 16,
// rotated to that offset, into the row of the fragment's entry. Only bytes from the start to
// the end offset are written, so the fragments of one frame fill disjoint bytes and both
// ports can write in one cycle. The reader takes a registered copy of a row when it takes a
// completed frame and sends the frame's first beat from it.
module frame_head
  import offload_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // rx_parser, one write port each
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

  logic [OPEN_FRAMES-1:0][127:0] rows;

  // byte lanes of each port
  logic [1:0][15:0]  lane_select;
  logic [1:0][127:0] rotated;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 16; j++) begin
        lane_select[p][j] = write_valid[p] && 4'(j) >= write_start[p]
                            && 5'(j) < write_end[p];
        rotated[p][8*j +: 8] = write_data[p][8 * ((j - int'(write_start[p])) & 15) +: 8];
      end
    end
  end

  // row writes
  // Both ports may write one row in the same cycle, each to its own bytes, so the port is
  // picked per byte.
  always_ff @(posedge clk) begin
    for (int r = 0; r < OPEN_FRAMES; r++) begin
      for (int j = 0; j < 16; j++) begin
        if (lane_select[0][j] && write_entry[0] == ENTRY_BITS'(r)) begin
          rows[r][8*j +: 8] <= rotated[0][8*j +: 8];
        end else if (lane_select[1][j] && write_entry[1] == ENTRY_BITS'(r)) begin
          rows[r][8*j +: 8] <= rotated[1][8*j +: 8];
        end
      end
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
      for (int p = 0; p < 2; p++) begin
        assert (!(lane_select[p] != '0 && (sealed[write_entry[p]] || completing[write_entry[p]])))
          else $error("frame_head: port %0d writes entry %0d between completion and read", p,
                      write_entry[p]);
      end
    end
  end

endmodule
