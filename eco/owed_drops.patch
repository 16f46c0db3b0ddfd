Functional ECO of release 1.2: the merge's owed discard-drop count, three bits a port

diff --git a/rtl/frame_merge.sv b/rtl/frame_merge.sv
index 5ef4dd3..58a2bb4 100644
--- a/rtl/frame_merge.sv
+++ b/rtl/frame_merge.sv
@@ -425,9 +425,14 @@ module frame_merge
   // discard drops
   // A fragment accepted before its frame went to discard, such as one right behind a
   // header-only fragment, finds the entry closed here and counts as a discard drop. When it
-  // meets the parser's drop of the same port in one cycle, it waits in owed_drops.
-  logic [1:0]      found_discarding;
-  logic [1:0][1:0] owed_drops;
+  // meets the parser's drop of the same port in one cycle, it waits in owed_drops. Only the
+  // fragments between the parser's match and this stage can find their entry closed, so the
+  // count stays below OWED_DROP_LIMIT (specification, Reassembly).
+  localparam int OWED_DROP_BITS = 3;
+  localparam int OWED_DROP_LIMIT = 7;
+
+  logic [1:0]                     found_discarding;
+  logic [1:0][OWED_DROP_BITS-1:0] owed_drops;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -436,22 +441,22 @@ module frame_merge
     end else begin
       for (int p = 0; p < 2; p++) begin
         found_discarding[p] <= write_valid && !is_open && write_port == 1'(p);
-        owed_drops[p] <= owed_drops[p] + 2'(match_discard_drop[p]) + 2'(found_discarding[p])
-                         - 2'(event_discard_drop[p]);
+        owed_drops[p] <= owed_drops[p] + OWED_DROP_BITS'(match_discard_drop[p])
+                         + OWED_DROP_BITS'(found_discarding[p]) - OWED_DROP_BITS'(event_discard_drop[p]);
       end
     end
   end
 
   always_comb begin
     for (int p = 0; p < 2; p++) begin
-      event_discard_drop[p] = match_discard_drop[p] || found_discarding[p] || owed_drops[p] != 2'd0;
+      event_discard_drop[p] = match_discard_drop[p] || found_discarding[p] || owed_drops[p] != '0;
     end
   end
 
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (owed_drops[0] != 2'd3 && owed_drops[1] != 2'd3)
-        else $error("frame_merge: owed discard drops near overflow");
+      assert (owed_drops[0] != OWED_DROP_BITS'(OWED_DROP_LIMIT) && owed_drops[1] != OWED_DROP_BITS'(OWED_DROP_LIMIT))
+        else $error("frame_merge: owed discard drops reached their limit");
     end
   end
 
