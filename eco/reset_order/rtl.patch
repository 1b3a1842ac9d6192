diff -ru a/rtl/msd_input.sv b/rtl/msd_input.sv
--- a/rtl/msd_input.sv
+++ b/rtl/msd_input.sv
@@ -3,6 +3,7 @@
 module msd_input (
   input  logic        core_clk,
   input  logic        core_rst_n_s,
+  input  logic        fabric_rst_n_s,
   input  logic        scan_en,
 
   // Sample port
@@ -22,6 +23,7 @@
   input  logic [7:0]  cfg_llr_scale,
   input  logic        cfg_commit_seq,
   output logic        core_loaded_seq,
+  output logic        core_unused,
   output logic [3:0]  core_status,
   input  logic [3:0]  status_clear,
 
@@ -51,6 +53,8 @@
   output logic        port_busy
 );
 
+  import msd_pkg::*;
+
   typedef enum logic [1:0] {
     MODE_SYNC,
     MODE_DATA,
@@ -233,12 +237,16 @@
 
   // Load the active set
   // The set follows the committed one during a core reset, in the first cycle
-  // after it, and at the first pilot of a frame.
+  // after it, and at the first pilot of a frame. It also follows it while a
+  // fabric reset is in effect and the input stage still waits for its first
+  // data sample after a core reset. Nothing has used the set then, so the two
+  // resets count as a pair and the core takes the defaults.
   always_ff @(posedge core_clk) begin
     first_after_reset <= ~core_rst_n_s;
   end
 
-  assign active_load = frame_load | first_after_reset | ~core_rst_n_s;
+  assign core_unused = mode == MODE_SYNC;
+  assign active_load = frame_load | first_after_reset | ~core_rst_n_s | (core_unused & ~fabric_rst_n_s);
 
   msd_clock_gate u_active_gate (
     .clk         (core_clk),
@@ -247,13 +255,16 @@
     .gated_clk   (active_clk)
   );
 
+  // Take the defaults while a fabric reset is in effect
+  // The register file writes them only on the reset's first fabric_clk edge, one
+  // core_clk edge after the core sees the reset.
   always_ff @(posedge active_clk) begin
-    active_ring_ratio <= cfg_ring_ratio;
-    active_kp <= cfg_kp;
-    active_ki <= cfg_ki;
-    active_spacing <= cfg_spacing;
-    active_radius <= cfg_radius;
-    active_llr_scale <= cfg_llr_scale;
+    active_ring_ratio <= fabric_rst_n_s ? cfg_ring_ratio : RING_RATIO_DEFAULT;
+    active_kp <= fabric_rst_n_s ? cfg_kp : KP_DEFAULT;
+    active_ki <= fabric_rst_n_s ? cfg_ki : KI_DEFAULT;
+    active_spacing <= fabric_rst_n_s ? cfg_spacing : SPACING_DEFAULT;
+    active_radius <= fabric_rst_n_s ? cfg_radius : RADIUS_DEFAULT;
+    active_llr_scale <= fabric_rst_n_s ? cfg_llr_scale : LLR_SCALE_DEFAULT;
     core_loaded_seq <= cfg_commit_seq;
   end
 
diff -ru a/rtl/msd_regs.sv b/rtl/msd_regs.sv
--- a/rtl/msd_regs.sv
+++ b/rtl/msd_regs.sv
@@ -36,6 +36,7 @@
   output logic [7:0]  cfg_llr_scale,
   output logic        cfg_commit_seq,
   input  logic        core_loaded_seq,
+  input  logic        core_unused,
   input  logic [3:0]  core_status,
   output logic [3:0]  status_clear,
   output logic        stream_end,
@@ -199,16 +200,17 @@
 
   // Step the commit sequence
   // A fabric reset keeps it unequal to the core's copy, so that pending is set and the defaults load at
-  // the next frame start. When the core is reset too, it is held instead, and the core's load clears pending.
+  // the next frame start. When the core is reset too, or has used nothing since its own reset, it is
+  // held instead, and the core's load of the defaults clears pending.
   logic core_reset_seen;
 
   always_ff @(posedge fabric_clk) begin
     if (!fabric_rst_n_s) begin
-      core_reset_seen <= core_reset_seen | ~core_rst_n_s;
+      core_reset_seen <= core_reset_seen | ~core_rst_n_s | core_unused;
 
       if (!core_rst_n_s) begin
         cfg_commit_seq <= 1'b0;
-      end else if (!core_reset_seen) begin
+      end else if (!core_reset_seen && !core_unused) begin
         cfg_commit_seq <= ~core_loaded_seq;
       end
     end else begin
diff -ru a/rtl/spume_msd.sv b/rtl/spume_msd.sv
--- a/rtl/spume_msd.sv
+++ b/rtl/spume_msd.sv
@@ -72,6 +72,7 @@
   logic [7:0]  cfg_llr_scale;
   logic        cfg_commit_seq;
   logic        core_loaded_seq;
+  logic        core_unused;
   logic [3:0]  core_status;
   logic [3:0]  status_clear;
   logic        stream_end;
@@ -109,6 +110,7 @@
     .cfg_llr_scale   (cfg_llr_scale),
     .cfg_commit_seq  (cfg_commit_seq),
     .core_loaded_seq (core_loaded_seq),
+    .core_unused     (core_unused),
     .core_status     (core_status),
     .status_clear    (status_clear),
     .stream_end      (stream_end),
@@ -137,6 +139,7 @@
   msd_input u_input (
     .core_clk          (core_clk),
     .core_rst_n_s      (core_rst_n_s),
+    .fabric_rst_n_s    (fabric_rst_n_s),
     .scan_en           (scan_en),
     .s_axis_tdata      (s_axis_tdata),
     .s_axis_tvalid     (s_axis_tvalid),
@@ -149,6 +152,7 @@
     .cfg_llr_scale     (cfg_llr_scale),
     .cfg_commit_seq    (cfg_commit_seq),
     .core_loaded_seq   (core_loaded_seq),
+    .core_unused       (core_unused),
     .core_status       (core_status),
     .status_clear      (status_clear),
     .active_ring_ratio (active_ring_ratio),
