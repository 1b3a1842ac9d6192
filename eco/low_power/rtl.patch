diff -ru a/rtl/msd_ebuf.sv b/rtl/msd_ebuf.sv
--- a/rtl/msd_ebuf.sv
+++ b/rtl/msd_ebuf.sv
@@ -77,12 +77,12 @@
   // Count the written words
   logic       write_valid;
   logic [9:0] fill_word;
+  logic       fill_clk;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n_s) begin
       pending <= 1'b0;
       write_valid <= 1'b0;
-      fill_word <= 10'd0;
     end else begin
       if (sym_valid) begin
         pending <= ~pending;
@@ -91,10 +91,21 @@
       end
 
       write_valid <= complete_word;
+    end
+  end
 
-      if (write_valid) begin
-        fill_word <= fill_word + 10'd1;
-      end
+  msd_clock_gate u_fill_gate (
+    .clk         (core_clk),
+    .enable      (write_valid | ~core_rst_n_s),
+    .test_enable (scan_en),
+    .gated_clk   (fill_clk)
+  );
+
+  always_ff @(posedge fill_clk) begin
+    if (!core_rst_n_s) begin
+      fill_word <= 10'd0;
+    end else begin
+      fill_word <= fill_word + 10'd1;
     end
   end
 
@@ -161,6 +172,7 @@
   logic        issue_memory;
   logic        read_issue;
   logic        write_memory;
+  logic        issue_clk;
 
   assign issue_memory = issue_word[0];
   assign write_memory = fill_word[0];
@@ -245,6 +257,8 @@
   logic        word_done;
   logic        out_load;
   logic        epoch_set;
+  logic        head_load;
+  logic        head_clk;
 
   assign head_memory = head_word[0];
   assign next_word = head_word + 10'd1;
@@ -303,10 +317,8 @@
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n_s) begin
-      issue_word <= 10'd0;
       read_busy <= 2'b00;
       capture_valid <= 2'b00;
-      head_word <= 10'd0;
       head_half <= 1'b0;
       epoch_set <= 1'b1;
       buf_valid <= 1'b0;
@@ -316,10 +328,6 @@
     end else begin
       ebuf_free <= free_next;
 
-      if (read_issue) begin
-        issue_word <= issue_word + 10'd1;
-      end
-
       read_busy[0] <= read_issue & ~issue_memory;
       read_busy[1] <= read_issue & issue_memory;
 
@@ -337,16 +345,45 @@
         buf_set <= epoch_set ^ first_symbol;
         epoch_set <= epoch_set ^ first_symbol;
         head_half <= ~word_done;
-
-        if (word_done) begin
-          head_word <= next_word;
-        end
       end else if (buf_ready) begin
         buf_valid <= 1'b0;
       end
     end
   end
 
+  // Step the read and head words
+  msd_clock_gate u_issue_gate (
+    .clk         (core_clk),
+    .enable      (read_issue | ~core_rst_n_s),
+    .test_enable (scan_en),
+    .gated_clk   (issue_clk)
+  );
+
+  always_ff @(posedge issue_clk) begin
+    if (!core_rst_n_s) begin
+      issue_word <= 10'd0;
+    end else begin
+      issue_word <= issue_word + 10'd1;
+    end
+  end
+
+  assign head_load = out_load & word_done;
+
+  msd_clock_gate u_head_gate (
+    .clk         (core_clk),
+    .enable      (head_load | ~core_rst_n_s),
+    .test_enable (scan_en),
+    .gated_clk   (head_clk)
+  );
+
+  always_ff @(posedge head_clk) begin
+    if (!core_rst_n_s) begin
+      head_word <= 10'd0;
+    end else begin
+      head_word <= next_word;
+    end
+  end
+
   // Hold the stream end and its pad word
   // The request lasts one fabric cycle, two core cycles, so it arms on its first cycle only.
   // A word in flight would already have cleared pending, so the padded word is fill_word.
@@ -356,7 +393,6 @@
       end_armed <= 1'b0;
       end_flush <= 1'b0;
       pad_valid <= 1'b0;
-      pad_word <= 10'd0;
     end else begin
       end_seen <= stream_end;
       end_armed <= (end_armed | end_request) & ~end_fire;
@@ -364,11 +400,28 @@
 
       if (end_flush) begin
         pad_valid <= 1'b1;
-        pad_word <= fill_word;
       end else if (out_load && !head_half && end_pad) begin
         pad_valid <= 1'b0;
       end
     end
   end
 
+  // Keep the pad word
+  logic pad_clk;
+
+  msd_clock_gate u_pad_gate (
+    .clk         (core_clk),
+    .enable      (end_flush | ~core_rst_n_s),
+    .test_enable (scan_en),
+    .gated_clk   (pad_clk)
+  );
+
+  always_ff @(posedge pad_clk) begin
+    if (!core_rst_n_s) begin
+      pad_word <= 10'd0;
+    end else begin
+      pad_word <= fill_word;
+    end
+  end
+
 endmodule
