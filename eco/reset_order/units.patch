diff -ru a/tests/units/front_tb.sv b/tests/units/front_tb.sv
--- a/tests/units/front_tb.sv
+++ b/tests/units/front_tb.sv
@@ -24,6 +24,7 @@
   logic [7:0]  cfg_llr_scale;
   logic        cfg_commit_seq = 1'b0;
   logic        core_loaded_seq;
+  logic        core_unused;
   logic [3:0]  core_status;
   logic [3:0]  status_clear = 4'd0;
 
@@ -81,6 +82,7 @@
   msd_input u_input (
     .core_clk          (core_clk),
     .core_rst_n_s      (core_rst_n_s),
+    .fabric_rst_n_s    (1'b1),
     .scan_en           (scan_en),
     .s_axis_tdata      (s_axis_tdata),
     .s_axis_tvalid     (s_axis_tvalid),
@@ -93,6 +95,7 @@
     .cfg_llr_scale     (cfg_llr_scale),
     .cfg_commit_seq    (cfg_commit_seq),
     .core_loaded_seq   (core_loaded_seq),
+    .core_unused       (core_unused),
     .core_status       (core_status),
     .status_clear      (status_clear),
     .active_ring_ratio (active_ring_ratio),
diff -ru a/tests/units/regs_tb.sv b/tests/units/regs_tb.sv
--- a/tests/units/regs_tb.sv
+++ b/tests/units/regs_tb.sv
@@ -42,6 +42,7 @@
   logic [7:0]  cfg_llr_scale;
   logic        cfg_commit_seq;
   logic        core_loaded_seq = 1'b0;
+  logic        core_unused = 1'b0;
   logic [3:0]  core_status = 4'd0;
   logic [3:0]  status_clear;
   logic        stream_end;
@@ -85,6 +86,7 @@
     .cfg_llr_scale   (cfg_llr_scale),
     .cfg_commit_seq  (cfg_commit_seq),
     .core_loaded_seq (core_loaded_seq),
+    .core_unused     (core_unused),
     .core_status     (core_status),
     .status_clear    (status_clear),
     .stream_end      (stream_end),
@@ -501,6 +503,14 @@
     core_load();
     expect_read(STATUS, 32'h0000_0800);
 
+    // Fabric reset while the core has used nothing since its own reset
+    $display("regs_tb: fabric reset after a core reset, before a data sample");
+    core_unused = 1'b1;
+    fabric_reset(4);
+    check_defaults();
+    expect_read(STATUS, 32'h0000_0800);
+    core_unused = 1'b0;
+
     // Both resets together, the core reset ending first
     $display("regs_tb: both resets");
     expect_write(INIT_RADIUS, 32'd77, 4'hF, OKAY);
