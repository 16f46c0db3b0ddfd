// Register map of the engine on the ring clock
module control_registers
  import offload_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // from register_ring
  input  logic [15:0]  register_address,
  input  logic         register_write_access,
  input  logic         register_write,
  input  logic [31:0]  register_write_data,
  output logic [31:0]  register_read_data,
  output logic         register_error,

  // configuration and counter reads, to control_crossing
  output core_config_t ring_config,
  output logic         config_write,
  output logic [6:0]   counter_select,
  output logic         counter_select_write,

  // status, from control_crossing
  input  logic         config_busy,
  input  logic         counter_busy,
  input  logic         counter_ready,
  input  logic         counter_failed,
  input  logic [63:0]  counter_snapshot,
  input  logic         core_in_reset,
  input  logic         host_in_reset,
  input  logic [HOST_DROP_BITS-1:0] host_tx_drops
);

  // byte addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_RX_PAGE_CAP = 16'h0008;
  localparam logic [15:0] ADDRESS_RX_TIMEOUT = 16'h000C;
  localparam logic [15:0] ADDRESS_TX_FRAGMENT_SIZE = 16'h0010;
  localparam logic [15:0] ADDRESS_TX_STAGE_SHARE = 16'h0014;
  localparam logic [15:0] ADDRESS_TX_RING_TIMEOUT = 16'h0018;
  localparam logic [15:0] ADDRESS_STATUS = 16'h001C;
  localparam logic [15:0] ADDRESS_COUNTER_SELECT = 16'h0020;
  localparam logic [15:0] ADDRESS_COUNTER_STATUS = 16'h0024;
  localparam logic [15:0] ADDRESS_COUNTER_LOW = 16'h0028;
  localparam logic [15:0] ADDRESS_COUNTER_HIGH = 16'h002C;
  localparam logic [15:0] ADDRESS_TX_HOST_DROPS = 16'h0030;

  // "OE" and revision 1
  localparam logic [31:0] ENGINE_ID = 32'h4F45_0001;

  logic        read_only;
  logic        mapped;
  logic [8:0]  fragment_size;

  // decode
  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    register_read_data = '0;
    case (register_address)
      ADDRESS_ID: begin
        read_only = 1'b1;
        register_read_data = ENGINE_ID;
      end
      ADDRESS_CONTROL: begin
        register_read_data[0] = ring_config.rx_enable;
        register_read_data[1] = ring_config.tx_enable;
      end
      ADDRESS_RX_PAGE_CAP: begin
        register_read_data[7:0] = ring_config.rx_page_cap0;
        register_read_data[15:8] = ring_config.rx_page_cap1;
      end
      ADDRESS_RX_TIMEOUT: begin
        register_read_data[7:0] = ring_config.rx_timeout;
      end
      ADDRESS_TX_FRAGMENT_SIZE: begin
        register_read_data[8:0] = ring_config.tx_fragment_size;
      end
      ADDRESS_TX_STAGE_SHARE: begin
        register_read_data[6:0] = ring_config.tx_stage_share0;
        register_read_data[14:8] = ring_config.tx_stage_share1;
      end
      ADDRESS_TX_RING_TIMEOUT: begin
        register_read_data[7:0] = ring_config.tx_ring_timeout;
      end
      ADDRESS_STATUS: begin
        read_only = 1'b1;
        register_read_data[0] = core_in_reset;
        register_read_data[1] = host_in_reset;
        register_read_data[2] = config_busy;
        register_read_data[3] = counter_busy;
      end
      ADDRESS_COUNTER_SELECT: begin
        register_read_data[6:0] = counter_select;
      end
      ADDRESS_COUNTER_STATUS: begin
        read_only = 1'b1;
        register_read_data[0] = counter_ready;
        register_read_data[1] = counter_failed;
      end
      ADDRESS_COUNTER_LOW: begin
        read_only = 1'b1;
        register_read_data = counter_snapshot[31:0];
      end
      ADDRESS_COUNTER_HIGH: begin
        read_only = 1'b1;
        register_read_data = counter_snapshot[63:32];
      end
      ADDRESS_TX_HOST_DROPS: begin
        read_only = 1'b1;
        register_read_data[HOST_DROP_BITS-1:0] = host_tx_drops;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign register_error = !mapped || (register_write_access && read_only);

  // fragment size is held to 128..256 bytes
  always_comb begin
    if (register_write_data[8:0] > 9'd256) begin
      fragment_size = 9'd256;
    end else if (register_write_data[8:0] < 9'd128) begin
      fragment_size = 9'd128;
    end else begin
      fragment_size = register_write_data[8:0];
    end
  end

  // writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_config <= CONFIG_RESET;
      counter_select <= '0;
    end else if (register_write) begin
      case (register_address)
        ADDRESS_CONTROL: begin
          ring_config.rx_enable <= register_write_data[0];
          ring_config.tx_enable <= register_write_data[1];
        end
        ADDRESS_RX_PAGE_CAP: begin
          ring_config.rx_page_cap0 <= register_write_data[7:0];
          ring_config.rx_page_cap1 <= register_write_data[15:8];
        end
        ADDRESS_RX_TIMEOUT: begin
          ring_config.rx_timeout <= register_write_data[7:0];
        end
        ADDRESS_TX_FRAGMENT_SIZE: begin
          ring_config.tx_fragment_size <= fragment_size;
        end
        ADDRESS_TX_STAGE_SHARE: begin
          ring_config.tx_stage_share0 <= register_write_data[6:0];
          ring_config.tx_stage_share1 <= register_write_data[14:8];
        end
        ADDRESS_TX_RING_TIMEOUT: begin
          ring_config.tx_ring_timeout <= register_write_data[7:0];
        end
        ADDRESS_COUNTER_SELECT: begin
          counter_select <= register_write_data[6:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    config_write = 1'b0;
    counter_select_write = 1'b0;
    if (register_write) begin
      case (register_address)
        ADDRESS_CONTROL,
        ADDRESS_RX_PAGE_CAP,
        ADDRESS_RX_TIMEOUT,
        ADDRESS_TX_FRAGMENT_SIZE,
        ADDRESS_TX_STAGE_SHARE,
        ADDRESS_TX_RING_TIMEOUT: config_write = 1'b1;
        ADDRESS_COUNTER_SELECT: counter_select_write = 1'b1;
        default: begin
        end
      endcase
    end
  end

endmodule