diff -ru a/rtl/msd_gain.sv b/rtl/msd_gain.sv
--- a/rtl/msd_gain.sv
+++ b/rtl/msd_gain.sv
@@ -57,6 +57,7 @@
 
   logic signed [17:0] corr2_i;
   logic signed [17:0] corr2_q;
+  logic               correlation_clk;
 
   logic [12:0]        gain1_i;
   logic [12:0]        gain1_q;
@@ -121,19 +122,24 @@
   // Correlate with both pilot codes
   // A pilot of -2048 with a chip of -1 gives +2048, which does not fit in 12
   // bits, so the negation is widened before the sum.
-  always_ff @(posedge core_clk) begin
-    if (chip_valid) begin
-      if (chip_index == 5'd0) begin
-        corr1_i <= 18'($signed(derot_i));
-        corr1_q <= 18'($signed(derot_q));
-        corr2_i <= 18'($signed(derot_i));
-        corr2_q <= 18'($signed(derot_q));
-      end else begin
-        corr1_i <= $signed(corr1_i) + (chip_index[1] ? -18'($signed(derot_i)) : 18'($signed(derot_i)));
-        corr1_q <= $signed(corr1_q) + (chip_index[1] ? -18'($signed(derot_q)) : 18'($signed(derot_q)));
-        corr2_i <= corr2_i + (chip_index[0] ? -18'($signed(derot_i)) : 18'($signed(derot_i)));
-        corr2_q <= corr2_q + (chip_index[0] ? -18'($signed(derot_q)) : 18'($signed(derot_q)));
-      end
+  msd_clock_gate u_correlation_gate (
+    .clk         (core_clk),
+    .enable      (chip_valid),
+    .test_enable (scan_en),
+    .gated_clk   (correlation_clk)
+  );
+
+  always_ff @(posedge correlation_clk) begin
+    if (chip_index == 5'd0) begin
+      corr1_i <= 18'($signed(derot_i));
+      corr1_q <= 18'($signed(derot_q));
+      corr2_i <= 18'($signed(derot_i));
+      corr2_q <= 18'($signed(derot_q));
+    end else begin
+      corr1_i <= $signed(corr1_i) + (chip_index[1] ? -18'($signed(derot_i)) : 18'($signed(derot_i)));
+      corr1_q <= $signed(corr1_q) + (chip_index[1] ? -18'($signed(derot_q)) : 18'($signed(derot_q)));
+      corr2_i <= corr2_i + (chip_index[0] ? -18'($signed(derot_i)) : 18'($signed(derot_i)));
+      corr2_q <= corr2_q + (chip_index[0] ? -18'($signed(derot_q)) : 18'($signed(derot_q)));
     end
   end
 
diff -ru a/rtl/msd_input.sv b/rtl/msd_input.sv
--- a/rtl/msd_input.sv
+++ b/rtl/msd_input.sv
@@ -78,7 +78,8 @@
   logic        frame_pending;
   logic        frame_pending_next;
   logic [16:0] data_count;
-  logic [16:0] data_count_next;
+  logic        count_load;
+  logic        count_clk;
   logic [15:0] active_spacing;
 
   logic        block_start;
@@ -148,7 +149,6 @@
     chip_next = chip;
     synced_next = synced;
     frame_pending_next = frame_pending;
-    data_count_next = data_count;
 
     if (block_start) begin
       mode_next = MODE_BLOCK;
@@ -167,17 +167,11 @@
       mode_next = MODE_AFTER;
       synced_next = 1'b1;
       frame_pending_next = 1'b0;
-      data_count_next = 17'd0;
     end
 
     if (data_sample) begin
       mode_next = MODE_DATA;
     end
-
-    // Count data samples after a block, saturating above any spacing
-    if (data_sample & synced & ~data_count[16]) begin
-      data_count_next = data_count + 17'd1;
-    end
   end
 
   always_ff @(posedge core_clk) begin
@@ -186,13 +180,32 @@
       chip <= 5'd0;
       synced <= 1'b0;
       frame_pending <= 1'b0;
-      data_count <= 17'd0;
     end else begin
       mode <= mode_next;
       chip <= chip_next;
       synced <= synced_next;
       frame_pending <= frame_pending_next;
-      data_count <= data_count_next;
+    end
+  end
+
+  // Count data samples after a block, saturating above any spacing
+  // A block end and a data sample never meet, because one is a pilot and the other is not.
+  assign count_load = block_end | (data_sample & synced & ~data_count[16]);
+
+  msd_clock_gate u_count_gate (
+    .clk         (core_clk),
+    .enable      (count_load | ~core_rst_n_s),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (!core_rst_n_s) begin
+      data_count <= 17'd0;
+    end else if (block_end) begin
+      data_count <= 17'd0;
+    end else begin
+      data_count <= data_count + 17'd1;
     end
   end
 
diff -ru a/rtl/msd_lstore.sv b/rtl/msd_lstore.sv
--- a/rtl/msd_lstore.sv
+++ b/rtl/msd_lstore.sv
@@ -34,6 +34,8 @@
   logic       list_stored;
   logic       slot_taken;
   logic       slot_freed;
+  logic       write_list_clk;
+  logic       read_list_clk;
 
   assign write_pair = write_list[0];
   assign read_pair = read_list[0];
@@ -58,9 +60,7 @@
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n_s) begin
-      write_list <= 8'd0;
       write_phase <= 2'd0;
-      read_list <= 8'd0;
       read_phase <= 2'd0;
       free_slots <= 8'd128;
     end else begin
@@ -68,22 +68,45 @@
         write_phase <= write_phase + 2'd1;
       end
 
-      if (snap_ready) begin
-        write_list <= write_list + 8'd1;
-      end
-
       if (read_go) begin
         read_phase <= read_phase + 2'd1;
       end
 
-      if (slot_freed) begin
-        read_list <= read_list + 8'd1;
-      end
-
       free_slots <= free_slots - {7'd0, slot_taken} + {7'd0, slot_freed};
     end
   end
 
+  // Step the list numbers
+  msd_clock_gate u_write_list_gate (
+    .clk         (core_clk),
+    .enable      (snap_ready | ~core_rst_n_s),
+    .test_enable (scan_en),
+    .gated_clk   (write_list_clk)
+  );
+
+  always_ff @(posedge write_list_clk) begin
+    if (!core_rst_n_s) begin
+      write_list <= 8'd0;
+    end else begin
+      write_list <= write_list + 8'd1;
+    end
+  end
+
+  msd_clock_gate u_read_list_gate (
+    .clk         (core_clk),
+    .enable      (slot_freed | ~core_rst_n_s),
+    .test_enable (scan_en),
+    .gated_clk   (read_list_clk)
+  );
+
+  always_ff @(posedge read_list_clk) begin
+    if (!core_rst_n_s) begin
+      read_list <= 8'd0;
+    end else begin
+      read_list <= read_list + 8'd1;
+    end
+  end
+
   // Form the write words
   // Phase k writes entries 4k to 4k+3, the first two to the even memory of the pair.
   logic [31:0] phase_pair;
diff -ru a/rtl/msd_search.sv b/rtl/msd_search.sv
--- a/rtl/msd_search.sv
+++ b/rtl/msd_search.sv
@@ -246,6 +246,7 @@
   msd_search_limit u_limit (
     .core_clk     (core_clk),
     .core_rst_n_s (core_rst_n_s),
+    .scan_en      (scan_en),
     .load         (tbl_done),
     .load_set     (tbl_set),
     .radius       (tbl_radius),
diff -ru a/rtl/msd_search_limit.sv b/rtl/msd_search_limit.sv
--- a/rtl/msd_search_limit.sv
+++ b/rtl/msd_search_limit.sv
@@ -3,6 +3,7 @@
 module msd_search_limit (
   input  logic        core_clk,
   input  logic        core_rst_n_s,
+  input  logic        scan_en,
 
   // Radius of a set as it completes
   input  logic        load,
@@ -21,6 +22,8 @@
   logic [25:0] operand;
   logic [15:0] remainder;
   logic [12:0] root;
+  logic        step_clk;
+  logic        root_clk;
 
   logic [15:0] shifted;
   logic [15:0] trial;
@@ -36,27 +39,55 @@
   always_ff @(posedge core_clk) begin
     if (!core_rst_n_s) begin
       busy <= 1'b0;
-      step <= 4'd0;
       done <= 1'b0;
     end else begin
       done <= busy & (step == 4'd12);
       if (load) begin
         busy <= 1'b1;
-        step <= 4'd0;
       end else if (busy) begin
         busy <= (step != 4'd12);
-        step <= step + 4'd1;
       end
     end
   end
 
+  // Count the steps
+  msd_clock_gate u_step_gate (
+    .clk         (core_clk),
+    .enable      (load | busy | ~core_rst_n_s),
+    .test_enable (scan_en),
+    .gated_clk   (step_clk)
+  );
+
+  always_ff @(posedge step_clk) begin
+    if (!core_rst_n_s) begin
+      step <= 4'd0;
+    end else if (load) begin
+      step <= 4'd0;
+    end else begin
+      step <= step + 4'd1;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (load) begin
       target_set <= load_set;
+    end
+  end
+
+  // Shift the root in
+  msd_clock_gate u_root_gate (
+    .clk         (core_clk),
+    .enable      (load | busy),
+    .test_enable (scan_en),
+    .gated_clk   (root_clk)
+  );
+
+  always_ff @(posedge root_clk) begin
+    if (load) begin
       operand <= {1'b0, radius, 7'd0};
       remainder <= 16'd0;
       root <= 13'd0;
-    end else if (busy) begin
+    end else begin
       operand <= {operand[23:0], 2'b00};
       remainder <= fits ? shifted - trial : shifted;
       root <= {root[11:0], fits};
