// Shared sizes, field layouts and the records passed between units
package offload_pkg;

  // sizing
  parameter int OPEN_FRAMES = 16;
  localparam int ENTRY_BITS = $clog2(OPEN_FRAMES);
  localparam int GEN_BITS = 4;
  localparam int RX_PAGES = 128;
  localparam int PAGE_BITS = 7;
  localparam int RX_BANKS = 8;
  // A waiting fragment of up to 9 words and a whole 16-word fragment behind it
  localparam int RX_QUEUE_WORDS = 25;
  localparam int RX_SEQUENCE_BITS = 6;
  localparam int TX_PAGES = 64;
  localparam int TX_PAGE_BITS = 6;
  localparam int TX_BANKS = 4;
  localparam int TX_FRAME_SLOTS = 8;
  localparam int TX_WRITE_QUEUE = 5;
  localparam int COUNTERS = 128;
  localparam int EVENTS = 32;

  // fragment header beat
  typedef struct packed {
    logic [7:0]  reserved;
    logic [13:0] frame_length;
    logic [8:0]  payload_length;
    logic [6:0]  count;
    logic [5:0]  index;
    logic [3:0]  ring;
    logic [15:0] frame_id;
  } fragment_header_t;

  // host_rx_tuser
  localparam logic [1:0] VERDICT_NOT_CHECKED = 2'd0;
  localparam logic [1:0] VERDICT_GOOD = 2'd1;
  localparam logic [1:0] VERDICT_BAD = 2'd2;

  typedef struct packed {
    logic [3:0] ring;
    logic       reserved;
    logic       aborted;
    logic [1:0] verdict;
  } rx_status_t;

  // host_tx_tuser, taken from the first beat of a frame
  typedef struct packed {
    logic [1:0] reserved;
    logic       checksum_request;
    logic [3:0] ring;
    logic       port;
  } tx_request_t;

  // layer 4 kind found in a frame's index 0
  localparam logic [1:0] L4_NONE = 2'd0;
  localparam logic [1:0] L4_TCP = 2'd1;
  localparam logic [1:0] L4_UDP = 2'd2;

  // parser to frame_match, one per port, in the cycle after the header beat
  typedef struct packed {
    logic                  valid;
    logic [3:0]            ring;
    logic [15:0]           frame_id;
    logic [5:0]            index;
    logic [6:0]            count;
    logic [8:0]            payload_length;
    logic [13:0]           frame_length;
  } match_request_t;

  // frame_match to parser, a fixed two cycles after the request
  localparam logic [1:0] MATCH_ACCEPT = 2'd0;
  localparam logic [1:0] MATCH_DUPLICATE = 2'd1;
  localparam logic [1:0] MATCH_DISCARDED = 2'd2;
  localparam logic [1:0] MATCH_NO_ENTRY = 2'd3;

  typedef struct packed {
    logic                  valid;
    logic [1:0]            action;
    logic [ENTRY_BITS-1:0] entry;
    logic [GEN_BITS-1:0]   generation;
    logic                  count_agrees;
  } match_response_t;

  // parser to frame_merge after a fragment's last beat, valid and ready
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [GEN_BITS-1:0]   generation;
    logic                  port;
    logic                  malformed;
    logic [3:0]            ring;
    logic [5:0]            index;
    logic [6:0]            count;
    logic [8:0]            payload_length;
    logic [13:0]           frame_length;
    logic [15:0]           partial_sum;
    logic                  odd_offset;
    logic                  has_page;
    logic [PAGE_BITS-1:0]  page;
    // length agreement, formed from the header alone
    logic                  length_bad;
    logic [8:0]            last_length;
    // index 0 only
    logic [1:0]            l4_kind;
    logic [15:0]           header_adjust;
    logic [13:0]           ip_end;
  } merge_descriptor_t;

  // frame_merge to rx_reader when a frame completes
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [3:0]            ring;
    logic [6:0]            count;
    logic [8:0]            fragment_length;
    logic [13:0]           frame_length;
    logic [1:0]            l4_kind;
    logic [15:0]           frame_sum;
    logic [13:0]           ip_end;
  } completion_t;

  // rx_reader to host_rx_crossing, and host_tx_crossing to tx_ingest
  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         last;
    logic [7:0]   user;
  } stream_beat_t;

  // tx_ingest to tx_fragmenter, one staged frame; fragment_size is a multiple of 8
  typedef struct packed {
    logic [TX_PAGE_BITS-1:0] first_page;
    logic [15:0]             frame_id;
    logic [3:0]              ring;
    logic [13:0]             frame_length;
    logic [6:0]              count;
    logic [8:0]              fragment_size;
    logic                    checksum_valid;
    logic [13:0]             checksum_position;
    logic [15:0]             checksum;
  } tx_frame_t;

  // statistics event numbers, one pulse a cycle each
  localparam int EV_RX0_FRAGMENTS = 0;
  localparam int EV_RX1_FRAGMENTS = 1;
  localparam int EV_RX_FRAMES = 2;
  localparam int EV_RX_CHECKSUM_BAD = 3;
  localparam int EV_RX0_DUPLICATES = 4;
  localparam int EV_RX_LENGTH_ERRORS = 5;
  localparam int EV_RX0_HEADER_ERRORS = 6;
  localparam int EV_RX0_NO_ENTRY = 7;
  localparam int EV_RX_TIMEOUTS = 8;
  localparam int EV_RX_PAGE_RECOVERIES = 9;
  localparam int EV_RX0_DISCARD_DROPS = 10;
  localparam int EV_RX_ABORTED = 11;
  localparam int EV_TX_FRAMES = 12;
  localparam int EV_TX0_FRAMES = 13;
  localparam int EV_TX1_FRAMES = 14;
  localparam int EV_TX0_FRAGMENTS = 15;
  localparam int EV_TX1_FRAGMENTS = 16;
  localparam int EV_TX_RING_TIMEOUTS = 17;
  localparam int EV_TX_BAD_REQUESTS = 18;
  localparam int EV_RX1_DUPLICATES = 19;
  localparam int EV_RX1_HEADER_ERRORS = 20;
  localparam int EV_RX1_NO_ENTRY = 21;
  localparam int EV_RX1_DISCARD_DROPS = 22;
  localparam int EV_RX_HOST_RESET_DROPS = 23;

  // configuration, held stable in the core domain by control_crossing
  typedef struct packed {
    logic        rx_enable;
    logic        tx_enable;
    logic [7:0]  rx_page_cap0;
    logic [7:0]  rx_page_cap1;
    logic [7:0]  rx_timeout;
    logic [8:0]  tx_fragment_size;
    logic [6:0]  tx_stage_share0;
    logic [6:0]  tx_stage_share1;
    logic [7:0]  tx_ring_timeout;
  } core_config_t;

  // one unit of rx_timeout and tx_ring_timeout, in core cycles (0.8 us)
  localparam int TIMEOUT_TICK_CYCLES = 1024;

  // configuration after reset, in the ring and core copies alike
  localparam core_config_t CONFIG_RESET = '{
    rx_enable: 1'b1,
    tx_enable: 1'b1,
    rx_page_cap0: 8'd96,
    rx_page_cap1: 8'd96,
    rx_timeout: 8'd32,
    tx_fragment_size: 9'd256,
    tx_stage_share0: 7'd32,
    tx_stage_share1: 7'd32,
    tx_ring_timeout: 8'd64
  };

  // host-domain count of dropped transmit frames, Gray-coded toward the ring
  localparam int HOST_DROP_BITS = 16;

endpackage
