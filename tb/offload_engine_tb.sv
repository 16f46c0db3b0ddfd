// Self-checking top-level testbench of the offload engine
module offload_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // case records, as tests/cases/generate.py writes them
  localparam int KIND_FRAME = 1;
  localparam int KIND_RX_FRAGMENT = 2;
  localparam int KIND_RX_EXPECT = 3;
  localparam int KIND_TX_FRAME = 4;
  localparam int KIND_TX_EXPECT = 5;
  localparam int KIND_COUNTER = 6;
  localparam int KIND_SIZES = 7;
  localparam int KIND_FLOOD = 8;
  localparam int KIND_END = 15;

  localparam int MUST = 0;
  localparam int MAY = 1;
  localparam int NEVER = 2;

  localparam int FLAG_WINDOW = 1;
  localparam int FLAG_MARK = 4;
  localparam int FLAG_EMPTY_LAST = 2;
  localparam int HOST_DROPS_COUNTER = 200;

  localparam int CASE_WORDS = 1 << 17;

  // register map
  localparam logic [7:0]  NODE_ID = 8'h01;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_RX_PAGE_CAP = 16'h0008;
  localparam logic [15:0] REG_RX_TIMEOUT = 16'h000C;
  localparam logic [15:0] REG_TX_FRAGMENT_SIZE = 16'h0010;
  localparam logic [15:0] REG_TX_STAGE_SHARE = 16'h0014;
  localparam logic [15:0] REG_TX_RING_TIMEOUT = 16'h0018;
  localparam logic [15:0] REG_STATUS = 16'h001C;
  localparam logic [15:0] REG_COUNTER_SELECT = 16'h0020;
  localparam logic [15:0] REG_COUNTER_STATUS = 16'h0024;
  localparam logic [15:0] REG_COUNTER_LOW = 16'h0028;
  localparam logic [15:0] REG_COUNTER_HIGH = 16'h002C;
  localparam logic [15:0] REG_TX_HOST_DROPS = 16'h0030;
  localparam logic [31:0] ENGINE_ID = 32'h4F45_0001;

  localparam int TIMEOUT_TICK = 1024;
  localparam int EVENT_COUNT = 24;
  localparam int ENTRIES = offload_pkg::OPEN_FRAMES;
  localparam int RX_CREDIT_LIMIT = 65;
  localparam int EVENT_RX_FRAMES = 2;
  localparam int EVENT_RX_LENGTH_ERRORS = 5;
  localparam int EVENT_RX_TIMEOUTS = 8;
  localparam int EVENT_RX_PAGE_RECOVERIES = 9;
  localparam int EVENT_RX_ABORTED = 11;
  localparam int EVENT_RX0_DISCARD_DROPS = 10;
  localparam int EVENT_RX1_DISCARD_DROPS = 22;
  // drops counted per port: duplicates, header errors, no entry, discard drops
  localparam int PORT_DROP_EVENTS [2][4] = '{'{4, 6, 7, 10}, '{19, 20, 21, 22}};

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  real core_period = 0.78125;
  real host_period = 0.7692;
  real ring_period = 5.0;
  real scan_period = 10.0;

  // phase of host_clk against core_clk at the start of each group of mixed_pairs and
  // short_last_phases, as the delay from a host edge to the next core edge
  real pair_phase_ns = 0.0;

  // The bench's copies of the pins: inputs are driven and outputs sampled at the falling
  // edge, half a cycle from the design's rising edges and the clock roots behind them.
  logic        rx_valid_pin [2];
  logic [63:0] rx_data_pin [2];
  logic        rx_last_pin [2];
  logic        rx_credit_pin [2];
  logic        tx_valid_pin [2];
  logic [63:0] tx_data_pin [2];
  logic        tx_last_pin [2];
  logic [3:0]  tx_ring_pin [2];
  logic        tx_credit_valid_pin [2];
  logic [3:0]  tx_credit_ring_pin [2];
  logic [127:0] host_rx_tdata_pin;
  logic [15:0]  host_rx_tkeep_pin;
  logic         host_rx_tlast_pin;
  logic [7:0]   host_rx_tuser_pin;
  logic         host_rx_tvalid_pin;
  logic         host_rx_tready_pin = 1'b0;
  logic [127:0] host_tx_tdata_pin = '0;
  logic [15:0]  host_tx_tkeep_pin = '0;
  logic         host_tx_tlast_pin = 1'b0;
  logic [7:0]   host_tx_tuser_pin = '0;
  logic         host_tx_tvalid_pin = 1'b0;
  logic         host_tx_tready_pin;
  logic         ring_out_valid_pin;
  logic [31:0]  ring_out_data_pin;

  logic        rx_valid [2];
  logic [63:0] rx_data [2];
  logic        rx_last [2];
  logic        rx_credit [2];
  logic        tx_valid [2];
  logic [63:0] tx_data [2];
  logic        tx_last [2];
  logic [3:0]  tx_ring [2];
  logic        tx_credit_valid [2];
  logic [3:0]  tx_credit_ring [2];

  logic [127:0] host_rx_tdata;
  logic [15:0]  host_rx_tkeep;
  logic         host_rx_tlast;
  logic [7:0]   host_rx_tuser;
  logic         host_rx_tvalid;
  logic         host_rx_tready = 1'b0;
  logic [127:0] host_tx_tdata = '0;
  logic [15:0]  host_tx_tkeep = '0;
  logic         host_tx_tlast = 1'b0;
  logic [7:0]   host_tx_tuser = '0;
  logic         host_tx_tvalid = 1'b0;
  logic         host_tx_tready;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  offload_engine dut (
    .core_clk             (core_clk),
    .host_clk             (host_clk),
    .ring_clk             (ring_clk),
    .scan_clk             (scan_clk),
    .core_rst_n           (core_rst_n),
    .host_rst_n           (host_rst_n),
    .ring_rst_n           (ring_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .usb0_rx_valid        (rx_valid_pin[0]),
    .usb0_rx_data         (rx_data_pin[0]),
    .usb0_rx_last         (rx_last_pin[0]),
    .usb0_rx_credit       (rx_credit_pin[0]),
    .usb1_rx_valid        (rx_valid_pin[1]),
    .usb1_rx_data         (rx_data_pin[1]),
    .usb1_rx_last         (rx_last_pin[1]),
    .usb1_rx_credit       (rx_credit_pin[1]),
    .usb0_tx_valid        (tx_valid_pin[0]),
    .usb0_tx_data         (tx_data_pin[0]),
    .usb0_tx_last         (tx_last_pin[0]),
    .usb0_tx_ring         (tx_ring_pin[0]),
    .usb0_tx_credit_valid (tx_credit_valid_pin[0]),
    .usb0_tx_credit_ring  (tx_credit_ring_pin[0]),
    .usb1_tx_valid        (tx_valid_pin[1]),
    .usb1_tx_data         (tx_data_pin[1]),
    .usb1_tx_last         (tx_last_pin[1]),
    .usb1_tx_ring         (tx_ring_pin[1]),
    .usb1_tx_credit_valid (tx_credit_valid_pin[1]),
    .usb1_tx_credit_ring  (tx_credit_ring_pin[1]),
    .host_rx_tdata        (host_rx_tdata_pin),
    .host_rx_tkeep        (host_rx_tkeep_pin),
    .host_rx_tlast        (host_rx_tlast_pin),
    .host_rx_tuser        (host_rx_tuser_pin),
    .host_rx_tvalid       (host_rx_tvalid_pin),
    .host_rx_tready       (host_rx_tready_pin),
    .host_tx_tdata        (host_tx_tdata_pin),
    .host_tx_tkeep        (host_tx_tkeep_pin),
    .host_tx_tlast        (host_tx_tlast_pin),
    .host_tx_tuser        (host_tx_tuser_pin),
    .host_tx_tvalid       (host_tx_tvalid_pin),
    .host_tx_tready       (host_tx_tready_pin),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid_pin),
    .ring_out_data        (ring_out_data_pin)
  );

  always @(negedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      rx_valid_pin[p] <= rx_valid[p];
      rx_data_pin[p] <= rx_data[p];
      rx_last_pin[p] <= rx_last[p];
      tx_credit_valid_pin[p] <= tx_credit_valid[p];
      tx_credit_ring_pin[p] <= tx_credit_ring[p];
      rx_credit[p] <= rx_credit_pin[p];
      tx_valid[p] <= tx_valid_pin[p];
      tx_data[p] <= tx_data_pin[p];
      tx_last[p] <= tx_last_pin[p];
      tx_ring[p] <= tx_ring_pin[p];
    end
  end

  always @(negedge host_clk) begin
    host_rx_tready_pin <= host_rx_tready;
    host_tx_tdata_pin <= host_tx_tdata;
    host_tx_tkeep_pin <= host_tx_tkeep;
    host_tx_tlast_pin <= host_tx_tlast;
    host_tx_tuser_pin <= host_tx_tuser;
    host_tx_tvalid_pin <= host_tx_tvalid;
    host_rx_tdata <= host_rx_tdata_pin;
    host_rx_tkeep <= host_rx_tkeep_pin;
    host_rx_tlast <= host_rx_tlast_pin;
    host_rx_tuser <= host_rx_tuser_pin;
    host_rx_tvalid <= host_rx_tvalid_pin;
    host_tx_tready <= host_tx_tready_pin;
  end

  always @(negedge ring_clk) begin
    ring_out_valid <= ring_out_valid_pin;
    ring_out_data <= ring_out_data_pin;
  end

  // run control and reporting
  string test_name = "workload";
  // folder of the case files, for a bench run on a patched copy of the sources
  string case_folder = "tests/cases/";
  int    seed = 1;
  int    failures = 0;
  bit    trace = 1'b0;
  real   watchdog_ns = 100000.0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("pair_phase_ns=%f", pair_phase_ns));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
  end

  // clocks, with unrelated phases
  initial begin
    #(0.1ns);
    forever begin
      #(core_period * 0.5ns) core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.237ns);
    forever begin
      #(host_period * 0.5ns) host_clk = ~host_clk;
    end
  end

  initial begin
    #(1.31ns);
    forever begin
      #(ring_period * 0.5ns) ring_clk = ~ring_clk;
    end
  end

  initial begin
    forever begin
      #(scan_period * 0.5ns) scan_clk = ~scan_clk;
    end
  end

  // Each test of a run gets its own watchdog, counted from its start. The watchdog wakes at
  // least every microsecond, so a shorter limit set by the next test still holds.
  realtime test_start_time = 1.0;

  initial begin
    realtime left;
    #(1ns);
    forever begin
      left = test_start_time + watchdog_ns - $realtime;
      if (left <= 0.0) begin
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
      #((left < 1000.0 ? left : 1000.0) * 1ns);
    end
  end

  // minimum assertion: 29 core_clk, 8 host_clk and one ring_clk cycle
  int core_reset_cycles = 29;
  int host_reset_cycles = 8;
  int ring_reset_cycles = 1;

  // Edges since each reset port rose: E1 is 1. Outputs are judged once the domain is up.
  longint core_cycle = 0;
  int     core_edges = 0;
  int     host_edges = 0;
  int     ring_edges = 0;
  int     core_reset_host_edges = 0;
  int     core_reset_edges = 0;
  int     host_reset_edges = 0;
  int     ring_reset_edges = 0;
  bit     core_up = 1'b0;
  bit     host_up = 1'b0;
  bit     ring_up = 1'b0;
  bit     chaos = 1'b0;
  realtime core_e2_time = 0;

  // core edges after a marked last beat, for the latency figure
  always @(posedge core_clk) begin
    if (rx_mark_pending) begin
      rx_mark_pending = 1'b0;
      rx_mark_time = $realtime;
      core_edge_times.delete();
    end else if (rx_mark_time > 0 && core_edge_times.size() < 400) begin
      core_edge_times.push_back($realtime);
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_edges <= core_rst_n ? core_edges + 1 : 0;
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    if (core_rst_n && core_edges == 1) begin
      core_e2_time <= $realtime;
    end
  end

  always @(posedge host_clk) begin
    host_edges <= host_rst_n ? host_edges + 1 : 0;
    host_reset_edges <= host_rst_n ? 0 : host_reset_edges + 1;
    core_reset_host_edges <= core_rst_n ? 0 : core_reset_host_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_rst_n ? ring_edges + 1 : 0;
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;
  end

  // case file

  logic [127:0] case_words [CASE_WORDS];

  typedef struct {
    int          group;
    int          port;
    int          flags;
    int          number;
    int          offset;
    logic [63:0] header;
    int          gap;
    int          sent;
    int          barrier;
  } rx_fragment_t;

  typedef struct {
    int         group;
    int         mode;
    int         number;
    logic [7:0] status;
  } rx_expect_t;

  typedef struct {
    int         group;
    int         port;
    int         flags;
    int         number;
    logic [7:0] user;
    int         gap;
  } tx_frame_t;

  typedef struct {
    int          group;
    int          port;
    int          mode;
    int          number;
    int          size;
    logic [63:0] header;
    bit          any_id;
    bit          patch;
    int          patch_offset;
    logic [15:0] patch_value;
  } tx_expect_t;

  typedef struct {
    int     group;
    int     event_number;
    longint value;
    bit     at_least;
  } counter_t;

  // a run of header-only packets back to back on one or both ports
  typedef struct {
    int group;
    int run [2];
    int taken;
    int frames [2];
    int drops;
    bit exact;
  } flood_t;

  int frame_start [int];
  int frame_bytes [int];
  rx_fragment_t case_fragments [$];
  rx_expect_t   case_rx_expects [$];
  tx_frame_t    case_tx_frames [$];
  tx_expect_t   case_tx_expects [$];
  counter_t     case_counters [$];
  flood_t       case_floods [$];

  function automatic logic [7:0] frame_byte(int number, int index);
    logic [127:0] data;
    if (index >= frame_bytes[number]) begin
      return 8'h00;
    end
    data = case_words[frame_start[number] + 1 + index / 16];
    return data[8 * (index % 16) +: 8];
  endfunction

  task automatic load_case();
    string path;
    int position;
    int kind;
    logic [127:0] head;
    logic [127:0] second;
    path = {case_folder, test_name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = 'x;
    end
    $readmemh(path, case_words);
    position = 0;
    forever begin
      head = case_words[position];
      if ($isunknown(head) || head == '0) begin
        fail({"case file unreadable or cut short: ", path});
        return;
      end
      kind = int'(head[127:120]);
      second = case_words[position + 1];
      case (kind)
        KIND_FRAME: begin
          frame_start[int'(head[95:80])] = position;
          frame_bytes[int'(head[95:80])] = int'(head[79:64]);
          position += 1 + (int'(head[79:64]) + 15) / 16;
        end
        KIND_RX_FRAGMENT: begin
          rx_fragment_t fragment;
          fragment.group = int'(head[119:112]);
          fragment.port = int'(head[111:104]);
          fragment.flags = int'(head[103:96]);
          fragment.number = int'(head[95:80]);
          fragment.offset = int'(head[79:64]);
          fragment.header = head[63:0];
          fragment.gap = int'(second[15:0]);
          fragment.sent = int'(second[31:16]);
          fragment.barrier = int'(second[39:32]);
          case_fragments.push_back(fragment);
          position += 2;
        end
        KIND_RX_EXPECT: begin
          rx_expect_t record;
          record.group = int'(head[119:112]);
          record.mode = int'(head[97:96]);
          record.number = int'(head[95:80]);
          record.status = head[71:64];
          case_rx_expects.push_back(record);
          position += 1;
        end
        KIND_TX_FRAME: begin
          tx_frame_t frame;
          frame.group = int'(head[119:112]);
          frame.port = int'(head[111:104]);
          frame.flags = int'(head[103:96]);
          frame.number = int'(head[95:80]);
          frame.user = head[71:64];
          frame.gap = int'(head[15:0]);
          case_tx_frames.push_back(frame);
          position += 1;
        end
        KIND_TX_EXPECT: begin
          tx_expect_t record;
          record.group = int'(head[119:112]);
          record.port = int'(head[111:104]);
          record.mode = int'(head[97:96]);
          record.any_id = head[98];
          record.number = int'(head[95:80]);
          record.size = int'(head[79:64]);
          record.header = head[63:0];
          record.patch = second[32];
          record.patch_offset = int'(second[15:0]);
          record.patch_value = second[31:16];
          case_tx_expects.push_back(record);
          position += 2;
        end
        KIND_COUNTER: begin
          counter_t counter;
          counter.group = int'(head[119:112]);
          counter.at_least = head[96];
          counter.event_number = int'(head[95:80]);
          counter.value = longint'(head[63:0]);
          case_counters.push_back(counter);
          position += 1;
        end
        KIND_FLOOD: begin
          flood_t flood;
          flood.group = int'(head[119:112]);
          flood.run[0] = int'(head[95:80]);
          flood.run[1] = int'(head[79:64]);
          flood.taken = int'(head[15:0]);
          flood.frames[0] = int'(head[31:16]);
          flood.frames[1] = int'(head[47:32]);
          flood.drops = int'(head[63:48]);
          flood.exact = head[96];
          case_floods.push_back(flood);
          position += 1;
        end
        KIND_SIZES: begin
          if (int'(head[95:80]) != ENTRIES) begin
            fail($sformatf("case file made for %0d entries, the design has %0d: rerun tests/cases/generate.py",
                           int'(head[95:80]), ENTRIES));
          end
          position += 1;
        end
        KIND_END: begin
          note($sformatf("case loaded: %0d words, %0d frames, %0d fragments, %0d host frames",
                         position + 1, frame_start.num(), case_fragments.size(), case_tx_frames.size()));
          return;
        end
        default: begin
          fail($sformatf("case file %s: unknown record %0d at word %0d", path, kind, position));
          return;
        end
      endcase
    end
  endtask

  // USB4 receive ports: the transport layer sends one packet per credit

  rx_fragment_t rx_queue [2][$];
  rx_fragment_t rx_current [2];
  int      rx_credits [2];
  bit      rx_busy [2];
  bit      rx_armed [2];
  bit      rx_barrier_open [2];
  int      rx_wait [2];
  int      rx_beat [2];
  int      rx_beats [2];
  bit      rx_first_credit_seen [2];
  int      rx_junk [2];
  bit      rx_junk_after_reset = 1'b0;
  int      rx_bubble_percent = 0;
  int      rx_chaos_left [2];
  realtime rx_mark_time = 0;
  bit      rx_mark_pending = 1'b0;
  realtime core_edge_times [$];
  bit      rx_window_started [2];
  bit      rx_window_ended [2];
  longint  rx_window_first [2];

  // Frame pair window of each port, from the last beat of its second frame to the first beat
  // of its last frame. Beats and credit waits are counted in the cycle the bench decides them.
  bit      burst_measure = 1'b0;
  int      burst_second [2];
  int      burst_last [2];
  bit      burst_second_sent [2];
  bit      burst_last_started [2];
  longint  burst_beats [2];
  longint  burst_waits [2];
  longint  burst_cycles [2];
  int      burst_waiters [2][$];

  function automatic logic [63:0] rx_beat_data(rx_fragment_t fragment, int beat);
    logic [63:0] data;
    int first;
    if (beat == 0) begin
      return fragment.header;
    end
    first = (beat - 1) * 8;
    for (int lane = 0; lane < 8; lane++) begin
      data[8 * lane +: 8] = first + lane < fragment.sent ? frame_byte(fragment.number, fragment.offset + first + lane) : 8'hC5;
    end
    return data;
  endfunction

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      automatic bit counted = burst_measure && burst_second_sent[p] && !burst_last_started[p];
      if (!core_rst_n) begin
        rx_credits[p] = 0;
        rx_chaos_left[p] = 0;
        rx_busy[p] = 1'b0;
        rx_armed[p] = 1'b0;
        rx_first_credit_seen[p] = 1'b0;
        rx_junk[p] = rx_junk_after_reset ? 1 : 0;
        rx_valid[p] <= 1'b0;
        rx_last[p] <= 1'b0;
        rx_data[p] <= {$urandom, $urandom};
        continue;
      end
      // credits, at most 65 unused, the first one soon after the context clear
      if (chaos && rx_credit[p] === 1'b1) begin
        rx_credits[p]++;
      end
      if (core_up && rx_credit[p] === 1'b1) begin
        if (trace) begin
          note($sformatf("usb%0d_rx_credit, %0d unused", p, rx_credits[p] + 1));
        end
        rx_credits[p]++;
        if (!rx_first_credit_seen[p]) begin
          rx_first_credit_seen[p] = 1'b1;
          func_first_credit[p] = core_edges;
          if (core_edges > ENTRIES + 20) begin
            fail($sformatf("port %0d first receive credit at E%0d after a core reset, later than E%0d", p,
                           core_edges, ENTRIES + 20));
          end
        end
        if (rx_credits[p] > RX_CREDIT_LIMIT) begin
          fail($sformatf("port %0d holds %0d unused receive credits", p, rx_credits[p]));
        end
      end
      rx_valid[p] <= 1'b0;
      rx_last[p] <= 1'b0;
      rx_data[p] <= {$urandom, $urandom};

      // random packets of 1 to 33 beats, within the credits
      if (chaos) begin
        if (rx_chaos_left[p] == 0 && rx_credits[p] > 0 && $urandom_range(3) == 0) begin
          rx_credits[p]--;
          rx_chaos_left[p] = $urandom_range(1, 33);
        end
        if (rx_chaos_left[p] > 0 && $urandom_range(4) != 0) begin
          rx_valid[p] <= 1'b1;
          rx_last[p] <= rx_chaos_left[p] == 1;
          rx_chaos_left[p]--;
        end
        continue;
      end

      // A packet cut by the reset goes on from the first cycle after release until
      // three beats after the first credit; the engine must drop it.
      if (rx_junk[p] > 0) begin
        rx_valid[p] <= 1'b1;
        if (rx_first_credit_seen[p]) begin
          rx_junk[p]++;
        end
        if (rx_junk[p] > 3) begin
          rx_last[p] <= 1'b1;
          rx_junk[p] = 0;
        end
        continue;
      end

      if (rx_busy[p] && rx_bubble_percent > 0 && $urandom_range(99) < rx_bubble_percent) begin
        continue;
      end
      if (!rx_busy[p] && rx_queue[p].size() > 0) begin
        if (!rx_armed[p]) begin
          rx_armed[p] = 1'b1;
          rx_wait[p] = rx_queue[p][0].gap;
          rx_barrier_open[p] = rx_queue[p][0].barrier == 0;
        end
        if (!rx_barrier_open[p]) begin
          automatic int other = 1 - p;
          if (rx_queue[other].size() > 0 && rx_queue[other][0].barrier != 0 && !rx_busy[other]
              && rx_credits[p] > 0 && rx_credits[other] > 0) begin
            rx_barrier_open[p] = 1'b1;
            rx_barrier_open[other] = 1'b1;
            rx_armed[other] = 1'b1;
            rx_wait[p] = rx_queue[p][0].gap;
            rx_wait[other] = rx_queue[other][0].gap + (other < p ? 1 : 0);
          end
        end
        if (rx_window_open && rx_barrier_open[p] && rx_wait[p] == 0 && rx_credits[p] == 0) begin
          rx_credit_wait[p]++;
        end
        if (counted && rx_barrier_open[p] && rx_wait[p] == 0 && rx_credits[p] == 0) begin
          automatic int waiter = rx_queue[p][0].number * 64 + int'(rx_queue[p][0].header[25:20]);
          burst_waits[p]++;
          if (burst_waiters[p].size() == 0 || burst_waiters[p][$] != waiter) begin
            burst_waiters[p].push_back(waiter);
          end
        end
        if (rx_barrier_open[p] && rx_wait[p] > 0) begin
          rx_wait[p]--;
        end else if (rx_barrier_open[p] && rx_credits[p] > 0) begin
          rx_current[p] = rx_queue[p].pop_front();
          rx_credits[p]--;
          rx_busy[p] = 1'b1;
          rx_armed[p] = 1'b0;
          rx_beat[p] = 0;
          rx_beats[p] = 1 + (rx_current[p].sent + 7) / 8;
          if (burst_measure && rx_current[p].number == burst_last[p]) begin
            burst_last_started[p] = 1'b1;
            counted = 1'b0;
          end
          if ((rx_current[p].flags & FLAG_WINDOW) != 0 && !rx_window_started[p]) begin
            rx_window_started[p] = 1'b1;
            rx_window_first[p] = core_cycle;
          end
        end
      end
      if (rx_busy[p]) begin
        if (trace) begin
          note($sformatf("usb%0d_rx %016h%s", p, rx_beat_data(rx_current[p], rx_beat[p]),
                         rx_beat[p] == rx_beats[p] - 1 ? " last" : ""));
        end
        rx_valid[p] <= 1'b1;
        rx_data[p] <= rx_beat_data(rx_current[p], rx_beat[p]);
        rx_last[p] <= rx_beat[p] == rx_beats[p] - 1;
        rx_beat[p]++;
        if (counted) begin
          burst_beats[p]++;
        end
        if (rx_beat[p] == rx_beats[p]) begin
          rx_busy[p] = 1'b0;
          if ((rx_current[p].flags & FLAG_MARK) != 0) begin
            rx_mark_pending = 1'b1;
          end
          if (burst_measure && rx_current[p].number == burst_second[p]
              && int'(rx_current[p].header[25:20]) == int'(rx_current[p].header[32:26]) - 1) begin
            burst_second_sent[p] = 1'b1;
          end
        end
      end
      if (counted) begin
        burst_cycles[p]++;
      end
    end
  end

  function automatic bit rx_idle();
    return rx_queue[0].size() == 0 && rx_queue[1].size() == 0 && !rx_busy[0] && !rx_busy[1];
  endfunction

  // header-only packets in consecutive cycles at the pins, per port and on both at once
  bit rx_packet_ended [2] = '{1'b1, 1'b1};
  int header_run [2];
  int header_run_longest [2];
  int header_run_both = 0;
  int header_run_both_longest = 0;

  always @(posedge core_clk) begin
    bit header_only [2];
    for (int p = 0; p < 2; p++) begin
      header_only[p] = rx_valid_pin[p] === 1'b1 && rx_last_pin[p] === 1'b1 && rx_packet_ended[p];
      if (rx_valid_pin[p] === 1'b1) begin
        rx_packet_ended[p] = rx_last_pin[p] === 1'b1;
      end
      header_run[p] = header_only[p] ? header_run[p] + 1 : 0;
      if (header_run[p] > header_run_longest[p]) begin
        header_run_longest[p] = header_run[p];
      end
    end
    header_run_both = header_only[0] && header_only[1] ? header_run_both + 1 : 0;
    if (header_run_both > header_run_both_longest) begin
      header_run_both_longest = header_run_both;
    end
  end

  // Receive throughput: from 256 cycles after both ports began window traffic until
  // either port has no window traffic left. Beats are counted at the pins as the design
  // samples them, so a packet of N beats counts N.
  longint rx_window_beats [2];
  longint rx_window_cycles = 0;
  longint rx_credit_wait [2];
  bit     rx_window_open = 1'b0;

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rx_window_started[p] && !rx_busy[p] && (rx_queue[p].size() == 0 || (rx_queue[p][0].flags & FLAG_WINDOW) == 0)) begin
        rx_window_ended[p] = 1'b1;
      end
    end
    rx_window_open = rx_window_started[0] && rx_window_started[1] && !rx_window_ended[0] && !rx_window_ended[1]
                     && core_cycle >= rx_window_first[0] + 256 && core_cycle >= rx_window_first[1] + 256;
    if (rx_window_open) begin
      rx_window_cycles++;
      for (int p = 0; p < 2; p++) begin
        if (rx_valid_pin[p] === 1'b1) begin
          rx_window_beats[p]++;
        end
      end
    end
  end

  // host receive stream: frames are found by the number in their destination address

  int         rx_mode [int];
  logic [7:0] rx_status_expected [int];
  bit         rx_delivered [int];
  realtime    rx_first_beat_time [int];
  int         rx_outstanding = 0;
  int         rx_aborted_seen = 0;
  bit         rx_aborts_allowed = 1'b0;
  int         rx_ready_percent = 100;
  bit         rx_ready_hold = 1'b0;
  byte        rx_bytes [$];
  realtime    rx_frame_first_time;
  bit         rx_stall_pending = 1'b0;
  logic [127:0] rx_stall_data;
  logic [15:0]  rx_stall_keep;
  logic         rx_stall_last;
  logic [7:0]   rx_stall_user;

  function automatic int identify();
    int tag;
    if (rx_bytes.size() >= 6) begin
      tag = {rx_bytes[2], rx_bytes[3], rx_bytes[4], rx_bytes[5]};
      if (frame_bytes.exists(tag)) begin
        return tag;
      end
    end
    foreach (rx_mode[number]) begin
      if (frame_bytes[number] == rx_bytes.size()) begin
        bit same = 1'b1;
        for (int i = 0; i < rx_bytes.size(); i++) begin
          if (frame_byte(number, i) != rx_bytes[i]) begin
            same = 1'b0;
            break;
          end
        end
        if (same) begin
          return number;
        end
      end
    end
    return -1;
  endfunction

  function automatic void deliver(input logic [7:0] user, input realtime first_time);
    int number;
    int mismatches;
    number = identify();
    if (user[2]) begin
      rx_aborted_seen++;
      if (!rx_aborts_allowed) begin
        fail($sformatf("frame of %0d bytes closed as aborted outside a core reset", rx_bytes.size()));
      end
      if (number >= 0) begin
        for (int i = 0; i < rx_bytes.size(); i++) begin
          if (i >= frame_bytes[number] || rx_bytes[i] != frame_byte(number, i)) begin
            fail($sformatf("aborted frame %0d differs from the frame sent at byte %0d", number, i));
            break;
          end
        end
      end
      return;
    end
    if (number < 0) begin
      fail($sformatf("delivered frame of %0d bytes matches no frame sent", rx_bytes.size()));
      return;
    end
    if (number >= 0 && number == repeated_number) begin
      repeated_count(user);
      return;
    end
    if (!rx_mode.exists(number)) begin
      fail($sformatf("frame %0d delivered but not expected yet", number));
      return;
    end
    if (rx_mode[number] == NEVER) begin
      fail($sformatf("frame %0d delivered but must be discarded", number));
      return;
    end
    if (rx_delivered[number]) begin
      fail($sformatf("frame %0d delivered twice", number));
      return;
    end
    rx_delivered[number] = 1'b1;
    rx_first_beat_time[number] = first_time;
    if (rx_mode[number] == MUST) begin
      rx_outstanding--;
    end
    if (rx_bytes.size() != frame_bytes[number]) begin
      fail($sformatf("frame %0d delivered with %0d bytes, expected %0d", number, rx_bytes.size(), frame_bytes[number]));
      return;
    end
    mismatches = 0;
    for (int i = 0; i < rx_bytes.size(); i++) begin
      if (rx_bytes[i] != frame_byte(number, i)) begin
        if (mismatches == 0) begin
          fail($sformatf("frame %0d byte %0d is %02h, expected %02h", number, i, rx_bytes[i], frame_byte(number, i)));
        end
        mismatches++;
      end
    end
    if (mismatches > 1) begin
      fail($sformatf("frame %0d has %0d wrong bytes in all", number, mismatches));
    end
    if (user != rx_status_expected[number]) begin
      fail($sformatf("frame %0d status %02h, expected %02h", number, user, rx_status_expected[number]));
    end
  endfunction

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      rx_bytes.delete();
      rx_stall_pending = 1'b0;
      host_rx_tready <= 1'b0;
    end else begin
      if (host_up && rx_stall_pending && !(core_rst_n == 1'b0 && rx_stall_last)) begin
        if (host_rx_tvalid !== 1'b1 || host_rx_tdata !== rx_stall_data || host_rx_tkeep !== rx_stall_keep
            || host_rx_tlast !== rx_stall_last || host_rx_tuser !== rx_stall_user) begin
          fail("host_rx beat changed or withdrawn before it moved");
        end
      end
      rx_stall_pending = 1'b0;
      if (host_up && !chaos && host_rx_tvalid === 1'b1) begin
        automatic bit closing = host_rx_tlast && host_rx_tuser[2];
        if (closing && (host_rx_tkeep !== 16'h0 || host_rx_tdata !== '0 || host_rx_tuser !== 8'h04)) begin
          fail($sformatf("aborted closing beat with tkeep %04h, tuser %02h and data not 0", host_rx_tkeep, host_rx_tuser));
        end
        if (host_rx_tready) begin
          if (rx_bytes.size() == 0) begin
            rx_frame_first_time = $realtime;
          end
          if (!host_rx_tlast && host_rx_tkeep !== 16'hFFFF) begin
            fail($sformatf("host_rx_tkeep %04h on a beat without tlast", host_rx_tkeep));
          end
          if (host_rx_tlast && !closing && (host_rx_tkeep == 0 || ((17'(host_rx_tkeep) + 17'd1) & 17'(host_rx_tkeep)) != 0)) begin
            fail($sformatf("host_rx_tkeep %04h on a tlast beat does not keep bytes 0 to n - 1", host_rx_tkeep));
          end
          if (!host_rx_tlast && host_rx_tuser !== 8'h00) begin
            fail($sformatf("host_rx_tuser %02h on a beat without tlast", host_rx_tuser));
          end
          if (host_rx_tlast && host_rx_tuser[3] !== 1'b0) begin
            fail("host_rx_tuser reserved bit set");
          end
          for (int lane = 0; lane < 16; lane++) begin
            if (host_rx_tkeep[lane]) begin
              rx_bytes.push_back(host_rx_tdata[8 * lane +: 8]);
            end
          end
          if (rx_bytes.size() > 8192) begin
            fail("host_rx frame longer than 8192 bytes");
            rx_bytes.delete();
          end
          if (host_rx_tlast) begin
            deliver(host_rx_tuser, rx_frame_first_time);
            rx_bytes.delete();
          end
        end else begin
          rx_stall_pending = 1'b1;
          rx_stall_data = host_rx_tdata;
          rx_stall_keep = host_rx_tkeep;
          rx_stall_last = host_rx_tlast;
          rx_stall_user = host_rx_tuser;
        end
      end
      host_rx_tready <= chaos ? 1'($urandom) : !rx_ready_hold && $urandom_range(99) < rx_ready_percent;
    end
  end

  // USB4 transmit ports: the transport layer checks each fragment and returns its credit

  int      tx_pending [int][$];
  int      tx_current [int];
  int      tx_next_index [int];
  logic [15:0] tx_frame_id [int];
  tx_expect_t tx_expects [$];
  int      tx_outstanding = 0;
  int      tx_owed [2];
  bit      tx_in_packet [2];
  logic [63:0] tx_header [2];
  byte     tx_payload [2][$];
  int      tx_beats_seen [2];
  bit      tx_withheld [2][16];
  int      tx_credit_return [2][16];
  int      tx_credit_given [2][16];
  int      tx_credit_driven [2];
  int      tx_initial_credits = 4;
  int      tx_credit_delay = 4;
  longint  tx_credit_due [2][$];
  int      tx_credit_due_ring [2][$];
  longint  tx_beats_total [2];
  longint  tx_idle_run [2];
  longint  tx_longest_gap [2];
  bit      tx_gap_watch = 1'b0;
  bit      tx_watch_started [2];

  function automatic int tx_key(int port, int ring);
    return port * 16 + ring;
  endfunction

  function automatic int expect_tag(int index);
    int number = tx_expects[index].number;
    if (frame_bytes[number] < 6) begin
      return -1;
    end
    return {frame_byte(number, 2), frame_byte(number, 3), frame_byte(number, 4), frame_byte(number, 5)};
  endfunction

  function automatic logic [7:0] tx_expected_byte(int index, int position);
    tx_expect_t record = tx_expects[index];
    if (record.patch && position == record.patch_offset) begin
      return record.patch_value[15:8];
    end
    if (record.patch && position == record.patch_offset + 1) begin
      return record.patch_value[7:0];
    end
    return frame_byte(record.number, position);
  endfunction

  function automatic void tx_fragment(int port);
    logic [63:0] header = tx_header[port];
    int ring = int'(header[19:16]);
    int index = int'(header[25:20]);
    int count = int'(header[32:26]);
    int length = int'(header[41:33]);
    int frame_length = int'(header[55:42]);
    int key = tx_key(port, ring);
    int current;
    tx_expect_t record;
    int expected_count;
    int expected_length;
    int start;
    int wrong;

    if (!tx_withheld[port][ring]) begin
      tx_credit_due[port].push_back(core_cycle + tx_credit_delay);
      tx_credit_due_ring[port].push_back(ring);
    end
    if (header[63:56] != 0) begin
      fail($sformatf("port %0d ring %0d fragment header reserved bits %02h", port, ring, header[63:56]));
    end
    if (!tx_current.exists(key)) begin
      tx_current[key] = -1;
    end
    current = tx_current[key];

    // a new frame must be the next one expected on its port and ring
    if (current < 0) begin
      int position = -1;
      int tag = -1;
      if (index != 0) begin
        fail($sformatf("port %0d ring %0d: frame starts at index %0d", port, ring, index));
        return;
      end
      if (tx_payload[port].size() >= 6) begin
        tag = {tx_payload[port][2], tx_payload[port][3], tx_payload[port][4], tx_payload[port][5]};
      end
      if (tx_pending.exists(key)) begin
        foreach (tx_pending[key][i]) begin
          int candidate = tx_pending[key][i];
          if ((tag >= 0 && expect_tag(candidate) == tag) ||
              (tag < 0 && frame_bytes[tx_expects[candidate].number] == frame_length)) begin
            position = i;
            break;
          end
        end
      end
      if (position < 0) begin
        fail($sformatf("port %0d ring %0d: fragment of a frame not expected here (tag %0d, %0d bytes)", port, ring,
                       tag, frame_length));
        return;
      end
      for (int i = 0; i < position; i++) begin
        int skipped = tx_pending[key].pop_front();
        if (tx_expects[skipped].mode == MUST) begin
          fail($sformatf("port %0d ring %0d: frame %0d skipped or out of order", port, ring, tx_expects[skipped].number));
          tx_outstanding--;
          tx_owed[port]--;
        end
      end
      current = tx_pending[key].pop_front();
      if (tx_expects[current].mode == NEVER) begin
        fail($sformatf("port %0d ring %0d: frame %0d sent but must be discarded", port, ring, tx_expects[current].number));
      end
      tx_current[key] = current;
      tx_next_index[key] = 0;
      tx_frame_id[key] = tx_expects[current].any_id ? header[15:0] : tx_expects[current].header[15:0];
    end

    record = tx_expects[current];
    expected_count = (frame_bytes[record.number] + record.size - 1) / record.size;
    start = index * record.size;
    expected_length = frame_bytes[record.number] - start < record.size ? frame_bytes[record.number] - start : record.size;
    if (index != tx_next_index[key]) begin
      fail($sformatf("port %0d ring %0d frame %0d: index %0d, expected %0d", port, ring, record.number, index,
                     tx_next_index[key]));
    end
    if (header[15:0] != tx_frame_id[key]) begin
      fail($sformatf("port %0d ring %0d frame %0d: frame ID %04h, expected %04h", port, ring, record.number,
                     header[15:0], tx_frame_id[key]));
    end
    if (count != expected_count || frame_length != frame_bytes[record.number] || length != expected_length) begin
      fail($sformatf("port %0d ring %0d frame %0d index %0d: count %0d, length %0d, frame %0d; expected %0d, %0d, %0d",
                     port, ring, record.number, index, count, length, frame_length, expected_count, expected_length,
                     frame_bytes[record.number]));
    end
    wrong = 0;
    for (int i = 0; i < length && i < tx_payload[port].size(); i++) begin
      if (tx_payload[port][i] != tx_expected_byte(current, start + i)) begin
        if (wrong == 0) begin
          fail($sformatf("port %0d ring %0d frame %0d byte %0d is %02h, expected %02h", port, ring, record.number,
                         start + i, tx_payload[port][i], tx_expected_byte(current, start + i)));
        end
        wrong++;
      end
    end
    tx_next_index[key] = index + 1;
    if (index + 1 >= expected_count) begin
      tx_current[key] = -1;
      if (record.mode == MUST) begin
        tx_outstanding--;
        tx_owed[port]--;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!core_rst_n) begin
        tx_in_packet[p] = 1'b0;
        tx_payload[p].delete();
        tx_credit_due[p].delete();
        tx_credit_due_ring[p].delete();
        tx_credit_driven[p] = -1;
        for (int r = 0; r < 16; r++) begin
          tx_credit_given[p][r] = 0;
        end
        tx_credit_valid[p] <= 1'b0;
        tx_credit_ring[p] <= 4'($urandom);
        continue;
      end
      if (chaos) begin
        tx_credit_valid[p] <= 1'($urandom);
        tx_credit_ring[p] <= 4'($urandom);
        continue;
      end

      // packets, each against a credit the engine had seen when it started the packet
      if (trace && tx_valid[p] === 1'b1) begin
        note($sformatf("usb%0d_tx %016h%s ring %0d", p, tx_data[p], tx_last[p] ? " last" : "", tx_ring[p]));
      end
      if (trace && tx_credit_valid[p]) begin
        note($sformatf("usb%0d_tx_credit ring %0d", p, tx_credit_ring[p]));
      end
      if (core_up && tx_valid[p] === 1'b1) begin
        tx_beats_total[p]++;
        if (!tx_in_packet[p]) begin
          automatic int ring = int'(tx_data[p][19:16]);
          tx_header[p] = tx_data[p];
          tx_in_packet[p] = 1'b1;
          tx_beats_seen[p] = 0;
          tx_payload[p].delete();
          if (tx_credit_given[p][ring] <= 0) begin
            fail($sformatf("port %0d sent a packet on ring %0d without a credit", p, ring));
          end
          tx_credit_given[p][ring]--;
          if (tx_last[p]) begin
            fail($sformatf("port %0d transmit packet without payload", p));
            tx_in_packet[p] = 1'b0;
          end
        end else begin
          for (int lane = 0; lane < 8; lane++) begin
            tx_payload[p].push_back(tx_data[p][8 * lane +: 8]);
          end
          tx_beats_seen[p]++;
          if (tx_last[p]) begin
            automatic int length = int'(tx_header[p][41:33]);
            if (tx_beats_seen[p] != (length + 7) / 8) begin
              fail($sformatf("port %0d fragment of %0d bytes carried %0d beats", p, length, tx_beats_seen[p]));
            end
            tx_fragment(p);
            tx_in_packet[p] = 1'b0;
          end
        end
        if (tx_ring[p] !== tx_header[p][19:16]) begin
          fail($sformatf("port %0d usb_tx_ring %0d differs from the header's ring %0d", p, tx_ring[p], tx_header[p][19:16]));
        end
      end

      // idle runs of a port that has begun sending and still owes frames
      if (tx_gap_watch && tx_valid[p] === 1'b1) begin
        tx_watch_started[p] = 1'b1;
      end
      if (tx_valid[p] === 1'b1 || tx_owed[p] == 0 || !tx_watch_started[p]) begin
        tx_idle_run[p] = 0;
      end else begin
        tx_idle_run[p]++;
        if (tx_gap_watch && tx_idle_run[p] > tx_longest_gap[p]) begin
          tx_longest_gap[p] = tx_idle_run[p];
        end
      end

      // The pulse driven last cycle is sampled at this edge, so it counts from now on.
      if (tx_credit_driven[p] >= 0) begin
        tx_credit_given[p][tx_credit_driven[p]]++;
      end
      tx_credit_driven[p] = -1;

      // credit returns, one a cycle, the initial grants first
      tx_credit_valid[p] <= 1'b0;
      tx_credit_ring[p] <= 4'($urandom);
      for (int r = 0; r < 16 && tx_credit_driven[p] < 0; r++) begin
        if (tx_credit_return[p][r] > 0 && core_edges >= 2) begin
          tx_credit_return[p][r]--;
          tx_credit_driven[p] = r;
        end
      end
      if (tx_credit_driven[p] < 0 && tx_credit_due[p].size() > 0 && tx_credit_due[p][0] <= core_cycle) begin
        void'(tx_credit_due[p].pop_front());
        tx_credit_driven[p] = tx_credit_due_ring[p].pop_front();
      end
      if (tx_credit_driven[p] >= 0) begin
        tx_credit_valid[p] <= 1'b1;
        tx_credit_ring[p] <= 4'(tx_credit_driven[p]);
      end
    end
  end

  // Transmit throughput: cycles where both ports are between 10% and 90% of their group's beats.
  longint tx_group_beats [2];
  longint tx_group_base [2];
  longint tx_window_beats [2];
  longint tx_window_cycles = 0;
  longint tx_window_held = 0;
  longint tx_window_fed = 0;
  bit     tx_window_measure = 1'b0;

  always @(posedge core_clk) begin
    if (tx_window_measure && tx_group_beats[0] > 0 && tx_group_beats[1] > 0) begin
      automatic real done0 = real'(tx_beats_total[0] - tx_group_base[0]) / real'(tx_group_beats[0]);
      automatic real done1 = real'(tx_beats_total[1] - tx_group_base[1]) / real'(tx_group_beats[1]);
      if (done0 >= 0.1 && done1 >= 0.1 && done0 < 0.9 && done1 < 0.9) begin
        tx_window_cycles++;
        if (host_tx_tvalid && host_tx_tready !== 1'b1) begin
          tx_window_held++;
        end
        if (host_queue.size() == 0 && !host_busy) begin
          tx_window_fed++;
        end
        for (int p = 0; p < 2; p++) begin
          if (tx_valid[p] === 1'b1) begin
            tx_window_beats[p]++;
          end
        end
      end
    end
  end

  // host transmit stream

  tx_frame_t host_queue [$];
  tx_frame_t host_current;
  bit        host_busy = 1'b0;
  int        host_beat;
  int        host_beats;
  int        host_wait = 0;
  int        host_valid_percent = 100;
  bit        host_first_check = 1'b0;
  bit        host_core_check = 1'b0;
  realtime   host_core_check_time = 0;

  function automatic void host_drive();
    int bytes_left = frame_bytes[host_current.number] - 16 * host_beat;
    bit empty_last = (host_current.flags & FLAG_EMPTY_LAST) != 0;
    bit last = host_beat == host_beats - 1;
    host_tx_tvalid <= 1'b1;
    for (int lane = 0; lane < 16; lane++) begin
      host_tx_tdata[8 * lane +: 8] <= lane < bytes_left ? frame_byte(host_current.number, 16 * host_beat + lane) : 8'($urandom);
    end
    // tkeep counts only on the tlast beat, and tuser only on the first beat
    if (!last) begin
      host_tx_tkeep <= 16'($urandom);
    end else if (empty_last) begin
      host_tx_tkeep <= 16'h0000;
    end else begin
      host_tx_tkeep <= bytes_left >= 16 ? 16'hFFFF : 16'((32'd1 << bytes_left) - 1);
    end
    host_tx_tlast <= last;
    host_tx_tuser <= host_beat == 0 ? {2'($urandom), host_current.user[5:0]} : 8'($urandom);
  endfunction

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      host_busy = 1'b0;
      host_tx_tvalid <= 1'b0;
    end else if (chaos) begin
      if (!(host_tx_tvalid && host_tx_tready !== 1'b1)) begin
        host_tx_tvalid <= 1'($urandom);
        host_tx_tdata <= {$urandom, $urandom, $urandom, $urandom};
        host_tx_tkeep <= 16'($urandom);
        host_tx_tlast <= $urandom_range(15) == 0;
        host_tx_tuser <= 8'($urandom);
      end
    end else begin
      // first transfer after a host reset: tready rises at E3 and the beat moves at E4
      if (host_first_check && host_tx_tvalid) begin
        if (host_edges < 3 && host_tx_tready !== 1'b0) begin
          fail($sformatf("host_tx_tready high at E%0d after a host reset", host_edges + 1));
        end
        if (host_edges == 3) begin
          if (host_tx_tready !== 1'b1) begin
            fail("host_tx_tready not high at E4 after a host reset");
          end
          host_first_check = 1'b0;
        end
      end

      // after a core reset tready rises within four host edges of the core's E2
      if (host_core_check && core_e2_time > host_core_check_time && core_edges >= 2
          && $realtime > core_e2_time + 4.0 * host_period) begin
        if (host_tx_tready !== 1'b1) begin
          fail("host_tx_tready still low four host edges after the core's E2");
        end
        host_core_check = 1'b0;
      end

      if (host_tx_tvalid && host_tx_tready === 1'b1) begin
        host_beat++;
        if (host_beat == host_beats) begin
          host_busy = 1'b0;
        end
      end
      if (!host_busy && host_queue.size() > 0 && host_up) begin
        if (host_wait > 0) begin
          host_wait--;
        end else begin
          host_current = host_queue.pop_front();
          host_busy = 1'b1;
          host_beat = 0;
          host_beats = (frame_bytes[host_current.number] + 15) / 16 + ((host_current.flags & FLAG_EMPTY_LAST) != 0 ? 1 : 0);
          host_wait = host_queue.size() > 0 ? host_queue[0].gap : 0;
        end
      end
      if (host_busy && (host_tx_tvalid || host_valid_percent >= 100 || $urandom_range(99) < host_valid_percent)) begin
        host_drive();
      end else begin
        host_tx_tvalid <= 1'b0;
        host_tx_tlast <= 1'b0;
        host_tx_tdata <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // checks while a domain is in reset: no port takes or offers a transfer

  always @(posedge core_clk) begin
    if (!core_rst_n && !chaos) begin
      for (int p = 0; p < 2; p++) begin
        if (rx_credit[p] !== 1'b0 && core_reset_edges >= 2) begin
          fail($sformatf("usb%0d_rx_credit is %b in core reset", p, rx_credit[p]));
        end
        if (tx_valid[p] !== 1'b0 && core_reset_edges >= 2) begin
          fail($sformatf("usb%0d_tx_valid is %b in core reset", p, tx_valid[p]));
        end
      end
    end
  end


  always @(posedge host_clk) begin
    if (!chaos) begin
      if (!host_rst_n && host_reset_edges >= 2) begin
        if (host_rx_tvalid !== 1'b0) begin
          fail($sformatf("host_rx_tvalid is %b in host reset", host_rx_tvalid));
        end
        if (host_tx_tready !== 1'b0) begin
          fail($sformatf("host_tx_tready is %b in host reset", host_tx_tready));
        end
      end
      if (!core_rst_n && core_reset_host_edges >= 4 && host_tx_tready !== 1'b0) begin
        fail("host_tx_tready still high four host edges into a core reset");
      end
    end
  end


  always @(posedge ring_clk) begin
    if (!ring_rst_n && !chaos && ring_reset_edges >= 2 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high in ring reset");
    end
  end


  // Random stimulus on every input, with random resets, leaves the design in an arbitrary
  // state before the resets under test.

  always @(posedge ring_clk) begin
    if (chaos) begin
      ring_in_valid <= 1'($urandom);
      ring_in_data <= $urandom;
    end
  end

  task automatic random_start(input int cycles);
    chaos = 1'b1;
    fork
      begin
        core_rst_n = 1'b1;
        repeat (4) begin
          repeat ($urandom_range(cycles / 4)) @(posedge core_clk);
          #(0.05ns) core_rst_n = 1'b0;
          repeat ($urandom_range(core_reset_cycles, core_reset_cycles + 12)) @(posedge core_clk);
          #(0.05ns) core_rst_n = 1'b1;
        end
      end
      begin
        host_rst_n = 1'b1;
        repeat (4) begin
          repeat ($urandom_range(cycles / 4)) @(posedge host_clk);
          #(0.05ns) host_rst_n = 1'b0;
          repeat ($urandom_range(host_reset_cycles, host_reset_cycles + 12)) @(posedge host_clk);
          #(0.05ns) host_rst_n = 1'b1;
        end
      end
      begin
        ring_rst_n = 1'b1;
        repeat (2) begin
          repeat ($urandom_range(cycles / 24)) @(posedge ring_clk);
          #(0.05ns) ring_rst_n = 1'b0;
          repeat ($urandom_range(ring_reset_cycles, ring_reset_cycles + 3)) @(posedge ring_clk);
          #(0.05ns) ring_rst_n = 1'b1;
        end
      end
    join
    repeat (cycles / 2) @(posedge core_clk);
    @(posedge ring_clk);
    #(0.05ns);
    chaos = 1'b0;
    ring_in_valid = 1'b0;
  endtask

  // register ring: a packet is a command beat and a data beat after an idle cycle

  logic [31:0] ring_reply [$];

  always @(posedge ring_clk) begin
    if (ring_up && !chaos && ring_out_valid === 1'b1) begin
      ring_reply.push_back(ring_out_data);
    end
  end

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                             output logic [31:0] result, output bit error);
    int waited;
    ring_reply.delete();
    @(posedge ring_clk);
    #(0.2ns);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 7'b0, NODE_ID, address};
    @(posedge ring_clk);
    #(0.2ns);
    ring_in_data = write ? value : 32'($urandom);
    @(posedge ring_clk);
    #(0.2ns);
    ring_in_valid = 1'b0;
    ring_in_data = 32'($urandom);
    waited = 0;
    while (ring_reply.size() < 2 && waited < 16) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_reply.size() < 2) begin
      fail($sformatf("register ring: no reply to %s of %04h", write ? "a write" : "a read", address));
      result = 'x;
      error = 1'b1;
      return;
    end
    if (ring_reply[0][30] !== 1'b1 || ring_reply[0][15:0] !== address || ring_reply[0][31] !== write
        || ring_reply[0][23:16] !== NODE_ID) begin
      fail($sformatf("register ring: reply %08h to %04h is not done", ring_reply[0], address));
    end
    error = ring_reply[0][29];
    result = ring_reply[1];
    if (error && !write && result !== 32'h0) begin
      fail($sformatf("register ring: error reply to %04h carries data %08h", address, result));
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] result;
    bit error;
    ring_access(1'b1, address, value, result, error);
    if (error) begin
      fail($sformatf("register write %04h answered with error", address));
    end
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    bit error;
    ring_access(1'b0, address, 32'h0, value, error);
    if (error) begin
      fail($sformatf("register read %04h answered with error", address));
    end
  endtask

  task automatic wait_config_applied();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      register_read(REG_STATUS, status);
      if (!status[2]) begin
        return;
      end
    end
    fail("STATUS.config_busy still set after 40 reads");
  endtask

  // STATUS.config_busy after a write (interface, Register map): with no transfer pending, a
  // STATUS read whose data beat enters the node up to four ring_clk cycles after a write's data
  // beat reads config_busy 1, and one five or more cycles after it reads 0. Each distance is
  // tried at the five phases of core_clk against ring_clk; 3 is the closest that the packet
  // rule allows.
  task automatic config_busy_time();
    logic [31:0] status;
    for (int phase = 0; phase < 5; phase++) begin
      for (int n = 3; n <= 6; n++) begin
        wait_config_applied();
        repeat (2 + phase) @(posedge ring_clk);
        ring_reply.delete();
        for (int beat = 0; beat < n + 3; beat++) begin
          @(posedge ring_clk);
          #(0.2ns);
          ring_in_valid = beat < 2 || beat == n || beat == n + 1;
          ring_in_data = beat == 0 ? {1'b1, 7'b0, NODE_ID, REG_RX_TIMEOUT}
                       : beat == 1 ? 32'd32
                       : beat == n ? {1'b0, 7'b0, NODE_ID, REG_STATUS} : 32'($urandom);
        end
        repeat (6) @(posedge ring_clk);
        if (ring_reply.size() != 4) begin
          fail($sformatf("register ring: %0d reply beats to a write and a read %0d cycles apart",
                         ring_reply.size(), n));
          return;
        end
        status = ring_reply[3];
        if (status[2] !== (n <= 4)) begin
          fail($sformatf("STATUS.config_busy reads %0b %0d ring_clk cycles after a write (phase %0d)",
                         status[2], n, phase));
        end
      end
    end
  endtask

  task automatic configure(input logic [15:0] address, input logic [31:0] value);
    register_write(address, value);
    wait_config_applied();
  endtask

  task automatic read_counter(input int index, output longint value);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    if (index == HOST_DROPS_COUNTER) begin
      register_read(REG_TX_HOST_DROPS, low);
      value = longint'(low[15:0]);
      return;
    end
    register_write(REG_COUNTER_SELECT, 32'(index));
    for (int i = 0; i < 40; i++) begin
      register_read(REG_COUNTER_STATUS, status);
      if (status[0] || status[1]) begin
        break;
      end
    end
    if (status[1]) begin
      fail($sformatf("counter %0d read ended as failed", index));
    end else if (!status[0]) begin
      fail($sformatf("counter %0d never ready", index));
    end
    register_read(REG_COUNTER_LOW, low);
    register_read(REG_COUNTER_HIGH, high);
    value = {high, low};
  endtask

  longint counter_base [int];

  task automatic counters_baseline();
    for (int e = 0; e < EVENT_COUNT; e++) begin
      read_counter(e, counter_base[e]);
    end
    read_counter(HOST_DROPS_COUNTER, counter_base[HOST_DROPS_COUNTER]);
  endtask

  task automatic check_counters(input int group);
    foreach (case_counters[i]) begin
      if (case_counters[i].group == group) begin
        longint value;
        int number = case_counters[i].event_number;
        read_counter(number, value);
        value -= counter_base[number];
        if (case_counters[i].at_least ? value < case_counters[i].value : value != case_counters[i].value) begin
          fail($sformatf("group %0d: counter %0d is %0d, expected %s%0d", group, number, value,
                         case_counters[i].at_least ? "at least " : "", case_counters[i].value));
        end
      end
    end
  endtask

  // groups of the case file

  task automatic arm_receive(input int group);
    foreach (case_rx_expects[i]) begin
      if (case_rx_expects[i].group == group) begin
        int number = case_rx_expects[i].number;
        if (rx_mode.exists(number) && rx_mode[number] == MUST && !rx_delivered[number]) begin
          rx_outstanding--;
        end
        rx_mode[number] = case_rx_expects[i].mode;
        rx_status_expected[number] = case_rx_expects[i].status;
        if (!rx_delivered.exists(number)) begin
          rx_delivered[number] = 1'b0;
        end
        if (case_rx_expects[i].mode == MUST && !rx_delivered[number]) begin
          rx_outstanding++;
        end
      end
    end
  endtask

  task automatic queue_receive(input int group);
    foreach (case_fragments[i]) begin
      if (case_fragments[i].group == group) begin
        rx_queue[case_fragments[i].port].push_back(case_fragments[i]);
      end
    end
  endtask

  task automatic expect_transmit(input tx_expect_t record);
    int ring = int'(record.header[19:16]);
    tx_expects.push_back(record);
    tx_pending[tx_key(record.port, ring)].push_back(tx_expects.size() - 1);
    if (record.mode == MUST) begin
      tx_outstanding++;
      tx_owed[record.port]++;
    end
    tx_group_beats[record.port] += (frame_bytes[record.number] + record.size - 1) / record.size
                                   + (frame_bytes[record.number] + 7) / 8;
  endtask

  task automatic queue_transmit(input int group);
    foreach (case_tx_expects[i]) begin
      if (case_tx_expects[i].group == group) begin
        expect_transmit(case_tx_expects[i]);
      end
    end
    foreach (case_tx_frames[i]) begin
      if (case_tx_frames[i].group == group) begin
        host_queue.push_back(case_tx_frames[i]);
      end
    end
  endtask

  task automatic run_group(input int group);
    arm_receive(group);
    queue_transmit(group);
    queue_receive(group);
  endtask

  function automatic string missing_frames();
    string text = "";
    int shown = 0;
    foreach (rx_mode[number]) begin
      if (rx_mode[number] == MUST && !rx_delivered[number] && shown < 8) begin
        text = {text, $sformatf(" %0d", number)};
        shown++;
      end
    end
    return text;
  endfunction

  function automatic bit all_done();
    return rx_idle() && rx_outstanding == 0 && tx_outstanding == 0 && host_queue.size() == 0 && !host_busy;
  endfunction

  task automatic wait_done(input string what, input longint limit_cycles);
    longint start = core_cycle;
    while (core_cycle - start < limit_cycles && !all_done()) begin
      @(posedge core_clk);
    end
    if (!all_done()) begin
      fail($sformatf("%s: not done after %0d cycles: %0d receive frames missing (%s), %0d transmit frames missing, %0d and %0d fragments unsent",
                     what, limit_cycles, rx_outstanding, missing_frames(), tx_outstanding, rx_queue[0].size(), rx_queue[1].size()));
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // frames in flight at a reset may be lost or aborted, never damaged
  task automatic drain(input string what, input longint limit_cycles, input int quiet_cycles = 3000);
    longint start = core_cycle;
    while (core_cycle - start < limit_cycles && !(rx_idle() && host_queue.size() == 0 && !host_busy)) begin
      @(posedge core_clk);
    end
    if (!(rx_idle() && host_queue.size() == 0 && !host_busy)) begin
      fail($sformatf("%s: traffic still queued after %0d cycles", what, limit_cycles));
    end
    settle(quiet_cycles);
  endtask

  task automatic forget_transmit();
    foreach (tx_pending[key]) begin
      while (tx_pending[key].size() > 0) begin
        int index = tx_pending[key].pop_front();
        if (tx_expects[index].mode == MUST) begin
          tx_outstanding--;
          tx_owed[key / 16]--;
        end
      end
    end
    tx_current.delete();
    tx_next_index.delete();
  endtask

  // resets, with the transport layer's and host's side of each


  task automatic grant_transmit_credits();
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 16; r++) begin
        tx_credit_return[p][r] = tx_withheld[p][r] ? 0 : tx_initial_credits;
      end
    end
  endtask

  task automatic clear_transport();
    rx_queue[0].delete();
    rx_queue[1].delete();
    tx_current.delete();
    tx_next_index.delete();
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 16; r++) begin
        tx_credit_return[p][r] = 0;
      end
    end
  endtask

  task automatic check_receive_credits();
    settle(ENTRIES + 120);
    for (int p = 0; p < 2; p++) begin
      if (rx_credits[p] != RX_CREDIT_LIMIT) begin
        fail($sformatf("port %0d holds %0d receive credits after reset, expected %0d", p, rx_credits[p], RX_CREDIT_LIMIT));
      end
    end
  endtask

  // every domain held in reset, with the checks off
  task automatic hold_resets();
    core_up = 1'b0;
    host_up = 1'b0;
    ring_up = 1'b0;
    clear_transport();
    @(posedge core_clk);
    #(0.05ns);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  endtask

  task automatic reset_everything();
    core_up = 1'b0;
    host_up = 1'b0;
    ring_up = 1'b0;
    clear_transport();
    fork
      begin
        @(posedge core_clk);
        #(0.05ns) core_rst_n = 1'b0;
        repeat (core_reset_cycles) @(posedge core_clk);
        #(0.05ns) core_rst_n = 1'b1;
      end
      begin
        @(posedge host_clk);
        #(0.05ns) host_rst_n = 1'b0;
        repeat (host_reset_cycles) @(posedge host_clk);
        #(0.05ns) host_rst_n = 1'b1;
      end
      begin
        @(posedge ring_clk);
        #(0.05ns) ring_rst_n = 1'b0;
        repeat (ring_reset_cycles + 3) @(posedge ring_clk);
        #(0.05ns) ring_rst_n = 1'b1;
      end
    join
    core_up = 1'b1;
    host_up = 1'b1;
    ring_up = 1'b1;
    @(posedge core_clk);
    #(0.05ns);
    grant_transmit_credits();
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(0.05ns);
    core_rst_n = 1'b0;
    core_up = 1'b0;
    clear_transport();
    repeat (cycles) @(posedge core_clk);
    #(0.05ns);
    core_rst_n = 1'b1;
    core_up = 1'b1;
    @(posedge core_clk);
    #(0.05ns);
    grant_transmit_credits();
  endtask

  task automatic pulse_host_reset(input int cycles);
    @(posedge host_clk);
    #(0.05ns);
    host_rst_n = 1'b0;
    host_up = 1'b0;
    repeat (cycles) @(posedge host_clk);
    #(0.05ns);
    host_rst_n = 1'b1;
    host_up = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int cycles);
    @(posedge ring_clk);
    #(0.05ns);
    ring_rst_n = 1'b0;
    ring_up = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(0.05ns);
    ring_rst_n = 1'b1;
    ring_up = 1'b1;
  endtask

  task automatic wait_mid_frame();
    longint start = core_cycle;
    while (core_cycle - start < 20000 && !(rx_bytes.size() > 0 && host_busy && host_beat > 2 && (rx_busy[0] || rx_busy[1]))) begin
      @(posedge host_clk);
    end
    if (core_cycle - start >= 20000) begin
      fail("no moment with frames in flight in both directions");
    end
  endtask

  // tests

  task automatic test_workload();
    real rx_low = 1000.0;
    real tx_low = 1000.0;
    real rx_pairs;
    counters_baseline();
    run_group(0);
    fork
      wait_done("receive workload", 60000);
      begin
        for (int group = 1; group <= 3; group++) begin
          int size = group == 1 ? 128 : (group == 2 ? 136 : 256);
          configure(REG_TX_FRAGMENT_SIZE, 32'(size));
          for (int p = 0; p < 2; p++) begin
            tx_group_base[p] = tx_beats_total[p];
            tx_group_beats[p] = 0;
            tx_window_beats[p] = 0;
          end
          tx_window_cycles = 0;
          tx_window_held = 0;
          tx_window_fed = 0;
          queue_transmit(group);
          tx_window_measure = 1'b1;
          wait_done($sformatf("transmit workload, %0d-byte fragments", size), 40000);
          tx_window_measure = 1'b0;
          for (int p = 0; p < 2; p++) begin
            real share = tx_window_cycles > 0 ? 100.0 * real'(tx_window_beats[p]) / real'(tx_window_cycles) : 0.0;
            note($sformatf("transmit, %0d-byte fragments, port %0d: %0d beats in %0d cycles", size, p,
                           tx_window_beats[p], tx_window_cycles));
            if (share < tx_low) begin
              tx_low = share;
            end
          end
          note($sformatf("transmit, %0d-byte fragments: host_tx_tready low on an offered beat in %0d window cycles, host done in %0d",
                         size, tx_window_held, tx_window_fed));
          check_counters(group);
        end
      end
    join
    settle(500);
    check_counters(0);
    for (int p = 0; p < 2; p++) begin
      real share = rx_window_cycles > 0 ? 100.0 * real'(rx_window_beats[p]) / real'(rx_window_cycles) : 0.0;
      note($sformatf("receive, port %0d: %0d beats in %0d cycles, %0d cycles with a packet waiting for a credit", p,
                     rx_window_beats[p], rx_window_cycles, rx_credit_wait[p]));
      if (share < rx_low) begin
        rx_low = share;
      end
    end
    if (rx_window_cycles < 2000) begin
      fail($sformatf("receive window only %0d cycles", rx_window_cycles));
    end
    if (rx_low < 100.0) begin
      fail($sformatf("receive throughput %0.1f%%, below 100%%", rx_low));
    end
    // Back-to-back 8 KB frame pairs of 128-byte fragments fill the pool at every pair, and one
    // port waits 5 of the 1,088 cycles of its frame for a credit (specification, Page pool and
    // staging). The figure takes the lower of both windows, which the goal of 100% judges, and
    // the run fails where the pairs lose more than that wait.
    rx_pairs = 1000.0;
    receive_pairs(4, rx_pairs);
    if (rx_pairs < 100.0 * 1083.0 / 1088.0) begin
      fail($sformatf("receive throughput of 8 KB frame pairs %0.2f%%, below %0.2f%%", rx_pairs, 100.0 * 1083.0 / 1088.0));
    end
    rx_low = rx_pairs < rx_low ? rx_pairs : rx_low;
    $display("FIGURE rx_throughput_pct %0.1f", rx_low);
    $display("FIGURE tx_throughput_pct %0.1f", tx_low);
    if (tx_low < 100.0) begin
      fail($sformatf("transmit throughput %0.1f%%, below 100%%", tx_low));
    end
  endtask

  // The figure counts core edges from the one that takes the completing fragment's last beat
  // to the crossing write. The write is the last core edge before the host edge that first
  // samples the write pointer, and tvalid rises four host edges after that one (three
  // synchronizer stages, the read and the output register), so the bench finds the write
  // from the edge that raises host_rx_tvalid.
  function automatic int last_group(int limit);
    int highest = 0;
    foreach (case_fragments[i]) begin
      if (case_fragments[i].group < limit && case_fragments[i].group > highest) begin
        highest = case_fragments[i].group;
      end
    end
    return highest;
  endfunction

  task automatic test_latency();
    int worst = 0;
    counters_baseline();
    for (int group = 1; group <= last_group(30); group++) begin
      rx_mark_time = 0;
      run_group(group);
      wait_done($sformatf("latency group %0d", group), 20000);
      foreach (case_rx_expects[i]) begin
        if (case_rx_expects[i].group == group && rx_mark_time > 0 && rx_delivered[case_rx_expects[i].number]) begin
          int number = case_rx_expects[i].number;
          realtime rise = rx_first_beat_time[number] - host_period;
          realtime first_sample = rise - 4.0 * host_period;
          int cycles = 0;
          foreach (core_edge_times[k]) begin
            if (core_edge_times[k] < first_sample) begin
              cycles = k + 1;
            end
          end
          note($sformatf("frame %0d: crossing write %0d core cycles after the last beat, tvalid %0.2f cycles after it",
                         number, cycles, (rise - rx_mark_time) / core_period));
          note($sformatf("latency of %s: %0d cycles", shape_of(group), cycles));
          if (cycles > 11) begin
            fail($sformatf("latency of %s: %0d cycles, above 11", shape_of(group), cycles));
          end
          if (cycles > worst) begin
            worst = cycles;
          end
        end
      end
      settle(50);
    end
    check_counters(30);
    $display("FIGURE rx_latency_cycles %0d", worst);
  endtask

  task automatic test_errors();
    counters_baseline();
    rx_bubble_percent = 10;

    // In group 2 the fragment after a length error can pass frame_match before the merge
    // finds the error. We count it as a discard drop all the same, as the model does.
    for (int group = 1; group <= 5; group++) begin
      run_group(group);
      wait_done($sformatf("errors group %0d", group), 30000);
      settle(1000);
      check_counters(group);
    end

    // late duplicates while the reader is held
    rx_ready_hold = 1'b1;
    run_group(6);
    while (!rx_idle()) begin
      @(posedge core_clk);
    end
    settle(300);
    rx_ready_hold = 1'b0;
    wait_done("late duplicates", 20000);
    settle(500);
    check_counters(6);

    run_group(7);
    wait_done("transmit requests", 40000);
    settle(500);
    check_counters(7);
  endtask

  task automatic test_header_only();
    counters_baseline();
    run_group(1);
    wait_done("header-only fragments followed back to back", 20000);
    settle(500);
    check_counters(1);
    counters_baseline();
    run_group(2);
    wait_done("merge and parser discard drops of one port", 20000);
    settle(500);
    check_counters(2);
  endtask

  task automatic test_header_burst();
    counters_baseline();
    run_group(1);
    wait_done("header-only packets back to back", 20000);
    settle(500);
    check_counters(1);
  endtask

  // The specification bounds a flood only: each parser takes at least the first packets of
  // a run. A header-only packet is never accepted whole, so every packet of a run ends as
  // exactly one drop, and its frame's length error is counted by the first one that is not
  // a header error.
  task automatic check_flood(input flood_t flood);
    longint value [int];
    longint dropped [2];
    longint length_errors;
    for (int p = 0; p < 2; p++) begin
      dropped[p] = 0;
      for (int i = 0; i < 4; i++) begin
        read_counter(PORT_DROP_EVENTS[p][i], value[PORT_DROP_EVENTS[p][i]]);
        value[PORT_DROP_EVENTS[p][i]] -= counter_base[PORT_DROP_EVENTS[p][i]];
        dropped[p] += value[PORT_DROP_EVENTS[p][i]];
      end
    end
    read_counter(EVENT_RX_LENGTH_ERRORS, length_errors);
    length_errors -= counter_base[EVENT_RX_LENGTH_ERRORS];
    for (int p = 0; p < 2; p++) begin
      longint header_errors = value[PORT_DROP_EVENTS[p][1]];
      int excess = flood.run[p] > flood.taken ? flood.run[p] - flood.taken : 0;
      note($sformatf("group %0d port %0d: run of %0d, %0d header errors, %0d discard drops, %0d duplicates, %0d no entry",
                     flood.group, p, flood.run[p], header_errors, value[PORT_DROP_EVENTS[p][3]],
                     value[PORT_DROP_EVENTS[p][0]], value[PORT_DROP_EVENTS[p][2]]));
      if (header_run_longest[p] != flood.run[p]) begin
        fail($sformatf("group %0d: port %0d sent %0d header-only packets in a row, the case asks for %0d",
                       flood.group, p, header_run_longest[p], flood.run[p]));
      end
      if (header_errors > longint'(excess)) begin
        fail($sformatf("group %0d: %0d header errors on port %0d in a run of %0d, the parser must take the first %0d",
                       flood.group, header_errors, p, flood.run[p], flood.taken));
      end
      if (dropped[p] < longint'(flood.run[p] - flood.frames[p]) || dropped[p] > longint'(flood.run[p])) begin
        fail($sformatf("group %0d: %0d fragments of port %0d dropped, expected %0d to %0d", flood.group, dropped[p],
                       p, flood.run[p] - flood.frames[p], flood.run[p]));
      end
      // Every frame of an exact case starts within the packets always taken, so its first
      // packet is its length error and each later one a discard drop or a header error.
      if (flood.exact && value[PORT_DROP_EVENTS[p][3]] != longint'(flood.run[p] - flood.frames[p]) - header_errors) begin
        fail($sformatf("group %0d: %0d discard drops on port %0d, expected %0d (%0d packets, %0d frames, %0d header errors)",
                       flood.group, value[PORT_DROP_EVENTS[p][3]], p,
                       longint'(flood.run[p] - flood.frames[p]) - header_errors, flood.run[p], flood.frames[p],
                       header_errors));
      end
    end
    if (dropped[0] + dropped[1] + length_errors != longint'(flood.drops)) begin
      fail($sformatf("group %0d: %0d drops and %0d length errors, expected %0d together", flood.group,
                     dropped[0] + dropped[1], length_errors, flood.drops));
    end
    if (flood.run[0] > 0 && flood.run[1] > 0
        && header_run_both_longest < (flood.run[0] < flood.run[1] ? flood.run[0] : flood.run[1])) begin
      fail($sformatf("group %0d: header-only packets on both ports at once in only %0d cycles in a row",
                     flood.group, header_run_both_longest));
    end
  endtask

  // A run that loses a header leaves its frame discarding until its age expires, so the
  // timeout is short and every group waits it out.
  task automatic test_header_flood();
    configure(REG_RX_TIMEOUT, 32'd2);
    foreach (case_floods[i]) begin
      counters_baseline();
      header_run_longest = '{0, 0};
      header_run_both_longest = 0;
      run_group(case_floods[i].group);
      wait_done($sformatf("header-only flood, group %0d", case_floods[i].group), 20000);
      settle(3 * TIMEOUT_TICK);
      check_counters(case_floods[i].group);
      check_flood(case_floods[i]);
    end
  endtask

  task automatic test_timeout();
    counters_baseline();
    configure(REG_RX_TIMEOUT, 32'd2);

    // a frame that lost a fragment expires in 2 to 4 ticks, open and then discarding
    for (int group = 1; group <= 4; group++) begin
      run_group(group);
      wait_done($sformatf("frames with a lost fragment, batch %0d", group), 20000);
      settle(6 * TIMEOUT_TICK);
      check_counters(group);
    end
    run_group(8);
    wait_done("the same keys after the timeout", 20000);
    settle(500);
    check_counters(8);
    run_group(9);
    wait_done("frame in discard", 10000);
    settle(4 * TIMEOUT_TICK);
    check_counters(9);

    // last fragments four cycles apart around the tick that expires their frames, one cycle
    // later in each round
    for (int round = 0; round < 4; round++) begin
      int group = 10 + 2 * round;
      longint boundary;
      longint timeouts [2];
      longint frames [2];
      longint drops [2];
      longint drops1 [2];
      int delivered = 0;
      int total = 0;
      read_counter(EVENT_RX_TIMEOUTS, timeouts[0]);
      read_counter(EVENT_RX_FRAMES, frames[0]);
      read_counter(EVENT_RX0_DISCARD_DROPS, drops[0]);
      read_counter(EVENT_RX1_DISCARD_DROPS, drops1[0]);
      while ((core_edges - 3) % TIMEOUT_TICK != 8) begin
        @(posedge core_clk);
      end
      boundary = core_cycle - 8 + 2 * TIMEOUT_TICK;
      run_group(group);
      while (core_cycle < boundary - 31 + round) begin
        @(posedge core_clk);
      end
      queue_receive(group + 1);
      wait_done($sformatf("late fragments, round %0d", round), 10000);
      settle(2 * TIMEOUT_TICK);
      read_counter(EVENT_RX_TIMEOUTS, timeouts[1]);
      read_counter(EVENT_RX_FRAMES, frames[1]);
      read_counter(EVENT_RX0_DISCARD_DROPS, drops[1]);
      read_counter(EVENT_RX1_DISCARD_DROPS, drops1[1]);
      drops[1] += drops1[1] - drops1[0];
      foreach (case_rx_expects[i]) begin
        if (case_rx_expects[i].group == group) begin
          total++;
          if (rx_delivered[case_rx_expects[i].number]) begin
            delivered++;
          end
        end
      end
      note($sformatf("round %0d: %0d of %0d frames whole, %0d timed out", round, delivered, total,
                     timeouts[1] - timeouts[0]));
      if (frames[1] - frames[0] != longint'(delivered)) begin
        fail($sformatf("round %0d: %0d frames counted, %0d delivered", round, frames[1] - frames[0], delivered));
      end
      // A late fragment whose update meets its frame's expiry is dropped with the frame,
      // which counts rx_timeouts alone, so we take it as no discard drop. The frames of a
      // round expire at one tick and the late headers are four cycles apart, so at most one
      // of them is in its update stage then.
      if (timeouts[1] - timeouts[0] != longint'(total - delivered) || drops[1] - drops[0] > longint'(total - delivered)
          || drops[1] - drops[0] < longint'(total - delivered) - 1) begin
        fail($sformatf("round %0d: %0d timeouts and %0d discard drops for %0d expired frames", round,
                       timeouts[1] - timeouts[0], drops[1] - drops[0], total - delivered));
      end
    end

    // both ports at once with 8 KB frames, which needs every page back
    run_group(40);
    wait_done("two 8 KB frames after the late fragments", 20000);
  endtask

  task automatic test_pages();
    counters_baseline();
    configure(REG_RX_PAGE_CAP, 32'h0000_4040);
    run_group(1);
    wait_done("three interleaved 8 KB frames on port 0", 40000);
    settle(2000);
    check_counters(1);
    run_group(2);
    wait_done("traffic after recovery", 40000);
    settle(500);
    check_counters(2);
    run_group(3);
    wait_done("8 KB frames back to back on one port", 40000);
    settle(500);
    check_counters(3);
    run_group(4);
    wait_done("recovery past an older frame of the other port", 40000);
    settle(500);
    check_counters(4);
    run_group(5);
    wait_done("the older frame of the other port completed", 20000);
    settle(500);
    counters_baseline();
    run_group(6);
    wait_done("8-byte fragments back to back on both ports", 20000);
    settle(500);
    check_counters(6);
    counters_baseline();
    run_group(7);
    wait_done("recovery past older port 0 frames in every other entry", 40000);
    settle(500);
    check_counters(7);
    run_group(8);
    wait_done("the older port 0 frames completed", 20000);
    recovery_between_ages();
  endtask

  // Groups 9 to 14 open one frame each, in this order, so that the older port 1 frame sits
  // right after an older port 0 frame and the younger one right after a younger port 0
  // frame. The waits put a tick between the two port 1 frames and between the younger one
  // and the last port 0 frame. Recovery in group 15 must take the older port 1 frame.
  task automatic recovery_between_ages();
    string steps [6] = '{"first port 0 frame", "older port 1 frame", "spacer frame", "younger port 1 frame",
                         "spacer frame completed", "last port 0 frame"};
    for (int group = 9; group <= 14; group++) begin
      run_group(group);
      wait_done({"recovery between ages, ", steps[group - 9]}, 20000);
      settle(group == 11 || group == 13 ? TIMEOUT_TICK + 100 : 100);
    end
    counters_baseline();
    run_group(15);
    wait_done("recovery of the older of two port 1 frames", 40000);
    settle(500);
    check_counters(15);
    run_group(16);
    wait_done("the port 0 frames around them completed", 20000);
  endtask

  // Caps of 8 pages, and one more for the queue credit, leave a frame of ten 128-byte
  // fragments unable to complete. Each such frame must end by a page recovery of its own port,
  // which then holds 9 pages and no credit, and the next frame on that port must be delivered.
  // The bound counts the nine packets that the port's credits allow, each recovery and the
  // packets behind it (testbench README, Both ports at their page caps).
  localparam int OVER_CAP_SEND = 9 * 17;
  localparam int OVER_CAP_RECOVERY = 16 + ENTRIES + 128 + 32;
  localparam int OVER_CAP_TAIL = 2 * 17 + 11 + 16;

  task automatic over_cap_group(input int group, input int recoveries, input string what);
    longint start;
    longint limit = OVER_CAP_SEND + recoveries * OVER_CAP_RECOVERY + OVER_CAP_TAIL;
    counters_baseline();
    run_group(group);
    start = core_cycle;
    wait_done($sformatf("group %0d: %s, within %0d cycles", group, what, limit), limit);

    // past the bound, tell a late delivery from a stop
    while (core_cycle - start < 20000 && !all_done()) begin
      @(posedge core_clk);
    end
    note($sformatf("group %0d: %s after %0d cycles", group, all_done() ? "done" : "still not done",
                   core_cycle - start));
    settle(500);
    check_counters(group);
  endtask

  task automatic test_caps_both();
    configure(REG_RX_PAGE_CAP, 32'h0000_0808);
    run_group(1);
    wait_done("sixty frames on port 0 at a cap of 8", 20000);
    settle(500);
    over_cap_group(2, 1, "frame after ten fragments on port 0 alone");
    run_group(3);
    wait_done("sixty frames on each port at caps of 8", 20000);
    settle(500);
    over_cap_group(4, 2, "frames after ten fragments on both ports");
  endtask

  // Both ports spend their 65 reset credits on partial frames, which fills the pool, and each
  // 65th packet waits for a page with no frame complete. One page recovery must end the older
  // frame, and the two younger ones complete behind it. The bound counts the 65 packets and the
  // gap before the younger frames, one recovery as over_cap_group does, the 31 packets that port
  // 0 still owes and the two 8 KB frames at the host, one beat a cycle.
  localparam int RESET_CAPS_SEND = 65 * 17 + 700;
  localparam int RESET_CAPS_TAIL = 16 + 31 * 17 + 11 + 16 + 2 * 512;

  task automatic test_recovery_reset_caps();
    longint start;
    longint limit = RESET_CAPS_SEND + OVER_CAP_RECOVERY + RESET_CAPS_TAIL;
    counters_baseline();
    run_group(1);
    start = core_cycle;
    wait_done($sformatf("group 1: frames behind the pool filled by both ports, within %0d cycles", limit), limit);

    // past the bound, tell a late delivery from a stop
    while (core_cycle - start < 40000 && !all_done()) begin
      @(posedge core_clk);
    end
    note($sformatf("group 1: %s after %0d cycles", all_done() ? "done" : "still not done", core_cycle - start));
    settle(500);
    check_counters(1);
    counters_baseline();
    run_group(2);
    wait_done("last fragment of the recovered frame", 2000);
    settle(500);
    check_counters(2);
  endtask

  // Each round opens frame F on port 0's one page and then sends frame W on the queue credit
  // OFFSET cycles before the tick boundary at which the age of both reaches 1. W takes a page
  // beyond the cap of 1, which leaves the port over its cap with no credit, so a page recovery
  // takes F or W (equal ages) unless the boundary comes first, and what is left goes by its
  // age there. Every round loses two frames, each counted once. A round whose W was queued 24
  // or more cycles before the boundary (16 cycles of the rule and 8 for the packet to take its
  // page) and that counts two timeouts had a recovery under way when both timed out. Below 12
  // cycles W opens after the boundary, and its own age then runs out in the next round.
  localparam int TIMEOUT_ROUND_FIRST = 12;
  localparam int TIMEOUT_ROUND_STEP = 4;
  localparam int RULE_MET_OFFSET = 24;

  task automatic test_recovery_timeout();
    int rounds = 0;
    int recovered = 0;
    int reached = 0;
    longint timeouts [2];
    longint recoveries [2];
    foreach (case_fragments[i]) begin
      if (case_fragments[i].group >= 10) begin
        rounds++;
      end
    end
    rounds /= 2;
    counters_baseline();
    configure(REG_RX_PAGE_CAP, 32'h0000_6001);
    configure(REG_RX_TIMEOUT, 32'd1);
    run_group(1);
    wait_done("sixty-four frames on port 0 at a cap of 1", 20000);
    settle(500);
    check_counters(1);
    read_counter(EVENT_RX_TIMEOUTS, timeouts[0]);
    read_counter(EVENT_RX_PAGE_RECOVERIES, recoveries[0]);
    for (int round = 0; round < rounds; round++) begin
      int group = 10 + 2 * round;
      int offset = TIMEOUT_ROUND_FIRST + TIMEOUT_ROUND_STEP * round;
      longint boundary;
      while ((core_edges - 3) % TIMEOUT_TICK != 200) begin
        @(posedge core_clk);
      end
      boundary = core_cycle - 200 + TIMEOUT_TICK;
      run_group(group);
      while (core_cycle < boundary - offset) begin
        @(posedge core_clk);
      end
      run_group(group + 1);
      wait_done($sformatf("round %0d", round), 600);
      while (core_cycle < boundary + 300) begin
        @(posedge core_clk);
      end
      read_counter(EVENT_RX_TIMEOUTS, timeouts[1]);
      read_counter(EVENT_RX_PAGE_RECOVERIES, recoveries[1]);
      note($sformatf("round %0d, queued %0d cycles before the tick: %0d rx_timeouts, %0d rx_page_recoveries",
                     round, offset, timeouts[1] - timeouts[0], recoveries[1] - recoveries[0]));
      if (timeouts[1] - timeouts[0] + recoveries[1] - recoveries[0] != 2) begin
        fail($sformatf("round %0d: %0d rx_timeouts and %0d rx_page_recoveries for 2 frames lost", round,
                       timeouts[1] - timeouts[0], recoveries[1] - recoveries[0]));
      end
      if (timeouts[1] - timeouts[0] == 1 && recoveries[1] - recoveries[0] == 1) begin
        recovered++;
      end else if (timeouts[1] - timeouts[0] == 2 && recoveries[1] == recoveries[0] && offset >= RULE_MET_OFFSET) begin
        reached++;
      end
      timeouts[0] = timeouts[1];
      recoveries[0] = recoveries[1];
    end
    check_counters(9);
    if (recovered == 0 || reached == 0) begin
      fail($sformatf("%0d rounds ended by recovery and %0d by the age with the rule met, expected at least one of each",
                     recovered, reached));
    end
  endtask

  task automatic test_backlog();
    bit done = 1'b0;
    counters_baseline();
    rx_bubble_percent = 5;
    run_group(1);
    fork
      begin
        while (!done) begin
          rx_ready_hold = 1'b1;
          repeat (600) @(posedge host_clk);
          rx_ready_hold = 1'b0;
          repeat (300) @(posedge host_clk);
        end
      end
      begin
        wait_done("reader backlog", 60000);
        done = 1'b1;
      end
    join
    rx_ready_hold = 1'b0;
    settle(300);
    check_counters(1);
    rx_ready_percent = 30;
    run_group(2);
    wait_done("random tready", 60000);
    rx_ready_percent = 100;
    settle(300);
    check_counters(2);
    host_valid_percent = 60;
    run_group(3);
    wait_done("long transmit frames", 40000);
    host_valid_percent = 100;
  endtask

  // The other rings must finish well inside the ring timeout of 16 ticks, so that none of
  // them waited for the stuck ring to time out.
  task automatic test_credits();
    longint start;
    counters_baseline();
    configure(REG_TX_RING_TIMEOUT, 32'd16);
    tx_gap_watch = 1'b1;
    start = core_cycle;
    run_group(1);
    wait_done("other rings while ring 3 of port 0 has no credit", 12 * TIMEOUT_TICK);
    tx_gap_watch = 1'b0;
    note($sformatf("other rings done after %0d cycles, longest idle %0d and %0d cycles", core_cycle - start,
                   tx_longest_gap[0], tx_longest_gap[1]));
    settle(18 * TIMEOUT_TICK - int'(core_cycle - start));
    check_counters(1);
    check_counters(2);
    forget_transmit();
    tx_withheld[0][3] = 1'b0;
    tx_credit_return[0][3] = tx_initial_credits;
    run_group(3);
    wait_done("ring 3 after its credits return", 20000);
    credit_burst();
  endtask

  // Ring 0 of port 0 spends the credits it holds and then gets six in consecutive cycles
  // while its fragments wait, so that credits arrive in cycles in which one is taken. Every
  // credit must carry exactly one fragment, which the packet monitor and the count of
  // credits left both check.
  task automatic credit_burst();
    int ring = 0;
    longint start;
    settle(100);
    tx_withheld[0][ring] = 1'b1;
    run_group(4);
    start = core_cycle;
    while (core_cycle - start < 4000 && !(host_queue.size() == 0 && !host_busy && tx_credit_given[0][ring] == 0)) begin
      @(posedge core_clk);
    end
    settle(300);
    tx_credit_return[0][ring] = 6;
    settle(300);
    if (tx_credit_given[0][ring] != 0) begin
      fail($sformatf("group 4: ring %0d of port 0 holds %0d unused credits after a burst of 6, with fragments waiting",
                     ring, tx_credit_given[0][ring]));
    end
    tx_withheld[0][ring] = 1'b0;
    tx_credit_return[0][ring] = tx_initial_credits;
    wait_done("transmit ring after a burst of credits", 20000);
  endtask

  // Port 0's eight frame slots are full, so frame A waits until the first frame of ring 5
  // has gone and is admitted a fixed number of cycles after that frame's credit. The
  // credits of rings 1 and 2 follow nine cycles later, so that both fragmenters start
  // reading in the banks that frames A, B and C are written to. The staging write queue
  // then holds four words when the next word comes, and every word must still arrive.
  task automatic test_staging();
    run_group(1);
    settle(600);
    tx_credit_return[0][5] = 1;
    settle(9);
    tx_credit_return[0][1] = 1;
    tx_credit_return[1][2] = 2;
    settle(400);
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 16; r++) begin
        if (tx_withheld[p][r]) begin
          tx_withheld[p][r] = 1'b0;
          tx_credit_return[p][r] = tx_initial_credits;
        end
      end
    end
    wait_done("frames staged around a full staging write queue", 20000);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    bit error;
    longint count;
    logic [31:0] expected [7] = '{32'h3, 32'h6060, 32'd32, 32'd256, 32'h2020, 32'd64, 32'd0};
    logic [15:0] address [7] = '{REG_CONTROL, REG_RX_PAGE_CAP, REG_RX_TIMEOUT, REG_TX_FRAGMENT_SIZE,
                                 REG_TX_STAGE_SHARE, REG_TX_RING_TIMEOUT, REG_COUNTER_SELECT};
    register_read(REG_ID, value);
    if (value !== ENGINE_ID) begin
      fail($sformatf("ID register %08h", value));
    end
    foreach (address[i]) begin
      register_read(address[i], value);
      if (value !== expected[i]) begin
        fail($sformatf("register %04h reads %08h after reset, expected %08h", address[i], value, expected[i]));
      end
    end

    // field widths and the fragment size limits
    register_write(REG_RX_TIMEOUT, 32'hFFFF_FF05);
    register_read(REG_RX_TIMEOUT, value);
    if (value !== 32'h05) begin
      fail($sformatf("RX_TIMEOUT reads %08h after writing FFFFFF05", value));
    end
    register_write(REG_TX_FRAGMENT_SIZE, 32'd100);
    register_read(REG_TX_FRAGMENT_SIZE, value);
    if (value !== 32'd128) begin
      fail($sformatf("TX_FRAGMENT_SIZE reads %0d after writing 100", value));
    end
    register_write(REG_TX_FRAGMENT_SIZE, 32'd300);
    register_read(REG_TX_FRAGMENT_SIZE, value);
    if (value !== 32'd256) begin
      fail($sformatf("TX_FRAGMENT_SIZE reads %0d after writing 300", value));
    end
    register_write(REG_RX_TIMEOUT, 32'd32);
    wait_config_applied();
    config_busy_time();

    // errors: unmapped address, write to a read-only register
    ring_access(1'b0, 16'h0034, 32'h0, value, error);
    if (!error) begin
      fail("read of address 0034 answered without error");
    end
    ring_access(1'b1, REG_ID, 32'h1234, value, error);
    if (!error) begin
      fail("write to ID answered without error");
    end
    ring_access(1'b1, REG_STATUS, 32'h0, value, error);
    if (!error) begin
      fail("write to STATUS answered without error");
    end

    // counters with traffic, and one that does not exist
    counters_baseline();
    run_group(1);
    wait_done("counted traffic", 30000);
    settle(500);
    check_counters(1);
    read_counter(100, count);
    if (count != 0) begin
      fail($sformatf("counter 100 reads %0d", count));
    end
    note("a counter read across a carry into bit 32 needs 2^32 events and is not reached");
  endtask

  // reset tests

  task automatic test_reset_core();
    logic [31:0] status;
    longint count;
    tx_initial_credits = 1;
    rx_junk_after_reset = 1'b1;

    // core reset alone in mid-traffic, both directions
    rx_aborts_allowed = 1'b1;
    run_group(1);
    wait_mid_frame();
    host_core_check = 1'b1;
    host_core_check_time = $realtime;
    pulse_core_reset(core_reset_cycles);
    drain("traffic cut by a core reset", 40000);
    if (host_core_check) begin
      fail("host_tx_tready after the core reset was never checked");
    end
    note($sformatf("core reset in mid-traffic: %0d of 24 receive frames whole, %0d closed as aborted",
                   delivered_in_group(1), rx_aborted_seen));
    read_counter(EVENT_RX_ABORTED, count);
    if (count != longint'(rx_aborted_seen)) begin
      fail($sformatf("rx_aborted counts %0d after a core reset that closed %0d frames as aborted", count,
                     rx_aborted_seen));
    end
    cut_packet_dropped();
    forget_transmit();
    rx_aborts_allowed = 1'b0;
    wait_config_applied();
    run_group(2);
    wait_done("traffic after a core reset", 30000);
    settle(500);

    // ring accesses while the core is held in reset
    fork
      begin
        @(posedge core_clk);
        #(0.05ns);
        core_rst_n = 1'b0;
        core_up = 1'b0;
        clear_transport();
      end
    join
    repeat (8) @(posedge ring_clk);
    register_write(REG_TX_FRAGMENT_SIZE, 32'd128);
    register_read(REG_TX_FRAGMENT_SIZE, status);
    if (status !== 32'd128) begin
      fail($sformatf("TX_FRAGMENT_SIZE reads %0d while the core is in reset", status));
    end
    register_read(REG_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail("STATUS.core_in_reset clear while the core is in reset");
    end
    register_write(REG_COUNTER_SELECT, 32'd2);
    repeat (6) @(posedge ring_clk);
    register_read(REG_COUNTER_STATUS, status);
    if (status[1:0] !== 2'b10) begin
      fail($sformatf("COUNTER_STATUS %0b for a counter read while the core is in reset", status[1:0]));
    end
    @(posedge core_clk);
    #(0.05ns);
    core_rst_n = 1'b1;
    core_up = 1'b1;
    @(posedge core_clk);
    #(0.05ns);
    grant_transmit_credits();
    wait_config_applied();
    run_group(70);
    wait_done("fragment size written during a core reset", 20000);
    read_counter(2, count);
    if (count != 0) begin
      fail($sformatf("frame counter %0d after a core reset with no frame since", count));
    end
    configure(REG_TX_FRAGMENT_SIZE, 32'd256);

    // an entry that a core reset cut must start empty
    reset_entry_check();

    test_mode_check();
  endtask

  // Since the reset each port has carried only the packet that the reset cut, which ran on
  // past the first credit pulse. None of its beats may be taken as a header, so no drop of
  // any kind is counted.
  task automatic cut_packet_dropped();
    longint value;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++) begin
        read_counter(PORT_DROP_EVENTS[p][i], value);
        if (value != 0) begin
          fail($sformatf("counter %0d is %0d after a core reset with only a cut packet on the ports", PORT_DROP_EVENTS[p][i],
                         value));
        end
      end
    end
    read_counter(EVENT_RX_LENGTH_ERRORS, value);
    if (value != 0) begin
      fail($sformatf("counter %0d is %0d after a core reset with only a cut packet on the ports", EVENT_RX_LENGTH_ERRORS,
                     value));
    end
  endtask

  task automatic reset_entry_check();
    run_group(3);
    settle(400);
    pulse_core_reset(core_reset_cycles);
    wait_config_applied();
    settle(400);
    run_group(4);
    settle(3000);
    run_group(5);
    wait_done("frame in the entry that a core reset cut", 20000);
  endtask

  task automatic test_reset_host();
    tx_initial_credits = 1;
    run_group(1);
    wait_mid_frame();
    host_first_check = 1'b1;
    pulse_host_reset(host_reset_cycles);
    drain("traffic cut by a host reset", 40000);
    note($sformatf("host reset in mid-traffic: %0d of 24 receive frames whole", delivered_in_group(1)));
    if (host_first_check) begin
      fail("no host beat offered in the first cycles after a host reset");
    end
    forget_transmit();
    run_group(2);
    wait_done("traffic after a host reset", 30000);
  endtask

  task automatic test_reset_ring();
    logic [31:0] value;
    bit error;
    longint count;
    tx_initial_credits = 1;

    // a configuration write cut by a ring reset leaves both copies at reset values
    configure(REG_TX_FRAGMENT_SIZE, 32'd128);
    register_write(REG_TX_FRAGMENT_SIZE, 32'd200);
    pulse_ring_reset(ring_reset_cycles);
    @(posedge ring_clk);
    ring_access(1'b0, REG_ID, 32'h0, value, error);
    if (error || value !== ENGINE_ID) begin
      fail($sformatf("ring access at E3 after a ring reset read %08h", value));
    end
    register_read(REG_TX_FRAGMENT_SIZE, value);
    if (value !== 32'd256) begin
      fail($sformatf("TX_FRAGMENT_SIZE reads %0d after a ring reset", value));
    end
    wait_config_applied();
    run_group(2);
    wait_done("traffic after a ring reset", 30000);

    // a counter read cut by a ring reset, then a new one
    register_write(REG_COUNTER_SELECT, 32'd2);
    pulse_ring_reset(ring_reset_cycles);
    settle(200);
    read_counter(2, count);
    if (count != 8) begin
      fail($sformatf("frame counter %0d after a ring reset, expected 8", count));
    end

    // ring reset alone in mid-traffic
    run_group(1);
    settle(1500);
    pulse_ring_reset(ring_reset_cycles);
    drain("traffic across a ring reset", 40000);

    early_ring_packet();
  endtask

  // A read whose command beat is sampled at E1 and data beat at E2 meets the node still in
  // reset, so it must go unanswered, and the node must answer normally afterwards.
  task automatic early_ring_packet();
    logic [31:0] value;
    pulse_ring_reset(ring_reset_cycles);
    ring_reply.delete();
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 7'b0, NODE_ID, REG_ID};
    @(posedge ring_clk);
    #(0.2ns);
    ring_in_data = 32'($urandom);
    @(posedge ring_clk);
    #(0.2ns);
    ring_in_valid = 1'b0;
    repeat (8) @(posedge ring_clk);
    if (ring_reply.size() != 0) begin
      fail($sformatf("ring packet sampled at E1 and E2 after a ring reset got %0d reply beats", ring_reply.size()));
    end
    register_read(REG_ID, value);
    if (value !== ENGINE_ID) begin
      fail($sformatf("ID register %08h after a packet sent during the ring reset's last edges", value));
    end
  endtask

  // victims of the swept resets, taken from group 1, whose frames may be lost
  int victim_host = 0;
  int victim_receive = 0;

  task automatic queue_host_victim();
    int count = 0;
    foreach (case_tx_frames[i]) begin
      if (case_tx_frames[i].group == 1) begin
        if (count == victim_host) begin
          foreach (case_tx_expects[j]) begin
            if (case_tx_expects[j].number == case_tx_frames[i].number) begin
              tx_expect_t record = case_tx_expects[j];
              record.mode = MAY;
              record.any_id = 1'b1;
              expect_transmit(record);
            end
          end
          host_queue.push_back(case_tx_frames[i]);
        end
        count++;
      end
    end
    victim_host = (victim_host + 1) % count;
  endtask

  task automatic queue_receive_victim();
    int numbers [$];
    int number;
    foreach (case_rx_expects[i]) begin
      if (case_rx_expects[i].group == 1) begin
        numbers.push_back(case_rx_expects[i].number);
      end
    end
    number = numbers[victim_receive % numbers.size()];
    victim_receive++;
    foreach (case_rx_expects[i]) begin
      if (case_rx_expects[i].number == number) begin
        rx_mode[number] = MAY;
        rx_status_expected[number] = case_rx_expects[i].status;
        rx_delivered[number] = 1'b0;
      end
    end
    foreach (case_fragments[i]) begin
      if (case_fragments[i].number == number) begin
        rx_queue[case_fragments[i].port].push_back(case_fragments[i]);
      end
    end
  endtask

  task automatic recovered(input int group, input string what);
    drain(what, 30000, 400);
    forget_transmit();
    wait_config_applied();
    run_group(group);
    wait_done({"traffic after ", what}, 30000);
    settle(200);
  endtask

  task automatic test_reset_all();
    int group = 6;
    logic [31:0] value;
    tx_initial_credits = 1;
    rx_junk_after_reset = 1'b1;
    rx_aborts_allowed = 1'b1;
    run_group(2);
    wait_done("traffic after resets from a random start", 30000);
    reset_entry_check();

    // core reset in each cycle of a frame crossing from host to core
    for (int k = 0; k < 16; k++) begin
      queue_host_victim();
      while (!(host_busy && host_beat >= 1)) begin
        @(posedge host_clk);
      end
      repeat (k) @(posedge core_clk);
      pulse_core_reset(core_reset_cycles);
      recovered(group++, $sformatf("a core reset %0d cycles into a host frame", k));
    end

    // host reset in each cycle of a frame crossing from core to host
    for (int k = 0; k < 16; k++) begin
      queue_receive_victim();
      while (rx_bytes.size() == 0) begin
        @(posedge host_clk);
      end
      repeat (k) @(posedge host_clk);
      pulse_host_reset(host_reset_cycles);
      recovered(group++, $sformatf("a host reset %0d cycles into a delivered frame", k));
    end

    // ring reset in each cycle of a configuration copy
    for (int k = 0; k < 8; k++) begin
      register_write(REG_RX_TIMEOUT, 32'(40 + k));
      repeat (k) @(posedge core_clk);
      pulse_ring_reset(ring_reset_cycles);
      // the first command after a ring reset goes at E3, after an idle beat at E2
      @(posedge ring_clk);
      wait_config_applied();
      register_read(REG_RX_TIMEOUT, value);
      if (value !== 32'd32) begin
        fail($sformatf("RX_TIMEOUT reads %0d after a ring reset", value));
      end
      recovered(group++, $sformatf("a ring reset %0d core cycles into a configuration copy", k));
    end

    // core reset in each cycle of a counter read
    for (int k = 0; k < 16; k++) begin
      longint count;
      register_write(REG_COUNTER_SELECT, 32'd2);
      repeat (k) @(posedge core_clk);
      pulse_core_reset(core_reset_cycles);
      recovered(group++, $sformatf("a core reset %0d cycles into a counter read", k));
      read_counter(2, count);
      if (count != 1) begin
        fail($sformatf("frame counter %0d after one frame since a core reset", count));
      end
    end
  endtask

  // Test mode: scan_clk at every root and resets passed straight through. scan_en stays low,
  // because in the netlist it would switch every flop to its chain.
  bit      scan_watch = 1'b0;
  bit      scan_released = 1'b0;
  realtime scan_rise_time = 0;
  int      scan_edges = 0;
  int      scan_credits [2];
  int      scan_first_credit [2];
  int      func_first_credit [2];

  always @(posedge scan_clk) begin
    scan_rise_time = $realtime;
    if (scan_released) begin
      scan_edges++;
    end
  end

  always @(negedge scan_clk) begin
    if (scan_watch) begin
      for (int p = 0; p < 2; p++) begin
        if (rx_credit_pin[p] === 1'b1) begin
          scan_credits[p]++;
          if (scan_first_credit[p] < 0) begin
            scan_first_credit[p] = scan_edges;
          end
        end
      end
    end
  end

  always @(rx_credit_pin[0] or rx_credit_pin[1] or host_tx_tready_pin) begin
    if (scan_watch && $realtime != scan_rise_time) begin
      fail($sformatf("in test mode a core or host output changed %0.3f ns after the scan_clk edge",
                     $realtime - scan_rise_time));
    end
  end

  task automatic test_mode_check();
    rx_junk_after_reset = 1'b0;
    hold_resets();
    repeat (4) @(posedge core_clk);
    test_mode = 1'b1;
    for (int p = 0; p < 2; p++) begin
      scan_credits[p] = 0;
      scan_first_credit[p] = -1;
    end
    repeat (3) @(posedge scan_clk);
    scan_watch = 1'b1;
    @(posedge scan_clk);
    #(1ns);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_released = 1'b1;
    repeat (ENTRIES + 100) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_watch = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (scan_credits[p] != RX_CREDIT_LIMIT) begin
        fail($sformatf("port %0d got %0d receive credits in test mode, expected %0d", p, scan_credits[p],
                       RX_CREDIT_LIMIT));
      end
    end
    if (host_tx_tready_pin !== 1'b1) begin
      fail("host_tx_tready not high in test mode after the resets");
    end
    note($sformatf("first receive credits at E%0d and E%0d in func mode, E%0d and E%0d in test mode",
                   func_first_credit[0], func_first_credit[1], scan_first_credit[0], scan_first_credit[1]));
    // The bypass lets the core leave reset at E1 instead of E3.
    for (int p = 0; p < 2; p++) begin
      if (scan_first_credit[p] != func_first_credit[p] - 2) begin
        fail($sformatf("port %0d first credit at E%0d in test mode, expected two edges before E%0d of func mode",
                       p, scan_first_credit[p], func_first_credit[p]));
      end
    end
    test_mode = 1'b0;
  endtask

  function automatic int delivered_in_group(int group);
    int count = 0;
    foreach (case_rx_expects[i]) begin
      if (case_rx_expects[i].group == group && rx_delivered[case_rx_expects[i].number]) begin
        count++;
      end
    end
    return count;
  endfunction

  // receive throughput of frame pairs that fill the pool

  bit     pair_measure = 1'b0;
  int     pair_first [2];
  bit     pair_started [2];
  bit     pair_ended;
  longint pair_cycles;
  longint pair_beats [2];

  always @(posedge core_clk) begin
    if (pair_measure) begin
      for (int p = 0; p < 2; p++) begin
        if (rx_busy[p] && rx_current[p].number == pair_first[p]) begin
          pair_started[p] = 1'b1;
        end
      end
      if (pair_started[0] && pair_started[1]) begin
        for (int p = 0; p < 2; p++) begin
          if (!rx_busy[p] && rx_queue[p].size() == 0) begin
            pair_ended = 1'b1;
          end
        end
      end
      if (pair_started[0] && pair_started[1] && !pair_ended) begin
        pair_cycles++;
        for (int p = 0; p < 2; p++) begin
          if (rx_valid_pin[p] === 1'b1) begin
            pair_beats[p]++;
          end
        end
      end
    end
  end

  // Ten 8 KB frames of 128-byte fragments on each port, back to back. The window runs from
  // the first beat of each port's third frame until either port has sent its last beat.
  task automatic receive_pairs(input int group, inout real low);
    for (int p = 0; p < 2; p++) begin
      int numbers [$];
      port_frames(group, p, numbers);
      pair_first[p] = numbers.size() >= 3 ? numbers[2] : -1;
    end
    if (pair_first[0] < 0 || pair_first[1] < 0) begin
      fail($sformatf("group %0d holds fewer than three frames on a port", group));
      return;
    end
    counters_baseline();
    pair_started = '{1'b0, 1'b0};
    pair_ended = 1'b0;
    pair_cycles = 0;
    pair_beats = '{0, 0};
    pair_measure = 1'b1;
    run_group(group);
    wait_done("8 KB frame pairs of 128-byte fragments", 40000);
    pair_measure = 1'b0;
    settle(500);
    check_counters(group);
    for (int p = 0; p < 2; p++) begin
      real share = pair_cycles > 0 ? 100.0 * real'(pair_beats[p]) / real'(pair_cycles) : 0.0;
      note($sformatf("receive, 8 KB frame pairs, port %0d: %0d beats in %0d cycles, %0.2f%%", p, pair_beats[p],
                     pair_cycles, share));
      if (share < low) begin
        low = share;
      end
    end
    if (pair_cycles < 8000) begin
      fail($sformatf("frame pair window only %0d cycles", pair_cycles));
    end
  endtask

  // a group's frames on one port, in the order they are sent
  function automatic void port_frames(input int group, input int port, output int numbers [$]);
    numbers.delete();
    foreach (case_fragments[i]) begin
      if (case_fragments[i].group == group && case_fragments[i].port == port
          && (numbers.size() == 0 || numbers[$] != case_fragments[i].number)) begin
        numbers.push_back(case_fragments[i].number);
      end
    end
  endfunction

  realtime host_rise_time = 0;

  always @(posedge host_clk) begin
    host_rise_time = $realtime;
  end

  // The core edge that comes pair_phase_ns to pair_phase_ns plus one cycle's drift after a
  // host edge. The two clocks drift by 12 ps a cycle, so one such edge comes every 64 cycles.
  task automatic align_host_phase();
    real drift = core_period > host_period ? core_period - host_period : host_period - core_period;
    real after = 0.0;
    if (drift < 0.001) begin
      return;
    end
    for (int k = 0; k < 1000; k++) begin
      @(posedge core_clk);
      after = $realtime - host_rise_time;
      if (after >= pair_phase_ns && after < pair_phase_ns + drift) begin
        return;
      end
    end
    fail($sformatf("no core edge %0.3f ns after a host edge within 1000 cycles", pair_phase_ns));
  endtask

  // Frames of up to 64 fragments on each port, back to back at the reset caps, so that frame
  // pairs fill most of the pool. Neither port may wait for a credit from the end of its second frame to
  // the start of its last. Port 1 starts late by the gap of its first fragment.
  task automatic test_frame_pairs();
    frame_pair_groups(1'b0);
  endtask

  task automatic test_mixed_pairs();
    frame_pair_groups(1'b1);
  endtask

  task automatic test_short_last_phases();
    watchdog_ns = 150000.0;
    frame_pair_groups(1'b1);
  endtask

  // With credits_home set, each group starts only once both ports hold all their receive
  // credits, and at the same phase of host_clk, so that the groups differ in their shape alone.
  // The reader frees pages at the pace of the host side, and whether a port waits can turn on
  // that phase.
  task automatic frame_pair_groups(input bit credits_home);
    int groups [$];
    counters_baseline();
    foreach (case_fragments[i]) begin
      int group = case_fragments[i].group;
      if (group < 30 && (groups.size() == 0 || groups[$] != group)) begin
        groups.push_back(group);
      end
    end

    foreach (groups[g]) begin
      int group = groups[g];
      int length = 0;
      int last = 0;
      int delay = 0;
      int count;
      int lengths [2] = '{0, 0};
      bit drawn = 1'b0;
      int shortest = 256;
      int longest = 0;
      bit first_seen = 1'b0;
      string shape;
      longint expected [2];
      int frames [2][$];

      // shape of the group
      foreach (case_fragments[i]) begin
        if (case_fragments[i].group == group) begin
          int port = case_fragments[i].port;
          int size = int'(case_fragments[i].header[41:33]);
          bit is_last = case_fragments[i].header[25:20] == case_fragments[i].header[32:26] - 1;
          if (length == 0) begin
            length = size;
          end
          if (lengths[port] == 0) begin
            lengths[port] = size;
          end
          if (!is_last) begin
            drawn |= size != lengths[port];
            shortest = size < shortest ? size : shortest;
            longest = size > longest ? size : longest;
          end
          if (last == 0 && is_last) begin
            last = size;
          end
          if (port == 1 && !first_seen) begin
            delay = case_fragments[i].gap;
            first_seen = 1'b1;
          end
        end
      end
      if (drawn) begin
        shape = $sformatf("fragments of %0d to %0d bytes drawn per frame", shortest, longest);
      end else if (lengths[0] != lengths[1]) begin
        shape = $sformatf("%0d-byte fragments on port 0, %0d-byte on port 1", lengths[0], lengths[1]);
      end else if (delay == 0) begin
        shape = $sformatf("%0d-byte fragments", length);
      end else begin
        shape = $sformatf("%0d-byte fragments, last %0d, port 1 %0d cycles late", length, last, delay);
      end
      if (delay != 0 && (drawn || lengths[0] != lengths[1])) begin
        shape = {shape, $sformatf(", port 1 %0d cycles late", delay)};
      end

      // window frames and their beats, as many frames on port 1 as on port 0
      port_frames(group, 0, frames[0]);
      count = frames[0].size();
      if (count < 3) begin
        fail($sformatf("group %0d holds %0d frames on port 0, expected at least 3", group, count));
        return;
      end
      port_frames(group, 1, frames[1]);
      for (int p = 0; p < 2; p++) begin
        bit in_window [int];
        if (frames[p].size() != count) begin
          fail($sformatf("group %0d holds %0d frames on port %0d, expected %0d", group, frames[p].size(), p, count));
          return;
        end
        burst_second[p] = frames[p][1];
        burst_last[p] = frames[p][count - 1];
        for (int k = 2; k < count - 1; k++) begin
          in_window[frames[p][k]] = 1'b1;
        end
        expected[p] = 0;
        foreach (case_fragments[i]) begin
          if (case_fragments[i].group == group && case_fragments[i].port == p && in_window.exists(case_fragments[i].number)) begin
            expected[p] += 1 + (case_fragments[i].sent + 7) / 8;
          end
        end
      end

      if (credits_home) begin
        longint start = core_cycle;
        while (core_cycle - start < 2000 && (rx_credits[0] != RX_CREDIT_LIMIT || rx_credits[1] != RX_CREDIT_LIMIT)) begin
          @(posedge core_clk);
        end
        if (rx_credits[0] != RX_CREDIT_LIMIT || rx_credits[1] != RX_CREDIT_LIMIT) begin
          fail($sformatf("group %0d: ports hold %0d and %0d receive credits before the group, expected %0d each", group,
                         rx_credits[0], rx_credits[1], RX_CREDIT_LIMIT));
        end
        align_host_phase();
      end

      burst_second_sent = '{1'b0, 1'b0};
      burst_last_started = '{1'b0, 1'b0};
      burst_beats = '{0, 0};
      burst_waits = '{0, 0};
      burst_cycles = '{0, 0};
      burst_waiters[0].delete();
      burst_waiters[1].delete();
      burst_measure = 1'b1;
      run_group(group);
      wait_done($sformatf("8 KB frame pairs of %s", shape), 20000);
      burst_measure = 1'b0;

      for (int p = 0; p < 2; p++) begin
        longint total = burst_beats[p] + burst_waits[p];
        real share = total > 0 ? 100.0 * real'(burst_beats[p]) / real'(total) : 0.0;
        note($sformatf("%s, port %0d: %0d cycles waiting for a credit against %0d beats, %0.2f%%",
                       shape, p, burst_waits[p], burst_beats[p], share));
        if (burst_beats[p] != expected[p] || burst_cycles[p] != total) begin
          fail($sformatf("%s, port %0d: window of %0d cycles with %0d beats and %0d waits, expected %0d beats",
                         shape, p, burst_cycles[p], burst_beats[p], burst_waits[p], expected[p]));
        end
        if (burst_waits[p] > 0) begin
          string places = "";
          foreach (burst_waiters[p][k]) begin
            int position = 0;
            foreach (frames[p][f]) begin
              if (frames[p][f] == burst_waiters[p][k] / 64) begin
                position = f + 1;
              end
            end
            places = {places, k == 0 ? "" : ", ", $sformatf("frame %0d index %0d", position, burst_waiters[p][k] % 64)};
          end
          fail($sformatf("%s, port %0d: beats in %0.2f%% of the window, below 100%%, waiting before %s",
                         shape, p, share, places));
        end
      end
    end
    settle(500);
    check_counters(30);
  endtask

  // frame, fragment length and count of a latency group, for its line in the log
  function automatic string shape_of(int group);
    string plural;
    int bytes = 0;
    int length = 0;
    int count = 0;
    foreach (case_fragments[i]) begin
      if (case_fragments[i].group == group) begin
        if (count == 0) begin
          bytes = frame_bytes[case_fragments[i].number];
          length = int'(case_fragments[i].header[41:33]);
        end
        count++;
      end
    end
    plural = count == 1 ? "fragment" : "fragments";
    return $sformatf("%0d bytes in %0d %s of %0d", bytes, count, plural, length);
  endfunction

  // Only bits 8:0 of TX_FRAGMENT_SIZE hold the size, so 0x280 is 128. The host frame of group
  // 1 must leave port 0 in fragments of 128 bytes.
  task automatic test_fragment_field();
    logic [31:0] value;
    logic [31:0] written [3] = '{32'hFFFF_FE90, 32'h0000_0380, 32'h0000_0280};
    logic [31:0] expected [3] = '{32'd144, 32'd256, 32'd128};
    counters_baseline();
    foreach (written[i]) begin
      configure(REG_TX_FRAGMENT_SIZE, written[i]);
      register_read(REG_TX_FRAGMENT_SIZE, value);
      if (value !== expected[i]) begin
        fail($sformatf("TX_FRAGMENT_SIZE reads %0d after writing %08h, expected %0d", value, written[i], expected[i]));
      end
    end
    run_group(1);
    wait_done("3,000-byte host frame at a fragment size written as 0x280", 20000);
    settle(500);
    check_counters(1);
  endtask

  // RX_PAGE_CAP 0x6000 sets port 0's cap to 0 after the reset credits. The 64 page credits
  // carry the first frames, and every later frame goes on the queue credit, which the cap
  // does not hold back. An idle port holds min(64, cap) + 1 credits.
  task automatic test_cap_zero();
    int expected [2] = '{1, 65};
    counters_baseline();
    configure(REG_RX_PAGE_CAP, 32'h0000_6000);
    run_group(1);
    wait_done("70 frames on port 0 at a cap of 0", 8000);
    settle(500);
    check_counters(1);
    for (int p = 0; p < 2; p++) begin
      if (rx_credits[p] != expected[p]) begin
        fail($sformatf("port %0d holds %0d receive credits when idle at a cap of %0d, expected %0d", p, rx_credits[p],
                       p == 0 ? 0 : 96, expected[p]));
      end
    end
  endtask

  // one-byte frames repeated by the bench, counted rather than matched one by one
  int repeated_number = -1;
  int repeated_delivered = 0;
  logic [7:0] repeated_status;

  function automatic void repeated_count(input logic [7:0] user);
    repeated_delivered++;
    if (rx_bytes.size() != 1) begin
      fail($sformatf("repeated frame delivered with %0d bytes", rx_bytes.size()));
    end
    if (user != repeated_status && repeated_delivered <= 4) begin
      fail($sformatf("repeated frame %0d status %02h, expected %02h", repeated_delivered, user, repeated_status));
    end
  endfunction

  // Ring 5 ID 0x1234 loses its index 1, and every other ID of ring 5 follows once as a
  // one-byte frame, on alternating ports as fast as the credits allow. The old entry must be
  // retired by then, so the whole frame with ID 0x1234 after them is delivered, and the lost
  // frame counts one timeout and no discard drop.
  localparam logic [15:0] RETURN_ID = 16'h1234;

  task automatic test_id_return();
    rx_fragment_t repeated;
    bit found = 1'b0;
    longint start;
    watchdog_ns = 400000.0;
    counters_baseline();
    configure(REG_RX_TIMEOUT, 32'd128);
    arm_receive(2);
    run_group(1);
    while (!rx_idle()) begin
      @(posedge core_clk);
    end
    foreach (case_fragments[i]) begin
      if (case_fragments[i].group == 2) begin
        repeated = case_fragments[i];
        found = 1'b1;
      end
    end
    if (!found) begin
      fail("case holds no one-byte frame in group 2");
      return;
    end
    repeated_number = repeated.number;
    foreach (case_rx_expects[i]) begin
      if (case_rx_expects[i].group == 2) begin
        repeated_status = case_rx_expects[i].status;
      end
    end
    start = core_cycle;
    for (int step = 1; step < 65536; step++) begin
      rx_fragment_t fragment = repeated;
      fragment.header[15:0] = RETURN_ID + 16'(step);
      fragment.port = step & 1;
      rx_queue[fragment.port].push_back(fragment);
    end
    arm_receive(3);
    queue_receive(3);
    while (!rx_idle()) begin
      @(posedge core_clk);
    end
    note($sformatf("65,535 one-byte frames and the returning ID sent in %0d cycles (%0.1f us)", core_cycle - start,
                   real'(core_cycle - start) * core_period / 1000.0));
    settle(3000);
    if (rx_outstanding != 0) begin
      fail($sformatf("frame with the returning ID %04h not delivered", RETURN_ID));
    end
    // Credits held before frames began to wait for the host are kept, so some one-byte
    // frames may meet no free entry. Each is then a no-entry drop and no frame.
    begin
      longint frames;
      longint no_entry [2];
      read_counter(EVENT_RX_FRAMES, frames);
      read_counter(PORT_DROP_EVENTS[0][2], no_entry[0]);
      read_counter(PORT_DROP_EVENTS[1][2], no_entry[1]);
      frames -= counter_base[EVENT_RX_FRAMES];
      no_entry[0] -= counter_base[PORT_DROP_EVENTS[0][2]];
      no_entry[1] -= counter_base[PORT_DROP_EVENTS[1][2]];
      note($sformatf("%0d one-byte frames delivered, %0d and %0d no-entry drops", repeated_delivered, no_entry[0],
                     no_entry[1]));
      if (longint'(repeated_delivered) + no_entry[0] + no_entry[1] != 65535) begin
        fail($sformatf("%0d one-byte frames delivered and %0d no-entry drops, expected 65,535 together",
                       repeated_delivered, no_entry[0] + no_entry[1]));
      end
      if (frames != longint'(repeated_delivered) + longint'(rx_delivered[case_rx_expects[case_rx_expects.size() - 1].number]))
      begin
        fail($sformatf("rx_frames counts %0d for %0d frames delivered", frames, repeated_delivered + 1));
      end
    end
    check_counters(3);
  endtask

  // receive rules at the ports

  // At idle each port holds its 64 page credits and its queue credit again.
  task automatic check_idle_credits(input string what);
    settle(ENTRIES + 200);
    for (int p = 0; p < 2; p++) begin
      if (rx_credits[p] != RX_CREDIT_LIMIT) begin
        fail($sformatf("%s: port %0d holds %0d receive credits at idle, expected %0d", what, p, rx_credits[p],
                       RX_CREDIT_LIMIT));
      end
    end
  endtask

  // a baseline of the group's own counters only, since each read takes several ring packets
  task automatic group_baseline(input int group);
    foreach (case_counters[i]) begin
      if (case_counters[i].group == group) begin
        read_counter(case_counters[i].event_number, counter_base[case_counters[i].event_number]);
      end
    end
  endtask

  task automatic counter_change(input int index, input longint start, output longint change);
    longint value;
    read_counter(index, value);
    change = value - start;
  endtask

  task automatic test_long_last();
    group_baseline(20);
    for (int group = 1; group <= last_group(20); group++) begin
      run_group(group);
      wait_done($sformatf("last fragment longer than the others, group %0d", group), 4000);
      settle(100);
    end
    check_counters(20);
    check_idle_credits("last fragments longer than the others");
  endtask

  task automatic test_flood_credits();
    configure(REG_RX_TIMEOUT, 32'd2);
    foreach (case_floods[i]) begin
      int group = case_floods[i].group;
      counters_baseline();
      header_run_longest = '{0, 0};
      header_run_both_longest = 0;
      run_group(group);
      wait_done($sformatf("header-only frames on both ports, group %0d", group), 20000);
      settle(3 * TIMEOUT_TICK);
      check_idle_credits($sformatf("header-only frames on both ports, group %0d", group));
      check_counters(group);
      check_flood(case_floods[i]);
    end
  endtask

  // A copy of a one-fragment frame meets its completion, then a frame completes about when
  // page recovery decides. Either outcome of each is allowed, and the traffic after them must
  // find every page freed once.
  task automatic test_discard_complete();
    int delivered = 0;
    int rounds = 0;
    longint frames;
    longint recoveries;
    longint drops;
    group_baseline(90);
    read_counter(EVENT_RX_FRAMES, frames);
    read_counter(EVENT_RX0_DISCARD_DROPS, drops);
    for (int group = 1; group <= last_group(90); group++) begin
      run_group(group);
      wait_done($sformatf("copy of a frame %0d cycles behind it", group - 1), 2000);
      settle(200);
      delivered += delivered_in_group(group);
      rounds++;
    end
    check_counters(90);
    counter_change(EVENT_RX_FRAMES, frames, frames);
    counter_change(EVENT_RX0_DISCARD_DROPS, drops, drops);
    note($sformatf("%0d of %0d frames delivered beside their copy, %0d rx0_discard_drops", delivered, rounds, drops));
    // The original counts a discard drop only when the copy discards the frame before the
    // original's merge.
    if (frames != longint'(delivered) || drops > longint'(rounds - delivered)) begin
      fail($sformatf("%0d of %0d frames delivered beside their copy: %0d rx_frames and %0d rx0_discard_drops",
                     delivered, rounds, frames, drops));
    end
    check_idle_credits("copies of frames");

    configure(REG_RX_PAGE_CAP, 32'h0000_6008);
    run_group(100);
    wait_done("sixty frames on port 0 at a cap of 8", 20000);
    settle(500);
    group_baseline(99);
    read_counter(EVENT_RX_FRAMES, frames);
    read_counter(EVENT_RX_PAGE_RECOVERIES, recoveries);
    read_counter(EVENT_RX1_DISCARD_DROPS, drops);
    delivered = 0;
    rounds = 0;
    for (int group = 101; group <= last_group(250); group++) begin
      int outcome;
      run_group(group);
      wait_done($sformatf("frame completing against page recovery, group %0d", group), 8000);
      settle(1000);
      outcome = delivered_in_group(group);
      note($sformatf("group %0d: frame G %s", group, outcome > 0 ? "delivered" : "recovered"));
      delivered += outcome;
      rounds++;
    end
    check_counters(99);
    counter_change(EVENT_RX_FRAMES, frames, frames);
    counter_change(EVENT_RX_PAGE_RECOVERIES, recoveries, recoveries);
    counter_change(EVENT_RX1_DISCARD_DROPS, drops, drops);
    note($sformatf("%0d of %0d frames delivered against page recovery", delivered, rounds));
    if (frames != longint'(delivered) || recoveries != longint'(2 * rounds - delivered)
        || drops > longint'(rounds - delivered)) begin
      fail($sformatf("%0d of %0d frames delivered against page recovery: %0d rx_frames, %0d rx_page_recoveries and %0d rx1_discard_drops",
                     delivered, rounds, frames, recoveries, drops));
    end

    configure(REG_RX_PAGE_CAP, 32'h0000_6060);
    run_group(250);
    wait_done("traffic after completions against discard", 40000);
    check_idle_credits("traffic after completions against discard");
  endtask

  // host_rx_tready high in one host cycle of every n, n = 2 to 7 by the group's position. A
  // group that fails ends the test, since the frames behind a lost one would each wait out
  // their bound.
  task automatic test_realigner_stall();
    int failures_before = failures;
    watchdog_ns = 150000.0;
    for (int group = 1; group <= last_group(256) && failures == failures_before; group++) begin
      int every = 2 + (group - 1) % 6;
      bit done = 1'b0;
      run_group(group);
      fork
        begin
          int phase = 0;
          while (!done) begin
            @(negedge host_clk);
            rx_ready_hold = phase != 0;
            phase = (phase + 1) % every;
          end
          rx_ready_hold = 1'b0;
        end
        begin
          wait_done($sformatf("one host beat in %0d, group %0d", every, group), 10000);
          done = 1'b1;
        end
      join
      settle(100);
    end
    check_idle_credits("frames under host back-pressure");
  endtask

  task automatic test_short_l4();
    group_baseline(1);
    run_group(1);
    wait_done("short L4 segments", 20000);
    settle(300);
    check_counters(1);
  endtask

  task automatic test_length_contradiction();
    configure(REG_RX_TIMEOUT, 32'd2);
    for (int group = 1; group <= last_group(10); group++) begin
      group_baseline(group);
      run_group(group);
      wait_done($sformatf("contradicting lengths, group %0d", group), 4000);
      settle(3 * TIMEOUT_TICK);
      check_counters(group);
    end
    group_baseline(10);
    run_group(10);
    wait_done("whole frame after contradicting lengths", 4000);
    settle(300);
    check_counters(10);
    check_idle_credits("contradicting lengths");
  endtask

  task automatic test_zero_udp_tail();
    group_baseline(20);
    for (int group = 1; group <= last_group(20); group++) begin
      run_group(group);
      wait_done($sformatf("zero UDP checksum in the last beat of index 0, group %0d", group), 4000);
      settle(100);
    end
    check_counters(20);
    check_idle_credits("zero UDP checksums");
  endtask

  task automatic test_unknown();
    fail($sformatf("no test named %s", test_name));
  endtask

  // several tests in one run

  string test_names [$];

  function automatic void split_tests(input string list);
    int start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // bench state back to its start values, for the next test of a run
  task automatic bench_defaults();
    watchdog_ns = 100000.0;
    chaos = 1'b0;

    frame_start.delete();
    frame_bytes.delete();
    case_fragments.delete();
    case_rx_expects.delete();
    case_tx_frames.delete();
    case_tx_expects.delete();
    case_counters.delete();
    case_floods.delete();
    counter_base.delete();

    rx_junk_after_reset = 1'b0;
    rx_bubble_percent = 0;
    rx_mark_time = 0;
    rx_mark_pending = 1'b0;
    core_edge_times.delete();
    rx_window_open = 1'b0;
    rx_window_cycles = 0;
    header_run_both = 0;
    header_run_both_longest = 0;
    for (int p = 0; p < 2; p++) begin
      rx_packet_ended[p] = 1'b1;
      rx_window_started[p] = 1'b0;
      rx_window_ended[p] = 1'b0;
      rx_window_first[p] = 0;
      rx_window_beats[p] = 0;
      rx_credit_wait[p] = 0;
      header_run[p] = 0;
      header_run_longest[p] = 0;
    end

    rx_mode.delete();
    rx_status_expected.delete();
    rx_delivered.delete();
    rx_first_beat_time.delete();
    rx_outstanding = 0;
    rx_aborted_seen = 0;
    rx_aborts_allowed = 1'b0;
    rx_ready_percent = 100;
    rx_ready_hold = 1'b0;

    tx_pending.delete();
    tx_current.delete();
    tx_next_index.delete();
    tx_frame_id.delete();
    tx_expects.delete();
    tx_outstanding = 0;
    tx_initial_credits = 4;
    tx_gap_watch = 1'b0;
    tx_window_measure = 1'b0;
    tx_window_cycles = 0;
    tx_window_held = 0;
    tx_window_fed = 0;
    for (int p = 0; p < 2; p++) begin
      tx_owed[p] = 0;
      tx_beats_total[p] = 0;
      tx_idle_run[p] = 0;
      tx_longest_gap[p] = 0;
      tx_watch_started[p] = 1'b0;
      tx_group_beats[p] = 0;
      tx_group_base[p] = 0;
      tx_window_beats[p] = 0;
      for (int r = 0; r < 16; r++) begin
        tx_withheld[p][r] = 1'b0;
      end
    end

    host_queue.delete();
    host_wait = 0;
    host_valid_percent = 100;
    host_first_check = 1'b0;
    host_core_check = 1'b0;
    host_core_check_time = 0;

    repeated_number = -1;
    repeated_delivered = 0;
    pair_measure = 1'b0;
    burst_measure = 1'b0;

    victim_host = 0;
    victim_receive = 0;
    scan_watch = 1'b0;
    scan_released = 1'b0;
    scan_edges = 0;
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "errors": test_errors();
      "timeout": test_timeout();
      "pages": test_pages();
      "backlog": test_backlog();
      "credits": test_credits();
      "staging": test_staging();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_host": test_reset_host();
      "reset_ring": test_reset_ring();
      "reset_all": test_reset_all();
      "header_only": test_header_only();
      "header_burst": test_header_burst();
      "header_flood", "frame_flood": test_header_flood();
      "caps_both": test_caps_both();
      "recovery_reset_caps": test_recovery_reset_caps();
      "recovery_timeout": test_recovery_timeout();
      "fragment_field": test_fragment_field();
      "cap_zero": test_cap_zero();
      "id_return": test_id_return();
      "long_last": test_long_last();
      "flood_credits": test_flood_credits();
      "discard_complete": test_discard_complete();
      "realigner_stall": test_realigner_stall();
      "short_l4": test_short_l4();
      "length_contradiction": test_length_contradiction();
      "zero_udp_tail": test_zero_udp_tail();
      "frame_pairs": test_frame_pairs();
      "mixed_pairs": test_mixed_pairs();
      "short_last_phases": test_short_last_phases();
      default: test_unknown();
    endcase
  endtask

  // main sequence: +test takes one test or a comma list, each after a full reset, with one
  // verdict at the end
  initial begin
    for (int p = 0; p < 2; p++) begin
      rx_valid[p] = 1'b0;
      rx_last[p] = 1'b0;
      rx_data[p] = '0;
      tx_credit_valid[p] = 1'b0;
      tx_credit_ring[p] = '0;
    end
    #(0.01ns);
    split_tests(test_name);
    foreach (test_names[i]) begin
      test_name = test_names[i];
      // Nothing of the test before may reach the next one's expectations.
      if (i > 0) begin
        hold_resets();
        bench_defaults();
        void'($urandom(seed));
        test_start_time = $realtime;
      end
      if (test_names.size() > 1) begin
        note($sformatf("test %0d of %0d", i + 1, test_names.size()));
      end
      load_case();
      if (test_name == "reset_all") begin
        watchdog_ns = 200000.0;
        random_start(4000);
      end
      if (test_name == "credits") begin
        tx_withheld[0][3] = 1'b1;
      end
      if (test_name == "staging") begin
        tx_withheld[0][1] = 1'b1;
        tx_withheld[0][5] = 1'b1;
        tx_withheld[1][2] = 1'b1;
        tx_withheld[1][6] = 1'b1;
      end
      reset_everything();
      check_receive_credits();
      run_test();
      settle(200);
    end
    $display("BENCH %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
