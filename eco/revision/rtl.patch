diff -ru a/model/msd_model.py b/model/msd_model.py
--- a/model/msd_model.py
+++ b/model/msd_model.py
@@ -33,6 +33,7 @@
 DEFAULTS = {RING_RATIO: 1437, LOOP_GAIN: 0x0E02, PILOT_SPACING: 256,
             INIT_RADIUS: MSAT, LLR_SCALE: 4}
 VERSION = 1
+REVISION = 3
 
 # Sticky status bits, STATUS[11:8]
 FLAG_MISPLACED = 1
@@ -284,7 +285,7 @@
     def read(self, address):
         address &= 0xFC
         if address == CAPABILITY:
-            return (VERSION << 8) | self.lanes
+            return (VERSION << 8) | (REVISION << 4) | self.lanes
         if address == STATUS:
             return (self.status << 8) | int(self.pending)
         return self.staging.get(address, 0)
diff -ru a/rtl/msd_pkg.sv b/rtl/msd_pkg.sv
--- a/rtl/msd_pkg.sv
+++ b/rtl/msd_pkg.sv
@@ -8,6 +8,9 @@
   // Register file version
   localparam logic [7:0] VERSION = 8'd1;
 
+  // Release revision
+  localparam logic [3:0] REVISION = 4'd3;
+
   // Register defaults
   localparam logic [11:0] RING_RATIO_DEFAULT = 12'd1437;
   localparam logic [3:0] KP_DEFAULT = 4'd2;
diff -ru a/rtl/msd_regs.sv b/rtl/msd_regs.sv
--- a/rtl/msd_regs.sv
+++ b/rtl/msd_regs.sv
@@ -251,7 +251,7 @@
 
   always_comb begin
     case (s_axil_araddr[7:2])
-      CAPABILITY: read_data = {2'd0, VERSION, 4'd0, 4'(LANES)};
+      CAPABILITY: read_data = {2'd0, VERSION, REVISION, 4'(LANES)};
       STATUS: read_data = {6'd0, core_status, 6'd0, end_armed, commit_pending};
       RING_RATIO: read_data = stage_out[0][17:0];
       LOOP_GAIN: read_data = stage_out[1][17:0];
