diff --git a/rtl/msd_derot.sv b/rtl/msd_derot.sv
index 1ed2025..9bf8f91 100644
--- a/rtl/msd_derot.sv
+++ b/rtl/msd_derot.sv
@@ -29,7 +29,11 @@ module msd_derot (
   output logic        sym_valid,
   output logic [23:0] sym_data,
   output logic        epoch_start,
-  output logic        epoch_frame
+  output logic        epoch_frame,
+  output logic        multiply_busy,
+
+  // Pad symbol of a stream end
+  input  logic        end_flush
 );
 
   logic signed [11:0] coef_cos;
@@ -81,6 +85,9 @@ module msd_derot (
     end
   end
 
+  // Report a symbol or block end on its way to the buffer
+  assign multiply_busy = multiply_buffer | multiply_block_end;
+
   // Add, round and saturate
   assign sum_i = 25'(product_ic) + 25'(product_qs);
   assign sum_q = 25'(product_qc) - 25'(product_is);
@@ -119,7 +126,7 @@ module msd_derot (
     end else begin
       chip_valid <= multiply_chip;
       chip_last <= multiply_chip & multiply_block_end;
-      sym_valid <= multiply_buffer;
+      sym_valid <= multiply_buffer | end_flush;
       epoch_start <= multiply_block_end;
       epoch_frame <= multiply_frame;
     end
diff --git a/rtl/msd_ebuf.sv b/rtl/msd_ebuf.sv
index f73b71c..cc3da0f 100644
--- a/rtl/msd_ebuf.sv
+++ b/rtl/msd_ebuf.sv
@@ -13,9 +13,32 @@ module msd_ebuf (
   input  logic        buf_ready,
   output logic [23:0] buf_sample,
   output logic        buf_set,
-  output logic        buf_frame
+  output logic        buf_frame,
+
+  // Stream end
+  input  logic        stream_end,
+  input  logic        port_busy,
+  input  logic        multiply_busy,
+  output logic        end_armed,
+  output logic        end_flush
 );
 
+  // Fire a stream end
+  // A request waits while a sample is offered or still on its way to the buffer, so that it keeps its
+  // place in the stream, and while the previous end's pad word is unread. When a sample waits for
+  // its partner at the fire, the derotator sends one more symbol two cycles later, which completes
+  // the word and takes the pad's slot as any sample does. Its value is never read, because the
+  // reader skips that half. No sample can reach the buffer in those cycles, because none was
+  // offered in the cycle of the fire.
+  logic       end_request;
+  logic       end_seen;
+  logic       end_fire;
+  logic       pad_valid;
+  logic [9:0] pad_word;
+
+  assign end_request = stream_end & ~end_seen;
+  assign end_fire = end_armed & ~port_busy & ~multiply_busy & ~sym_valid & ~epoch_start & ~pad_valid;
+
   // Pair the samples
   logic        pending;
   logic        complete_word;
@@ -217,6 +240,7 @@ module msd_ebuf (
   logic        next_pad;
   logic [9:0]  next_start;
   logic        next_known;
+  logic        end_pad;
   logic        skip_pad;
   logic        word_done;
   logic        out_load;
@@ -237,7 +261,9 @@ module msd_ebuf (
   assign next_start = first_symbol ? marker_start[marker_after] : marker_start[marker_head];
   assign next_pad = first_symbol ? marker_pad[marker_after] : marker_pad[marker_head];
 
-  assign skip_pad = ~head_half & next_known & next_pad & (next_start == next_word);
+  // Skip the upper half of a stream end's word as well
+  assign end_pad = pad_valid & (pad_word == head_word);
+  assign skip_pad = ~head_half & ((next_known & next_pad & (next_start == next_word)) | end_pad);
   assign word_done = head_half | skip_pad;
   assign out_load = ~buf_valid & source_valid;
   assign marker_pop = out_load & first_symbol;
@@ -321,4 +347,28 @@ module msd_ebuf (
     end
   end
 
+  // Hold the stream end and its pad word
+  // The request lasts one fabric cycle, two core cycles, so it arms on its first cycle only.
+  // A word in flight would already have cleared pending, so the padded word is fill_word.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n_s) begin
+      end_seen <= 1'b0;
+      end_armed <= 1'b0;
+      end_flush <= 1'b0;
+      pad_valid <= 1'b0;
+      pad_word <= 10'd0;
+    end else begin
+      end_seen <= stream_end;
+      end_armed <= (end_armed | end_request) & ~end_fire;
+      end_flush <= end_fire & pending;
+
+      if (end_flush) begin
+        pad_valid <= 1'b1;
+        pad_word <= fill_word;
+      end else if (out_load && !head_half && end_pad) begin
+        pad_valid <= 1'b0;
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/msd_input.sv b/rtl/msd_input.sv
index 95b4baf..ee10d95 100644
--- a/rtl/msd_input.sv
+++ b/rtl/msd_input.sv
@@ -45,7 +45,10 @@ module msd_input (
   output logic        sample_chip,
   output logic [4:0]  sample_chip_index,
   output logic        sample_block_end,
-  output logic        sample_frame
+  output logic        sample_frame,
+
+  // Sample offered or held, for the stream end
+  output logic        port_busy
 );
 
   typedef enum logic [1:0] {
@@ -115,6 +118,8 @@ module msd_input (
     end
   end
 
+  assign port_busy = s_axis_tvalid | port_valid;
+
   assign port_pilot = port_data[24];
   assign port_frame = port_data[25];
 
diff --git a/rtl/msd_regs.sv b/rtl/msd_regs.sv
index abc4d14..3bfd2b0 100644
--- a/rtl/msd_regs.sv
+++ b/rtl/msd_regs.sv
@@ -37,7 +37,9 @@ module msd_regs #(
   output logic        cfg_commit_seq,
   input  logic        core_loaded_seq,
   input  logic [3:0]  core_status,
-  output logic [3:0]  status_clear
+  output logic [3:0]  status_clear,
+  output logic        stream_end,
+  input  logic        end_armed
 );
 
   import msd_pkg::*;
@@ -229,6 +231,16 @@ module msd_regs #(
     end
   end
 
+  // Pulse the stream end
+  // It is taken whatever the commit bit's response.
+  always_ff @(posedge fabric_clk) begin
+    if (!fabric_rst_n_s) begin
+      stream_end <= 1'b0;
+    end else begin
+      stream_end <= write_take & (write_word == COMMIT) & s_axil_wstrb[0] & s_axil_wdata[1];
+    end
+  end
+
   // Answer a read
   // No register has a field above bit 17.
   logic [17:0] read_data;
@@ -240,7 +252,7 @@ module msd_regs #(
   always_comb begin
     case (s_axil_araddr[7:2])
       CAPABILITY: read_data = {2'd0, VERSION, 4'd0, 4'(LANES)};
-      STATUS: read_data = {6'd0, core_status, 7'd0, commit_pending};
+      STATUS: read_data = {6'd0, core_status, 6'd0, end_armed, commit_pending};
       RING_RATIO: read_data = stage_out[0][17:0];
       LOOP_GAIN: read_data = stage_out[1][17:0];
       PILOT_SPACING: read_data = stage_out[2][17:0];
diff --git a/rtl/spume_msd.sv b/rtl/spume_msd.sv
index 0c697f9..4d58dcd 100644
--- a/rtl/spume_msd.sv
+++ b/rtl/spume_msd.sv
@@ -74,6 +74,8 @@ module spume_msd #(
   logic        core_loaded_seq;
   logic [3:0]  core_status;
   logic [3:0]  status_clear;
+  logic        stream_end;
+  logic        end_armed;
 
   msd_regs #(
     .LANES (LANES)
@@ -108,7 +110,9 @@ module spume_msd #(
     .cfg_commit_seq  (cfg_commit_seq),
     .core_loaded_seq (core_loaded_seq),
     .core_status     (core_status),
-    .status_clear    (status_clear)
+    .status_clear    (status_clear),
+    .stream_end      (stream_end),
+    .end_armed       (end_armed)
   );
 
   // Input stage
@@ -128,6 +132,7 @@ module spume_msd #(
   logic [4:0]  sample_chip_index;
   logic        sample_block_end;
   logic        sample_frame;
+  logic        port_busy;
 
   msd_input u_input (
     .core_clk          (core_clk),
@@ -161,7 +166,8 @@ module spume_msd #(
     .sample_chip       (sample_chip),
     .sample_chip_index (sample_chip_index),
     .sample_block_end  (sample_block_end),
-    .sample_frame      (sample_frame)
+    .sample_frame      (sample_frame),
+    .port_busy         (port_busy)
   );
 
   // Derotator
@@ -176,6 +182,8 @@ module spume_msd #(
   logic [23:0] sym_data;
   logic        epoch_start;
   logic        epoch_frame;
+  logic        multiply_busy;
+  logic        end_flush;
 
   msd_derot u_derot (
     .core_clk          (core_clk),
@@ -198,7 +206,9 @@ module spume_msd #(
     .sym_valid         (sym_valid),
     .sym_data          (sym_data),
     .epoch_start       (epoch_start),
-    .epoch_frame       (epoch_frame)
+    .epoch_frame       (epoch_frame),
+    .multiply_busy     (multiply_busy),
+    .end_flush         (end_flush)
   );
 
   // Phase tracker
@@ -287,7 +297,12 @@ module spume_msd #(
     .buf_ready       (buf_ready),
     .buf_sample      (buf_sample),
     .buf_set         (buf_set),
-    .buf_frame       (buf_frame)
+    .buf_frame       (buf_frame),
+    .stream_end      (stream_end),
+    .port_busy       (port_busy),
+    .multiply_busy   (multiply_busy),
+    .end_armed       (end_armed),
+    .end_flush       (end_flush)
   );
 
   // Search
