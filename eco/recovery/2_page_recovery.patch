Functional ECO of release 1.3, second part: page recovery waits for the other parser only while
a packet comes in, and a recovery scan that discards no frame is not counted

diff --git a/rtl/offload_engine.sv b/rtl/offload_engine.sv
index ad27dd8..63fe7e2 100644
--- a/rtl/offload_engine.sv
+++ b/rtl/offload_engine.sv
@@ -342,6 +342,7 @@ module offload_engine (
     .recover_valid       (recover_valid),
     .recover_mask        (recover_mask),
     .recover_ack         (recover_ack),
+    .recover_found       (recover_found),
     .push_sequence       (push_sequence),
     .retire_sequence     (retire_sequence),
     .event_page_recovery (event_page_recovery)
diff --git a/rtl/page_allocator.sv b/rtl/page_allocator.sv
index 12686fa..c87ae81 100644
--- a/rtl/page_allocator.sv
+++ b/rtl/page_allocator.sv
@@ -65,6 +65,7 @@ module page_allocator
   output logic                                recover_valid,
   output logic [OPEN_FRAMES-1:0]              recover_mask,
   input  logic                                recover_ack,
+  input  logic                                recover_found,
 
   // write queue progress from rx_buffer
   input  logic [1:0][4:0]                     push_sequence,
@@ -653,7 +654,8 @@ module page_allocator
 
   // Page recovery, per port. When a port's fragment waits for a page and nothing else can
   // free one (merge empty, no frame complete, reader idle, no sweep or limbo pending, the
-  // other parser idle), the oldest open frame holding that port's pages is discarded.
+  // other parser between packets), the oldest open frame holding that port's pages is
+  // discarded.
   logic [1:0]      stuck;
   logic [1:0][4:0] stuck_cycles;
   logic [1:0]      recover_candidate;
@@ -682,7 +684,8 @@ module page_allocator
           stuck_cycles[p] <= stuck_cycles[p] + 5'd1;
         end
       end
-      event_page_recovery <= recover_valid && recover_ack;
+      // A scan whose frame timed out before its end discards nothing and is not counted.
+      event_page_recovery <= recover_valid && recover_ack && recover_found;
       if (recover_valid) begin
         if (recover_ack) begin
           recover_valid <= 1'b0;
diff --git a/rtl/rx_parser.sv b/rtl/rx_parser.sv
index f93239d..67eb7c3 100644
--- a/rtl/rx_parser.sv
+++ b/rtl/rx_parser.sv
@@ -879,7 +879,9 @@ module rx_parser
     page_free_page <= head.page;
   end
 
-  assign busy = in_payload || (record_valid != '0);
+  // Busy for page recovery only while a packet comes in: a record waiting for its page does
+  // not hold the other port's recovery back (specification, Reassembly, rule Page recovery).
+  assign busy = in_payload;
   // Between packets, in the terms of the page recovery rule, for its assertion
   assign in_packet = in_payload;
 
