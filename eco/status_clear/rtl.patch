diff -ru a/rtl/msd_input.sv b/rtl/msd_input.sv
--- a/rtl/msd_input.sv
+++ b/rtl/msd_input.sv
@@ -99,6 +99,9 @@
   logic        block_wait_next;
   logic        buffer_room;
 
+  logic [3:0]  status_clear_seen;
+  logic [3:0]  status_clear_first;
+
   // Accept on the port
   // The reset term drops ready in the first cycle of a core reset, before the
   // ready register itself can react.
@@ -203,15 +206,28 @@
   assign sample_block_end = block_end;
   assign sample_frame = frame_pending;
 
+  // Keep the clear to its first core cycle
+  // The clear is held for a whole fabric cycle, which is two core cycles. Acting in
+  // the second as well would undo an event that set its bit in the first.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n_s) begin
+      status_clear_seen <= 4'd0;
+    end else begin
+      status_clear_seen <= status_clear;
+    end
+  end
+
+  assign status_clear_first = status_clear & ~status_clear_seen;
+
   // Update the sticky status
   always_ff @(posedge core_clk) begin
     if (!core_rst_n_s) begin
       core_status <= 4'd0;
     end else begin
-      core_status[0] <= (core_status[0] & ~status_clear[0]) | flag_misplaced;
-      core_status[1] <= (core_status[1] & ~status_clear[1]) | short_block;
-      core_status[2] <= (core_status[2] & ~status_clear[2]) | extra_pilot;
-      core_status[3] <= (core_status[3] & ~status_clear[3]) | spacing_mismatch;
+      core_status[0] <= (core_status[0] & ~status_clear_first[0]) | flag_misplaced;
+      core_status[1] <= (core_status[1] & ~status_clear_first[1]) | short_block;
+      core_status[2] <= (core_status[2] & ~status_clear_first[2]) | extra_pilot;
+      core_status[3] <= (core_status[3] & ~status_clear_first[3]) | spacing_mismatch;
     end
   end
 
