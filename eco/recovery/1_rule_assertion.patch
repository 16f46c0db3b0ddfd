Functional ECO of release 1.3, first part: the assertion of the page recovery rule, which
changes no function (the parsers pass their packet framing to the allocator for it alone)

diff --git a/rtl/offload_engine.sv b/rtl/offload_engine.sv
index 867d26d..ad27dd8 100644
--- a/rtl/offload_engine.sv
+++ b/rtl/offload_engine.sv
@@ -118,6 +118,7 @@ module offload_engine (
   merge_descriptor_t [1:0] descriptor;
   logic [1:0]              descriptor_ready;
   logic [1:0]              parser_busy;
+  logic [1:0]              parser_in_packet;
   logic [1:0]              event_fragment;
   logic [1:0]              event_header_error;
   logic [1:0]              event_duplicate;
@@ -159,6 +160,7 @@ module offload_engine (
     .descriptor         (descriptor[0]),
     .descriptor_ready   (descriptor_ready[0]),
     .busy               (parser_busy[0]),
+    .in_packet          (parser_in_packet[0]),
     .event_fragment     (event_fragment[0]),
     .event_header_error (event_header_error[0]),
     .event_duplicate    (event_duplicate[0]),
@@ -190,6 +192,7 @@ module offload_engine (
     .descriptor         (descriptor[1]),
     .descriptor_ready   (descriptor_ready[1]),
     .busy               (parser_busy[1]),
+    .in_packet          (parser_in_packet[1]),
     .event_fragment     (event_fragment[1]),
     .event_header_error (event_header_error[1]),
     .event_duplicate    (event_duplicate[1]),
@@ -314,6 +317,7 @@ module offload_engine (
     .parser_free_valid   (parser_free_valid),
     .parser_free_page    (parser_free_page),
     .parser_busy         (parser_busy),
+    .parser_in_packet    (parser_in_packet),
     .tag_write_valid     (tag_write_valid),
     .tag_write_page      (tag_write_page),
     .tag_write_entry     (tag_write_entry),
diff --git a/rtl/page_allocator.sv b/rtl/page_allocator.sv
index bc508e8..12686fa 100644
--- a/rtl/page_allocator.sv
+++ b/rtl/page_allocator.sv
@@ -33,6 +33,8 @@ module page_allocator
   input  logic [1:0]                          parser_free_valid,
   input  logic [1:0][PAGE_BITS-1:0]           parser_free_page,
   input  logic [1:0]                          parser_busy,
+  // read only by the assertion of the page recovery rule
+  input  logic [1:0]                          parser_in_packet,
 
   // frame_merge
   input  logic                                tag_write_valid,
@@ -694,6 +696,46 @@ module page_allocator
 
   assign recover_mask = holds[recover_port] & entry_open;
 
+  // The page recovery rule (specification, Reassembly, rule Page recovery), in its own terms:
+  // when a port's queued fragment waits for a page, the merge is empty, no frame is complete,
+  // the reader is idle, the other port's parser is between packets and no freed page is still
+  // on its way back, all for 16 cycles in a row, and an open frame holds pages filled by that
+  // port, a recovery has started by the cycle after. The count runs beside the allocator's own
+  // and takes the other parser's state from the packet framing alone.
+  logic [1:0]      rule_holds;
+  logic [1:0][4:0] rule_cycles;
+
+  always_comb begin
+    for (int p = 0; p < 2; p++) begin
+      rule_holds[p] = waiting[p] && merge_idle && reader_idle && !parser_in_packet[1 - p]
+                      && !sweep_busy && limbo_collect_count == 8'd0 && limbo_wait_count == 8'd0
+                      && (holds[p] & entry_open) != '0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rule_cycles <= '0;
+    end else begin
+      for (int p = 0; p < 2; p++) begin
+        if (!rule_holds[p] || (recover_valid && recover_ack)) begin
+          rule_cycles[p] <= '0;
+        end else if (rule_cycles[p] != 5'(STUCK_CYCLES + 1)) begin
+          rule_cycles[p] <= rule_cycles[p] + 5'd1;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      for (int p = 0; p < 2; p++) begin
+        assert (!(rule_cycles[p] == 5'(STUCK_CYCLES + 1) && !recover_valid))
+          else $error("page_allocator: port %0d met the page recovery rule for 16 cycles and no recovery started", p);
+      end
+    end
+  end
+
   // invariants
   always_ff @(posedge clk) begin
     if (rst_n) begin
diff --git a/rtl/rx_parser.sv b/rtl/rx_parser.sv
index 9c9f3b7..f93239d 100644
--- a/rtl/rx_parser.sv
+++ b/rtl/rx_parser.sv
@@ -47,6 +47,7 @@ module rx_parser
   input  logic                 descriptor_ready,
 
   output logic                 busy,
+  output logic                 in_packet,
 
   // statistics
   output logic                 event_fragment,
@@ -879,6 +880,8 @@ module rx_parser
   end
 
   assign busy = in_payload || (record_valid != '0);
+  // Between packets, in the terms of the page recovery rule, for its assertion
+  assign in_packet = in_payload;
 
   // statistics
   always_ff @(posedge clk) begin
