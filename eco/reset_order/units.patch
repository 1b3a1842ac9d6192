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
diff -ruN a/tests/units/commit_edges_tb.sv b/tests/units/commit_edges_tb.sv
--- /dev/null
+++ b/tests/units/commit_edges_tb.sv
@@ -0,0 +1,267 @@
+// Frame-start load against a fabric reset, register file and input stage together
+
+module commit_edges_tb;
+
+  import msd_pkg::*;
+
+  localparam logic [7:0] COMMIT = 8'h04;
+  localparam logic [7:0] RING_RATIO = 8'h10;
+  localparam logic [7:0] LOOP_GAIN = 8'h14;
+  localparam logic [7:0] PILOT_SPACING = 8'h18;
+  localparam logic [7:0] INIT_RADIUS = 8'h1C;
+  localparam logic [7:0] LLR_SCALE = 8'h20;
+
+  // Set X differs from the defaults in every field
+  localparam logic [11:0] X_RING_RATIO = 12'd1300;
+  localparam logic [3:0]  X_KP = 4'd3;
+  localparam logic [3:0]  X_KI = 4'd15;
+  localparam logic [15:0] X_SPACING = 16'd200;
+  localparam logic [17:0] X_RADIUS = 18'd1000;
+  localparam logic [7:0]  X_LLR_SCALE = 8'd6;
+
+  logic        core_clk = 1'b0;
+  logic        fabric_clk = 1'b0;
+  int          core_edge = 0;
+  logic        core_rst_n_s = 1'b0;
+  logic        fabric_rst_n_s = 1'b0;
+
+  logic [7:0]  awaddr = '0;
+  logic        awvalid = 1'b0;
+  logic        awready;
+  logic [31:0] wdata = '0;
+  logic        wvalid = 1'b0;
+  logic        wready;
+  logic [1:0]  bresp;
+  logic        bvalid;
+  logic        arready;
+  logic [31:0] rdata;
+  logic [1:0]  rresp;
+  logic        rvalid;
+
+  logic [31:0] s_axis_tdata = '0;
+  logic        s_axis_tvalid = 1'b0;
+  logic        s_axis_tready;
+
+  logic [11:0] cfg_ring_ratio;
+  logic [3:0]  cfg_kp;
+  logic [3:0]  cfg_ki;
+  logic [15:0] cfg_spacing;
+  logic [17:0] cfg_radius;
+  logic [7:0]  cfg_llr_scale;
+  logic        cfg_commit_seq;
+  logic        core_loaded_seq;
+  logic        core_unused;
+  logic [3:0]  core_status;
+  logic [3:0]  status_clear;
+  logic        stream_end;
+  logic        end_armed;
+  logic [11:0] active_ring_ratio;
+  logic [3:0]  active_kp;
+  logic [3:0]  active_ki;
+  logic [17:0] active_radius;
+  logic [7:0]  active_llr_scale;
+  int          errors = 0;
+  int          trials = 0;
+
+  // Clocks
+  // fabric_clk rises on the even core_clk edges, in the same time step.
+  always begin
+    #4;
+    core_clk = 1'b1;
+    fabric_clk = ~core_edge[0];
+    #4;
+    core_clk = 1'b0;
+    core_edge = core_edge + 1;
+  end
+
+  msd_regs #(
+    .LANES (4)
+  ) u_regs (
+    .fabric_clk      (fabric_clk),
+    .fabric_rst_n_s  (fabric_rst_n_s),
+    .core_rst_n_s    (core_rst_n_s),
+    .scan_en         (1'b0),
+    .s_axil_awaddr   (awaddr),
+    .s_axil_awvalid  (awvalid),
+    .s_axil_awready  (awready),
+    .s_axil_wdata    (wdata),
+    .s_axil_wstrb    (4'hF),
+    .s_axil_wvalid   (wvalid),
+    .s_axil_wready   (wready),
+    .s_axil_bresp    (bresp),
+    .s_axil_bvalid   (bvalid),
+    .s_axil_bready   (1'b1),
+    .s_axil_araddr   (8'd0),
+    .s_axil_arvalid  (1'b0),
+    .s_axil_arready  (arready),
+    .s_axil_rdata    (rdata),
+    .s_axil_rresp    (rresp),
+    .s_axil_rvalid   (rvalid),
+    .s_axil_rready   (1'b1),
+    .cfg_ring_ratio  (cfg_ring_ratio),
+    .cfg_kp          (cfg_kp),
+    .cfg_ki          (cfg_ki),
+    .cfg_spacing     (cfg_spacing),
+    .cfg_radius      (cfg_radius),
+    .cfg_llr_scale   (cfg_llr_scale),
+    .cfg_commit_seq  (cfg_commit_seq),
+    .core_loaded_seq (core_loaded_seq),
+    .core_unused     (core_unused),
+    .core_status     (core_status),
+    .status_clear    (status_clear),
+    .stream_end      (stream_end),
+    .end_armed       (end_armed)
+  );
+
+  /* verilator lint_off PINCONNECTEMPTY */
+  msd_input u_input (
+    .core_clk          (core_clk),
+    .core_rst_n_s      (core_rst_n_s),
+    .fabric_rst_n_s    (fabric_rst_n_s),
+    .scan_en           (1'b0),
+    .s_axis_tdata      (s_axis_tdata),
+    .s_axis_tvalid     (s_axis_tvalid),
+    .s_axis_tready     (s_axis_tready),
+    .cfg_ring_ratio    (cfg_ring_ratio),
+    .cfg_kp            (cfg_kp),
+    .cfg_ki            (cfg_ki),
+    .cfg_spacing       (cfg_spacing),
+    .cfg_radius        (cfg_radius),
+    .cfg_llr_scale     (cfg_llr_scale),
+    .cfg_commit_seq    (cfg_commit_seq),
+    .core_loaded_seq   (core_loaded_seq),
+    .core_unused       (core_unused),
+    .core_status       (core_status),
+    .status_clear      (status_clear),
+    .active_ring_ratio (active_ring_ratio),
+    .active_kp         (active_kp),
+    .active_ki         (active_ki),
+    .active_radius     (active_radius),
+    .active_llr_scale  (active_llr_scale),
+    .ebuf_free         (11'd1000),
+    .block_release     (1'b1),
+    .sample_accept     (),
+    .sample_valid      (),
+    .sample_i          (),
+    .sample_q          (),
+    .sample_buffer     (),
+    .sample_chip       (),
+    .sample_chip_index (),
+    .sample_block_end  (),
+    .sample_frame      (),
+    .port_busy         ()
+  );
+  /* verilator lint_on PINCONNECTEMPTY */
+
+  function automatic void check(input string what, input int got, input int expected);
+    if (got != expected) begin
+      $display("FAIL %s: got %0d, expected %0d", what, got, expected);
+      errors++;
+    end
+  endfunction
+
+  // Wait until just after a rising core_clk edge
+  task automatic after_edge();
+    @(posedge core_clk);
+    #1;
+  endtask
+
+  task automatic until_edge(input int edge_number);
+    while (core_edge < edge_number) after_edge();
+  endtask
+
+  // Write a register, taken on a fabric_clk edge
+  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
+    while (core_edge[0] != 1'b0) after_edge();
+    awaddr = address;
+    wdata = data;
+    awvalid = 1'b1;
+    wvalid = 1'b1;
+    do after_edge(); while (!(awready && wready));
+    after_edge();
+    awvalid = 1'b0;
+    wvalid = 1'b0;
+    repeat (4) after_edge();
+  endtask
+
+  // Offer a sample so that it is accepted on the given core_clk edge
+  task automatic send_on(input int edge_number, input bit pilot, input bit frame);
+    until_edge(edge_number - 1);
+    s_axis_tdata = {6'd0, frame, pilot, 24'h012345};
+    s_axis_tvalid = 1'b1;
+    @(posedge core_clk);
+    if (!s_axis_tready || core_edge != edge_number) begin
+      $display("FAIL sample not accepted on edge %0d", edge_number);
+      errors++;
+    end
+    #1;
+    s_axis_tvalid = 1'b0;
+  endtask
+
+  task automatic expect_set(input string what, input bit defaults);
+    check({what, ": ring ratio"}, active_ring_ratio, defaults ? RING_RATIO_DEFAULT : X_RING_RATIO);
+    check({what, ": kp"}, active_kp, defaults ? KP_DEFAULT : X_KP);
+    check({what, ": ki"}, active_ki, defaults ? KI_DEFAULT : X_KI);
+    check({what, ": radius"}, active_radius, defaults ? RADIUS_DEFAULT : X_RADIUS);
+    check({what, ": LLR scale"}, active_llr_scale, defaults ? LLR_SCALE_DEFAULT : X_LLR_SCALE);
+  endtask
+
+  // One trial: both resets, X committed and loaded, then a frame start whose load falls on
+  // edge load_edge against a fabric reset that takes effect on edge start and ends on edge start + 8
+  task automatic trial(input int load_offset);
+    int start;
+    int load_edge;
+    string name;
+    trials++;
+    $sformat(name, "frame-start load on F%s%0d", load_offset < 0 ? "" : "+", load_offset);
+    core_rst_n_s = 1'b0;
+    fabric_rst_n_s = 1'b0;
+    repeat (12) after_edge();
+    while (core_edge[0] != 1'b0) after_edge();
+    core_rst_n_s = 1'b1;
+    fabric_rst_n_s = 1'b1;
+    repeat (4) after_edge();
+    write_register(RING_RATIO, {20'd0, X_RING_RATIO});
+    write_register(LOOP_GAIN, {20'd0, X_KI, 4'd0, X_KP});
+    write_register(PILOT_SPACING, {16'd0, X_SPACING});
+    write_register(INIT_RADIUS, {14'd0, X_RADIUS});
+    write_register(LLR_SCALE, {24'd0, X_LLR_SCALE});
+    write_register(COMMIT, 32'd1);
+    send_on(core_edge + 2, 1'b0, 1'b0);
+    send_on(core_edge + 2, 1'b1, 1'b1);
+    send_on(core_edge + 2, 1'b0, 1'b0);
+    repeat (4) after_edge();
+    expect_set({name, ", X loaded"}, 1'b0);
+    check({name, ", X loaded: COMMIT_PENDING"}, cfg_commit_seq != core_loaded_seq, 0);
+
+    // Fabric reset from edge start (even) to edge start + 8, and the frame's first pilot
+    start = core_edge + 6 + (core_edge % 2);
+    load_edge = start + load_offset;
+    fork
+      begin
+        until_edge(start);
+        fabric_rst_n_s = 1'b0;
+        until_edge(start + 8);
+        fabric_rst_n_s = 1'b1;
+      end
+      send_on(load_edge - 1, 1'b1, 1'b1);
+    join
+    repeat (12) after_edge();
+    expect_set(name, load_offset > 0);
+    check({name, ": COMMIT_PENDING after the reset"}, cfg_commit_seq != core_loaded_seq, load_offset < 8 ? 1 : 0);
+  endtask
+
+  initial begin
+    $display("commit_edges_tb: frame-start loads from F-2 to E+2, F the edge on which the fabric reset takes effect and E = F+8 the one on which it ends");
+    for (int offset = -2; offset <= 10; offset++) begin
+      trial(offset);
+    end
+    if (errors == 0) begin
+      $display("commit_edges_tb: PASS, %0d trials", trials);
+    end else begin
+      $display("commit_edges_tb: FAIL with %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
