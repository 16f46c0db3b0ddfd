// Inter-domain networking offload engine of the USB4 host-to-host controller
module offload_engine (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         host_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         host_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // USB4 port 0, receive
  input  logic         usb0_rx_valid,
  input  logic [63:0]  usb0_rx_data,
  input  logic         usb0_rx_last,
  output logic         usb0_rx_credit,

  // USB4 port 1, receive
  input  logic         usb1_rx_valid,
  input  logic [63:0]  usb1_rx_data,
  input  logic         usb1_rx_last,
  output logic         usb1_rx_credit,

  // USB4 port 0, transmit
  output logic         usb0_tx_valid,
  output logic [63:0]  usb0_tx_data,
  output logic         usb0_tx_last,
  output logic [3:0]   usb0_tx_ring,
  input  logic         usb0_tx_credit_valid,
  input  logic [3:0]   usb0_tx_credit_ring,

  // USB4 port 1, transmit
  output logic         usb1_tx_valid,
  output logic [63:0]  usb1_tx_data,
  output logic         usb1_tx_last,
  output logic [3:0]   usb1_tx_ring,
  input  logic         usb1_tx_credit_valid,
  input  logic [3:0]   usb1_tx_credit_ring,

  // host receive stream
  output logic [127:0] host_rx_tdata,
  output logic [15:0]  host_rx_tkeep,
  output logic         host_rx_tlast,
  output logic [7:0]   host_rx_tuser,
  output logic         host_rx_tvalid,
  input  logic         host_rx_tready,

  // host transmit stream
  input  logic [127:0] host_tx_tdata,
  input  logic [15:0]  host_tx_tkeep,
  input  logic         host_tx_tlast,
  input  logic [7:0]   host_tx_tuser,
  input  logic         host_tx_tvalid,
  output logic         host_tx_tready,

  // register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  import offload_pkg::*;

  // clocks and resets
  logic core_root_clk;
  logic host_root_clk;
  logic ring_root_clk;
  logic core_reset_n;
  logic host_reset_n;
  logic ring_reset_n;

  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .host_clk        (host_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .host_rst_n      (host_rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_root_clk   (core_root_clk),
    .host_root_clk   (host_root_clk),
    .ring_root_clk   (ring_root_clk),
    .core_sync_rst_n (core_reset_n),
    .host_sync_rst_n (host_reset_n),
    .ring_sync_rst_n (ring_reset_n)
  );

  // Chains are stitched in the layout; scan_en only reaches the clock gates.
  assign scan_out = '0;

  // configuration
  core_config_t core_config;

  // statistics events
  logic [EVENTS-1:0] events;

  // receive: parsers
  match_request_t [1:0]    match_request;
  match_response_t [1:0]   match_response;
  logic [1:0]              page_request;
  logic [1:0][4:0]         page_request_words;
  logic [1:0][1:0]         queue_slots;
  logic [1:0]              page_skip;
  logic [1:0]              page_grant_valid;
  logic [1:0][PAGE_BITS-1:0] page_grant_page;
  logic [1:0]              parser_free_valid;
  logic [1:0][PAGE_BITS-1:0] parser_free_page;
  logic [1:0]              push_valid;
  logic [1:0][127:0]       push_data;
  logic [1:0][3:0]         push_word;
  logic [1:0][PAGE_BITS-1:0] push_page;
  logic [1:0]              push_page_valid;
  logic [1:0]              head_write_valid;
  logic [1:0][ENTRY_BITS-1:0] head_write_entry;
  logic [1:0][3:0]         head_write_start;
  logic [1:0][4:0]         head_write_end;
  logic [1:0]              push_second_waiter;
  logic [1:0]              descriptor_valid;
  merge_descriptor_t [1:0] descriptor;
  logic [1:0]              descriptor_ready;
  logic [1:0]              parser_busy;
  logic [1:0]              parser_in_packet;
  logic [1:0]              event_fragment;
  logic [1:0]              event_header_error;
  logic [1:0]              event_duplicate;
  logic [1:0]              event_no_entry;
  logic [1:0]              match_discard_drop;

  logic [1:0]        usb_rx_valid;
  logic [1:0][63:0]  usb_rx_data;
  logic [1:0]        usb_rx_last;
  logic [1:0]        usb_rx_credit;

  assign usb_rx_valid = {usb1_rx_valid, usb0_rx_valid};
  assign usb_rx_data = {usb1_rx_data, usb0_rx_data};
  assign usb_rx_last = {usb1_rx_last, usb0_rx_last};
  assign usb0_rx_credit = usb_rx_credit[0];
  assign usb1_rx_credit = usb_rx_credit[1];

  rx_parser #(.PORT(1'b0)) u_rx_parser0 (
    .clk                (core_root_clk),
    .rst_n              (core_reset_n),
    .rx_valid           (usb_rx_valid[0]),
    .rx_data            (usb_rx_data[0]),
    .rx_last            (usb_rx_last[0]),
    .credit             (usb_rx_credit[0]),
    .match_request      (match_request[0]),
    .match_response     (match_response[0]),
    .page_request       (page_request[0]),
    .page_request_words (page_request_words[0]),
    .queue_slots        (queue_slots[0]),
    .page_skip          (page_skip[0]),
    .page_grant_valid   (page_grant_valid[0]),
    .page_grant_page    (page_grant_page[0]),
    .page_free_valid    (parser_free_valid[0]),
    .page_free_page     (parser_free_page[0]),
    .push_valid         (push_valid[0]),
    .push_data          (push_data[0]),
    .push_word          (push_word[0]),
    .push_page          (push_page[0]),
    .push_page_valid    (push_page_valid[0]),
    .head_valid         (head_write_valid[0]),
    .head_entry         (head_write_entry[0]),
    .head_start         (head_write_start[0]),
    .head_end           (head_write_end[0]),
    .push_second_waiter (push_second_waiter[0]),
    .descriptor_valid   (descriptor_valid[0]),
    .descriptor         (descriptor[0]),
    .descriptor_ready   (descriptor_ready[0]),
    .busy               (parser_busy[0]),
    .in_packet          (parser_in_packet[0]),
    .event_fragment     (event_fragment[0]),
    .event_header_error (event_header_error[0]),
    .event_duplicate    (event_duplicate[0]),
    .event_no_entry     (event_no_entry[0]),
    .event_discard_drop (match_discard_drop[0])
  );

  rx_parser #(.PORT(1'b1)) u_rx_parser1 (
    .clk                (core_root_clk),
    .rst_n              (core_reset_n),
    .rx_valid           (usb_rx_valid[1]),
    .rx_data            (usb_rx_data[1]),
    .rx_last            (usb_rx_last[1]),
    .credit             (usb_rx_credit[1]),
    .match_request      (match_request[1]),
    .match_response     (match_response[1]),
    .page_request       (page_request[1]),
    .page_request_words (page_request_words[1]),
    .queue_slots        (queue_slots[1]),
    .page_skip          (page_skip[1]),
    .page_grant_valid   (page_grant_valid[1]),
    .page_grant_page    (page_grant_page[1]),
    .page_free_valid    (parser_free_valid[1]),
    .page_free_page     (parser_free_page[1]),
    .push_valid         (push_valid[1]),
    .push_data          (push_data[1]),
    .push_word          (push_word[1]),
    .push_page          (push_page[1]),
    .push_page_valid    (push_page_valid[1]),
    .head_valid         (head_write_valid[1]),
    .head_entry         (head_write_entry[1]),
    .head_start         (head_write_start[1]),
    .head_end           (head_write_end[1]),
    .push_second_waiter (push_second_waiter[1]),
    .descriptor_valid   (descriptor_valid[1]),
    .descriptor         (descriptor[1]),
    .descriptor_ready   (descriptor_ready[1]),
    .busy               (parser_busy[1]),
    .in_packet          (parser_in_packet[1]),
    .event_fragment     (event_fragment[1]),
    .event_header_error (event_header_error[1]),
    .event_duplicate    (event_duplicate[1]),
    .event_no_entry     (event_no_entry[1]),
    .event_discard_drop (match_discard_drop[1])
  );

  // receive: match and merge
  logic                   merge_done;
  logic                   merge_error;
  logic                   merge_complete;
  logic [ENTRY_BITS-1:0]  merge_entry;
  logic                   reader_started_valid;
  logic [ENTRY_BITS-1:0]  reader_started_entry;
  logic                   reader_done_valid;
  logic [ENTRY_BITS-1:0]  reader_done_entry;
  logic                   sweep_valid;
  logic [ENTRY_BITS-1:0]  sweep_entry;
  logic                   sweep_busy;
  logic                   recover_valid;
  logic [OPEN_FRAMES-1:0] recover_mask;
  logic                   recover_ack;
  logic                   recover_found;
  logic [OPEN_FRAMES-1:0] entry_open;
  logic [OPEN_FRAMES-1:0] entry_discard;
  logic                   event_timeout;

  frame_match u_frame_match (
    .clk                  (core_root_clk),
    .rst_n                (core_reset_n),
    .scan_enable          (scan_en),
    .core_config          (core_config),
    .match_request        (match_request),
    .match_response       (match_response),
    .merge_done           (merge_done),
    .merge_error          (merge_error),
    .merge_complete       (merge_complete),
    .merge_entry          (merge_entry),
    .reader_started_valid (reader_started_valid),
    .reader_started_entry (reader_started_entry),
    .reader_done_valid    (reader_done_valid),
    .reader_done_entry    (reader_done_entry),
    .sweep_valid          (sweep_valid),
    .sweep_entry          (sweep_entry),
    .sweep_busy           (sweep_busy),
    .recover_valid        (recover_valid),
    .recover_mask         (recover_mask),
    .recover_ack          (recover_ack),
    .recover_found        (recover_found),
    .entry_open           (entry_open),
    .entry_discard        (entry_discard),
    .event_timeout        (event_timeout)
  );

  logic                   tag_write_valid;
  logic [PAGE_BITS-1:0]   tag_write_page;
  logic [ENTRY_BITS-1:0]  tag_write_entry;
  logic [5:0]             tag_write_index;
  logic                   tag_write_port;
  logic                   merge_free_valid;
  logic [PAGE_BITS-1:0]   merge_free_page;
  logic                   merge_free_port;
  logic                   merge_idle;
  logic                   contexts_cleared;
  logic                   completion_valid;
  completion_t            completion;
  logic                   event_length_error;
  logic [1:0]             event_discard_drop;

  frame_merge u_frame_merge (
    .clk                (core_root_clk),
    .rst_n              (core_reset_n),
    .descriptor_valid   (descriptor_valid),
    .descriptor         (descriptor),
    .descriptor_ready   (descriptor_ready),
    .entry_open         (entry_open),
    .merge_done         (merge_done),
    .merge_error        (merge_error),
    .merge_complete     (merge_complete),
    .merge_entry        (merge_entry),
    .tag_write_valid    (tag_write_valid),
    .tag_write_page     (tag_write_page),
    .tag_write_entry    (tag_write_entry),
    .tag_write_index    (tag_write_index),
    .tag_write_port     (tag_write_port),
    .merge_free_valid   (merge_free_valid),
    .merge_free_page    (merge_free_page),
    .merge_free_port    (merge_free_port),
    .merge_idle         (merge_idle),
    .contexts_cleared   (contexts_cleared),
    .completion_valid   (completion_valid),
    .completion         (completion),
    .match_discard_drop (match_discard_drop),
    .event_length_error (event_length_error),
    .event_discard_drop (event_discard_drop)
  );

  // receive: pages
  logic                   search_valid;
  logic [ENTRY_BITS-1:0]  search_entry;
  logic [5:0]             search_index;
  logic                   search_hit;
  logic [PAGE_BITS-1:0]   search_page;
  logic                   reader_free_valid;
  logic [PAGE_BITS-1:0]   reader_free_page;
  logic                   reader_idle;
  logic [1:0][RX_SEQUENCE_BITS-1:0] push_sequence;
  logic [1:0][RX_SEQUENCE_BITS-1:0] retire_sequence;
  logic [1:0][4:0]        write_backlog;
  logic [1:0]             write_issue;
  logic                   event_page_recovery;

  page_allocator u_page_allocator (
    .clk                 (core_root_clk),
    .rst_n               (core_reset_n),
    .scan_enable         (scan_en),
    .core_config         (core_config),
    .contexts_cleared    (contexts_cleared),
    .credit              (usb_rx_credit),
    .page_request        (page_request),
    .page_request_words  (page_request_words),
    .queue_slots         (queue_slots),
    .page_skip           (page_skip),
    .page_grant_valid    (page_grant_valid),
    .page_grant_page     (page_grant_page),
    .parser_free_valid   (parser_free_valid),
    .parser_free_page    (parser_free_page),
    .parser_busy         (parser_busy),
    .parser_in_packet    (parser_in_packet),
    .tag_write_valid     (tag_write_valid),
    .tag_write_page      (tag_write_page),
    .tag_write_entry     (tag_write_entry),
    .tag_write_index     (tag_write_index),
    .tag_write_port      (tag_write_port),
    .merge_free_valid    (merge_free_valid),
    .merge_free_page     (merge_free_page),
    .merge_free_port     (merge_free_port),
    .merge_idle          (merge_idle),
    .search_valid        (search_valid),
    .search_entry        (search_entry),
    .search_index        (search_index),
    .search_hit          (search_hit),
    .search_page         (search_page),
    .reader_free_valid   (reader_free_valid),
    .reader_free_page    (reader_free_page),
    .reader_idle         (reader_idle),
    .sweep_valid         (sweep_valid),
    .sweep_entry         (sweep_entry),
    .entry_open          (entry_open),
    .sweep_busy          (sweep_busy),
    .recover_valid       (recover_valid),
    .recover_mask        (recover_mask),
    .recover_ack         (recover_ack),
    .recover_found       (recover_found),
    .push_sequence       (push_sequence),
    .retire_sequence     (retire_sequence),
    .event_page_recovery (event_page_recovery)
  );

  // receive: buffer and reader
  logic [1:0]                 read_valid;
  logic [1:0][2:0]            read_bank;
  logic [1:0][7:0]            read_row;
  logic                       read_second_grant;
  logic [RX_BANKS-1:0][127:0] bank_read_data;

  rx_buffer u_rx_buffer (
    .clk               (core_root_clk),
    .rst_n             (core_reset_n),
    .scan_enable       (scan_en),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .push_word         (push_word),
    .push_page         (push_page),
    .push_page_valid   (push_page_valid),
    .push_second_waiter (push_second_waiter),
    .page_grant_valid  (page_grant_valid),
    .page_grant_page   (page_grant_page),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .read_second_grant (read_second_grant),
    .bank_read_data    (bank_read_data),
    .push_sequence     (push_sequence),
    .retire_sequence   (retire_sequence),
    .write_backlog     (write_backlog),
    .write_issue       (write_issue)
  );

  logic         reader_out_valid;
  stream_beat_t reader_out_beat;
  logic         reader_out_ready;
  logic         host_in_reset_core;
  logic         event_rx_frame;
  logic         event_rx_checksum_bad;
  logic         event_reader_aborted;

  logic         head_read_enable;
  logic [ENTRY_BITS-1:0] head_read_entry;
  logic [127:0] head_row;

  frame_head u_frame_head (
    .clk                  (core_root_clk),
    .rst_n                (core_reset_n),
    .scan_enable          (scan_en),
    .write_valid          (head_write_valid),
    .write_entry          (head_write_entry),
    .write_start          (head_write_start),
    .write_end            (head_write_end),
    .write_data           (push_data),
    .read_enable          (head_read_enable),
    .read_entry           (head_read_entry),
    .read_row             (head_row),
    .completion_valid     (completion_valid),
    .completion_entry     (completion.entry),
    .reader_started_valid (reader_started_valid),
    .reader_started_entry (reader_started_entry),
    .reader_done_valid    (reader_done_valid),
    .reader_done_entry    (reader_done_entry)
  );

  rx_reader u_rx_reader (
    .clk                  (core_root_clk),
    .rst_n                (core_reset_n),
    .scan_enable          (scan_en),
    .completion_valid     (completion_valid),
    .completion           (completion),
    .search_valid         (search_valid),
    .search_entry         (search_entry),
    .search_index         (search_index),
    .search_hit           (search_hit),
    .search_page          (search_page),
    .free_valid           (reader_free_valid),
    .free_page            (reader_free_page),
    .reader_idle          (reader_idle),
    .entry_discard        (entry_discard),
    .reader_started_valid (reader_started_valid),
    .reader_started_entry (reader_started_entry),
    .reader_done_valid    (reader_done_valid),
    .reader_done_entry    (reader_done_entry),
    .push_sequence        (push_sequence),
    .retire_sequence      (retire_sequence),
    .write_backlog        (write_backlog),
    .write_issue          (write_issue),
    .read_valid           (read_valid),
    .read_bank            (read_bank),
    .read_row             (read_row),
    .read_second_grant    (read_second_grant),
    .bank_read_data       (bank_read_data),
    .head_read_enable     (head_read_enable),
    .head_read_entry      (head_read_entry),
    .head_row             (head_row),
    .out_valid            (reader_out_valid),
    .out_beat             (reader_out_beat),
    .out_ready            (reader_out_ready),
    .host_reset           (host_in_reset_core),
    .event_frame          (event_rx_frame),
    .event_checksum_bad   (event_rx_checksum_bad),
    .event_aborted        (event_reader_aborted)
  );

  // receive: host crossing and stream
  logic         host_rx_valid;
  logic [127:0] host_rx_data;
  logic [4:0]   host_rx_bytes;
  logic         host_rx_last;
  rx_status_t   host_rx_status;
  logic         host_rx_ready;
  logic         core_in_reset_host_rx;
  logic         host_rx_frame_aborted;
  logic         event_rx_aborted;

  host_rx_crossing u_host_rx_crossing (
    .core_clk         (core_root_clk),
    .core_rst_n       (core_reset_n),
    .host_clk         (host_root_clk),
    .host_rst_n       (host_reset_n),
    .in_valid         (reader_out_valid),
    .in_beat          (reader_out_beat),
    .in_ready         (reader_out_ready),
    .host_in_reset    (host_in_reset_core),
    .event_rx_aborted (event_rx_aborted),
    .out_valid        (host_rx_valid),
    .out_data         (host_rx_data),
    .out_bytes        (host_rx_bytes),
    .out_last         (host_rx_last),
    .out_status       (host_rx_status),
    .out_ready        (host_rx_ready),
    .core_in_reset    (core_in_reset_host_rx),
    .frame_aborted    (host_rx_frame_aborted)
  );

  host_rx_stream u_host_rx_stream (
    .clk            (host_root_clk),
    .rst_n          (host_reset_n),
    .in_valid       (host_rx_valid),
    .in_data        (host_rx_data),
    .in_bytes       (host_rx_bytes),
    .in_last        (host_rx_last),
    .in_status      (host_rx_status),
    .in_ready       (host_rx_ready),
    .core_in_reset  (core_in_reset_host_rx),
    .frame_aborted  (host_rx_frame_aborted),
    .host_rx_tdata  (host_rx_tdata),
    .host_rx_tkeep  (host_rx_tkeep),
    .host_rx_tlast  (host_rx_tlast),
    .host_rx_tuser  (host_rx_tuser),
    .host_rx_tvalid (host_rx_tvalid),
    .host_rx_tready (host_rx_tready)
  );

  // transmit: host stream and crossing
  logic                      tx_write_valid;
  logic [127:0]              tx_write_data;
  logic [4:0]                tx_write_bytes;
  logic                      tx_write_last;
  logic                      tx_write_first;
  logic [5:0]                tx_write_request;
  logic                      tx_write_room;
  logic                      core_in_reset_host_tx;
  logic [HOST_DROP_BITS-1:0] host_tx_dropped_gray;
  logic                      tx_beat_valid;
  stream_beat_t              tx_beat;
  logic                      tx_beat_ready;
  logic                      host_in_reset_tx;

  host_tx_stream u_host_tx_stream (
    .clk            (host_root_clk),
    .rst_n          (host_reset_n),
    .host_tx_tdata  (host_tx_tdata),
    .host_tx_tkeep  (host_tx_tkeep),
    .host_tx_tlast  (host_tx_tlast),
    .host_tx_tuser  (host_tx_tuser),
    .host_tx_tvalid (host_tx_tvalid),
    .host_tx_tready (host_tx_tready),
    .crossing_room  (tx_write_room),
    .core_in_reset  (core_in_reset_host_tx),
    .write_valid    (tx_write_valid),
    .write_data     (tx_write_data),
    .write_bytes    (tx_write_bytes),
    .write_last     (tx_write_last),
    .write_first    (tx_write_first),
    .write_request  (tx_write_request),
    .dropped_gray   (host_tx_dropped_gray)
  );

  host_tx_crossing u_host_tx_crossing (
    .host_clk      (host_root_clk),
    .host_rst_n    (host_reset_n),
    .core_clk      (core_root_clk),
    .core_rst_n    (core_reset_n),
    .write_valid   (tx_write_valid),
    .write_data    (tx_write_data),
    .write_bytes   (tx_write_bytes),
    .write_last    (tx_write_last),
    .write_first   (tx_write_first),
    .write_request (tx_write_request),
    .write_room    (tx_write_room),
    .core_in_reset (core_in_reset_host_tx),
    .beat_valid    (tx_beat_valid),
    .beat          (tx_beat),
    .beat_ready    (tx_beat_ready),
    .host_in_reset (host_in_reset_tx)
  );

  // transmit: ingest, staging and fragmenters
  logic                           stage_write_valid;
  logic [TX_PAGE_BITS-1:0]        stage_write_page;
  logic [3:0]                     stage_write_word;
  logic [127:0]                   stage_write_data;
  logic                           stage_write_ready;
  logic [TX_WRITE_QUEUE-1:0]      stage_write_pending;
  logic [TX_WRITE_QUEUE-1:0]      stage_write_issue;
  logic                           link_write_valid;
  logic [TX_PAGE_BITS-1:0]        link_write_page;
  logic [TX_PAGE_BITS-1:0]        link_write_next;
  logic [1:0][TX_PAGE_BITS-1:0]   link_read_page;
  logic [1:0][TX_PAGE_BITS-1:0]   link_read_next;
  logic [1:0]                     tx_frame_valid;
  tx_frame_t                      tx_frame;
  logic [1:0]                     tx_page_free_valid;
  logic [1:0][TX_PAGE_BITS-1:0]   tx_page_free_page;
  logic [1:0]                     tx_frame_retired;
  logic [1:0]                     tx_frame_discarded;
  logic [1:0][15:0]               tx_ring_timed_out;
  logic [1:0]                     stage_read_valid;
  logic [1:0][TX_PAGE_BITS-1:0]   stage_read_page;
  logic [1:0][3:0]                stage_read_word;
  logic [1:0]                     stage_read_grant;
  logic [1:0]                     stage_data_valid;
  logic [1:0][127:0]              stage_data;
  logic                           event_tx_frames;
  logic                           event_tx_bad_requests;
  logic                           event_tx_ring_timeouts;
  logic [1:0]                     event_tx_port_frames;
  logic [1:0]                     event_tx_port_fragments;

  tx_ingest u_tx_ingest (
    .clk                    (core_root_clk),
    .rst_n                  (core_reset_n),
    .core_config            (core_config),
    .beat_valid             (tx_beat_valid),
    .beat                   (tx_beat),
    .beat_ready             (tx_beat_ready),
    .host_in_reset          (host_in_reset_tx),
    .stage_write_valid      (stage_write_valid),
    .stage_write_page       (stage_write_page),
    .stage_write_word       (stage_write_word),
    .stage_write_data       (stage_write_data),
    .stage_write_ready      (stage_write_ready),
    .stage_write_pending    (stage_write_pending),
    .stage_write_issue      (stage_write_issue),
    .link_write_valid       (link_write_valid),
    .link_write_page        (link_write_page),
    .link_write_next        (link_write_next),
    .frame_valid            (tx_frame_valid),
    .frame                  (tx_frame),
    .page_free_valid        (tx_page_free_valid),
    .page_free_page         (tx_page_free_page),
    .frame_retired          (tx_frame_retired),
    .frame_discarded        (tx_frame_discarded),
    .ring_timed_out         (tx_ring_timed_out),
    .event_tx_frames        (event_tx_frames),
    .event_tx_bad_requests  (event_tx_bad_requests),
    .event_tx_ring_timeouts (event_tx_ring_timeouts)
  );

  staging_buffer u_staging_buffer (
    .clk              (core_root_clk),
    .rst_n            (core_reset_n),
    .write_valid      (stage_write_valid),
    .write_page       (stage_write_page),
    .write_word       (stage_write_word),
    .write_data       (stage_write_data),
    .write_ready      (stage_write_ready),
    .write_pending    (stage_write_pending),
    .write_issue      (stage_write_issue),
    .link_write_valid (link_write_valid),
    .link_write_page  (link_write_page),
    .link_write_next  (link_write_next),
    .link_read_page   (link_read_page),
    .link_read_next   (link_read_next),
    .read_valid       (stage_read_valid),
    .read_page        (stage_read_page),
    .read_word        (stage_read_word),
    .read_grant       (stage_read_grant),
    .data_valid       (stage_data_valid),
    .data             (stage_data)
  );

  logic [1:0]       usb_tx_valid;
  logic [1:0][63:0] usb_tx_data;
  logic [1:0]       usb_tx_last;
  logic [1:0][3:0]  usb_tx_ring;
  logic [1:0]       usb_tx_credit_valid;
  logic [1:0][3:0]  usb_tx_credit_ring;

  assign usb0_tx_valid = usb_tx_valid[0];
  assign usb0_tx_data = usb_tx_data[0];
  assign usb0_tx_last = usb_tx_last[0];
  assign usb0_tx_ring = usb_tx_ring[0];
  assign usb1_tx_valid = usb_tx_valid[1];
  assign usb1_tx_data = usb_tx_data[1];
  assign usb1_tx_last = usb_tx_last[1];
  assign usb1_tx_ring = usb_tx_ring[1];
  assign usb_tx_credit_valid = {usb1_tx_credit_valid, usb0_tx_credit_valid};
  assign usb_tx_credit_ring = {usb1_tx_credit_ring, usb0_tx_credit_ring};

  tx_fragmenter u_tx_fragmenter0 (
    .clk                 (core_root_clk),
    .rst_n               (core_reset_n),
    .core_config         (core_config),
    .frame_valid         (tx_frame_valid[0]),
    .frame               (tx_frame),
    .frame_retired       (tx_frame_retired[0]),
    .frame_discarded     (tx_frame_discarded[0]),
    .page_free_valid     (tx_page_free_valid[0]),
    .page_free_page      (tx_page_free_page[0]),
    .ring_timed_out      (tx_ring_timed_out[0]),
    .read_valid          (stage_read_valid[0]),
    .read_page           (stage_read_page[0]),
    .read_word           (stage_read_word[0]),
    .read_grant          (stage_read_grant[0]),
    .data_valid          (stage_data_valid[0]),
    .data                (stage_data[0]),
    .link_read_page      (link_read_page[0]),
    .link_read_next      (link_read_next[0]),
    .usb_tx_valid        (usb_tx_valid[0]),
    .usb_tx_data         (usb_tx_data[0]),
    .usb_tx_last         (usb_tx_last[0]),
    .usb_tx_ring         (usb_tx_ring[0]),
    .usb_tx_credit_valid (usb_tx_credit_valid[0]),
    .usb_tx_credit_ring  (usb_tx_credit_ring[0]),
    .event_frames        (event_tx_port_frames[0]),
    .event_fragments     (event_tx_port_fragments[0])
  );

  tx_fragmenter u_tx_fragmenter1 (
    .clk                 (core_root_clk),
    .rst_n               (core_reset_n),
    .core_config         (core_config),
    .frame_valid         (tx_frame_valid[1]),
    .frame               (tx_frame),
    .frame_retired       (tx_frame_retired[1]),
    .frame_discarded     (tx_frame_discarded[1]),
    .page_free_valid     (tx_page_free_valid[1]),
    .page_free_page      (tx_page_free_page[1]),
    .ring_timed_out      (tx_ring_timed_out[1]),
    .read_valid          (stage_read_valid[1]),
    .read_page           (stage_read_page[1]),
    .read_word           (stage_read_word[1]),
    .read_grant          (stage_read_grant[1]),
    .data_valid          (stage_data_valid[1]),
    .data                (stage_data[1]),
    .link_read_page      (link_read_page[1]),
    .link_read_next      (link_read_next[1]),
    .usb_tx_valid        (usb_tx_valid[1]),
    .usb_tx_data         (usb_tx_data[1]),
    .usb_tx_last         (usb_tx_last[1]),
    .usb_tx_ring         (usb_tx_ring[1]),
    .usb_tx_credit_valid (usb_tx_credit_valid[1]),
    .usb_tx_credit_ring  (usb_tx_credit_ring[1]),
    .event_frames        (event_tx_port_frames[1]),
    .event_fragments     (event_tx_port_fragments[1])
  );

  // control: ring, registers and crossing
  logic [15:0]               register_address;
  logic                      register_write_access;
  logic                      register_write;
  logic [31:0]               register_write_data;
  logic [31:0]               register_read_data;
  logic                      register_error;
  core_config_t              ring_config;
  logic                      config_write;
  logic [6:0]                counter_select;
  logic                      counter_select_write;
  logic                      config_busy;
  logic                      counter_busy;
  logic                      counter_ready;
  logic                      counter_failed;
  logic [63:0]               counter_snapshot;
  logic                      core_in_reset_ring;
  logic                      host_in_reset_ring;
  logic [HOST_DROP_BITS-1:0] host_tx_drops;
  logic                      counter_request;
  logic [6:0]                counter_index;
  logic                      counter_done;
  logic [63:0]               counter_value;

  register_ring u_register_ring (
    .clk                   (ring_root_clk),
    .rst_n                 (ring_reset_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .register_address      (register_address),
    .register_write_access (register_write_access),
    .register_write        (register_write),
    .register_write_data   (register_write_data),
    .register_read_data    (register_read_data),
    .register_error        (register_error)
  );

  control_registers u_control_registers (
    .clk                   (ring_root_clk),
    .rst_n                 (ring_reset_n),
    .register_address      (register_address),
    .register_write_access (register_write_access),
    .register_write        (register_write),
    .register_write_data   (register_write_data),
    .register_read_data    (register_read_data),
    .register_error        (register_error),
    .ring_config           (ring_config),
    .config_write          (config_write),
    .counter_select        (counter_select),
    .counter_select_write  (counter_select_write),
    .config_busy           (config_busy),
    .counter_busy          (counter_busy),
    .counter_ready         (counter_ready),
    .counter_failed        (counter_failed),
    .counter_snapshot      (counter_snapshot),
    .core_in_reset         (core_in_reset_ring),
    .host_in_reset         (host_in_reset_ring),
    .host_tx_drops         (host_tx_drops)
  );

  control_crossing u_control_crossing (
    .ring_clk             (ring_root_clk),
    .ring_rst_n           (ring_reset_n),
    .core_clk             (core_root_clk),
    .core_rst_n           (core_reset_n),
    .host_rst_n           (host_reset_n),
    .ring_config          (ring_config),
    .config_write         (config_write),
    .config_busy          (config_busy),
    .counter_select       (counter_select),
    .counter_select_write (counter_select_write),
    .counter_busy         (counter_busy),
    .counter_ready        (counter_ready),
    .counter_failed       (counter_failed),
    .counter_snapshot     (counter_snapshot),
    .core_in_reset        (core_in_reset_ring),
    .host_in_reset        (host_in_reset_ring),
    .host_tx_dropped_gray (host_tx_dropped_gray),
    .host_tx_drops        (host_tx_drops),
    .core_config          (core_config),
    .counter_request      (counter_request),
    .counter_index        (counter_index),
    .counter_done         (counter_done),
    .counter_value        (counter_value)
  );

  // statistics
  always_comb begin
    events = '0;
    events[EV_RX0_FRAGMENTS] = event_fragment[0];
    events[EV_RX1_FRAGMENTS] = event_fragment[1];
    events[EV_RX_FRAMES] = event_rx_frame;
    events[EV_RX_CHECKSUM_BAD] = event_rx_checksum_bad;
    events[EV_RX0_DUPLICATES] = event_duplicate[0];
    events[EV_RX1_DUPLICATES] = event_duplicate[1];
    events[EV_RX_LENGTH_ERRORS] = event_length_error;
    events[EV_RX0_HEADER_ERRORS] = event_header_error[0];
    events[EV_RX1_HEADER_ERRORS] = event_header_error[1];
    events[EV_RX0_NO_ENTRY] = event_no_entry[0];
    events[EV_RX1_NO_ENTRY] = event_no_entry[1];
    events[EV_RX_TIMEOUTS] = event_timeout;
    events[EV_RX_PAGE_RECOVERIES] = event_page_recovery;
    events[EV_RX0_DISCARD_DROPS] = event_discard_drop[0];
    events[EV_RX1_DISCARD_DROPS] = event_discard_drop[1];
    events[EV_RX_ABORTED] = event_rx_aborted;
    events[EV_RX_HOST_RESET_DROPS] = event_reader_aborted;
    events[EV_TX_FRAMES] = event_tx_frames;
    events[EV_TX0_FRAMES] = event_tx_port_frames[0];
    events[EV_TX1_FRAMES] = event_tx_port_frames[1];
    events[EV_TX0_FRAGMENTS] = event_tx_port_fragments[0];
    events[EV_TX1_FRAGMENTS] = event_tx_port_fragments[1];
    events[EV_TX_RING_TIMEOUTS] = event_tx_ring_timeouts;
    events[EV_TX_BAD_REQUESTS] = event_tx_bad_requests;
  end

  statistics u_statistics (
    .clk             (core_root_clk),
    .rst_n           (core_reset_n),
    .events          (events),
    .counter_request (counter_request),
    .counter_index   (counter_index),
    .counter_done    (counter_done),
    .counter_value   (counter_value)
  );

endmodule
