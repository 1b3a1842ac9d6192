// Register file unit testbench

module regs_tb;

  localparam logic [7:0] CAPABILITY = 8'h00;
  localparam logic [7:0] COMMIT = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] RING_RATIO = 8'h10;
  localparam logic [7:0] LOOP_GAIN = 8'h14;
  localparam logic [7:0] PILOT_SPACING = 8'h18;
  localparam logic [7:0] INIT_RADIUS = 8'h1C;
  localparam logic [7:0] LLR_SCALE = 8'h20;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [7:0]  awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [7:0]  araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [11:0] cfg_ring_ratio;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [15:0] cfg_spacing;
  logic [17:0] cfg_radius;
  logic [7:0]  cfg_llr_scale;
  logic        cfg_commit_seq;
  logic        core_loaded_seq = 1'b0;
  logic [3:0]  core_status = 4'd0;
  logic [3:0]  status_clear;
  int          errors = 0;
  int          clear_pulses = 0;

  always #7 clk = ~clk;

  msd_regs #(
    .LANES (4)
  ) dut (
    .fabric_clk      (clk),
    .fabric_rst_n_s  (rst_n),
    .core_rst_n_s    (core_rst_n),
    .scan_en         (1'b0),
    .s_axil_awaddr   (awaddr),
    .s_axil_awvalid  (awvalid),
    .s_axil_awready  (awready),
    .s_axil_wdata    (wdata),
    .s_axil_wstrb    (wstrb),
    .s_axil_wvalid   (wvalid),
    .s_axil_wready   (wready),
    .s_axil_bresp    (bresp),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (bready),
    .s_axil_araddr   (araddr),
    .s_axil_arvalid  (arvalid),
    .s_axil_arready  (arready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (rresp),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (rready),
    .cfg_ring_ratio  (cfg_ring_ratio),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_spacing     (cfg_spacing),
    .cfg_radius      (cfg_radius),
    .cfg_llr_scale   (cfg_llr_scale),
    .cfg_commit_seq  (cfg_commit_seq),
    .core_loaded_seq (core_loaded_seq),
    .core_status     (core_status),
    .status_clear    (status_clear)
  );

  // Count clear pulses and their length
  always @(posedge clk) begin
    if (status_clear != 4'd0) begin
      clear_pulses <= clear_pulses + 1;
    end
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // Write with address and data offered in a chosen order
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, output logic [1:0] response);
    int cycles;

    @(negedge clk);
    awaddr = address;
    wdata = data;
    wstrb = strobe;

    if (order == 1) begin
      awvalid = 1'b1;
      repeat (3) begin
        @(negedge clk);
        check("awready before data", {31'd0, awready}, 32'd0);
      end
    end else if (order == 2) begin
      wvalid = 1'b1;
      repeat (3) begin
        @(negedge clk);
        check("wready before address", {31'd0, wready}, 32'd0);
      end
    end

    awvalid = 1'b1;
    wvalid = 1'b1;
    cycles = 0;

    while (!(awready && wready)) begin
      check("awready and wready together", {31'd0, awready}, {31'd0, wready});
      @(negedge clk);
      cycles++;

      if (cycles > 10) begin
        $error("write to %h not taken", address);
        break;
      end
    end

    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;

    while (!bvalid) begin
      @(negedge clk);
    end

    response = bresp;
    @(negedge clk);
    bready = 1'b0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk);
    araddr = address;
    arvalid = 1'b1;

    while (!arready) begin
      @(negedge clk);
    end

    @(negedge clk);
    arvalid = 1'b0;
    rready = 1'b1;

    while (!rvalid) begin
      @(negedge clk);
    end

    data = rdata;
    check("rresp", {30'd0, rresp}, 32'd0);
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;

    read(address, data);
    check($sformatf("read %h", address), data, expected);
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;

    write(address, data, strobe, 0, response);
    check($sformatf("bresp of write to %h", address), {30'd0, response}, {30'd0, expected});
  endtask

  // Let the core take the committed set
  task automatic core_load();
    @(negedge clk);
    core_loaded_seq = cfg_commit_seq;
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;

    repeat (cycles) begin
      @(negedge clk);
      check("awready in reset", {31'd0, awready}, 32'd0);
      check("wready in reset", {31'd0, wready}, 32'd0);
      check("bvalid in reset", {31'd0, bvalid}, 32'd0);
      check("arready in reset", {31'd0, arready}, 32'd0);
      check("rvalid in reset", {31'd0, rvalid}, 32'd0);
    end

    rst_n = 1'b1;
  endtask

  task automatic check_defaults();
    check("committed ring ratio", {20'd0, cfg_ring_ratio}, 32'd1437);
    check("committed kp", {28'd0, cfg_kp}, 32'd2);
    check("committed ki", {28'd0, cfg_ki}, 32'd14);
    check("committed spacing", {16'd0, cfg_spacing}, 32'd256);
    check("committed radius", {14'd0, cfg_radius}, 32'd262143);
    check("committed llr scale", {24'd0, cfg_llr_scale}, 32'd4);
  endtask

  logic [1:0]  response;
  logic [31:0] data;

  initial begin
    // Start with both resets, as at power-up
    // The core's copy of the commit sequence is unknown until the core has been reset.
    $display("regs_tb: power-up");
    core_rst_n = 1'b0;
    fabric_reset(4);
    core_rst_n = 1'b1;
    core_loaded_seq = cfg_commit_seq;

    // Reset with a transfer offered
    $display("regs_tb: reset");
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    fabric_reset(4);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    @(negedge clk);
    rready = 1'b1;
    @(negedge clk);
    rready = 1'b0;
    bready = 1'b1;
    @(negedge clk);
    bready = 1'b0;

    // Defaults and capability
    $display("regs_tb: defaults");
    check_defaults();
    expect_read(CAPABILITY, 32'h0000_0104);
    expect_read(STATUS, 32'h0000_0001);
    expect_read(RING_RATIO, 32'd1437);
    expect_read(LOOP_GAIN, 32'h0000_0E02);
    expect_read(PILOT_SPACING, 32'd256);
    expect_read(INIT_RADIUS, 32'd262143);
    expect_read(LLR_SCALE, 32'd4);
    expect_read(COMMIT, 32'd0);
    expect_read(8'h0C, 32'd0);
    expect_read(8'hFC, 32'd0);

    // Commit refused while pending
    $display("regs_tb: commit while pending");
    expect_write(RING_RATIO, 32'd1000, 4'hF, OKAY);
    expect_write(COMMIT, 32'd1, 4'hF, SLVERR);
    check("ring ratio after refused commit", {20'd0, cfg_ring_ratio}, 32'd1437);
    expect_read(STATUS, 32'h0000_0001);

    // Commit after the core load
    $display("regs_tb: commit");
    core_load();
    expect_read(STATUS, 32'h0000_0000);
    expect_write(COMMIT, 32'd0, 4'hF, OKAY);
    expect_write(COMMIT, 32'd1, 4'hE, OKAY);
    expect_read(STATUS, 32'h0000_0000);
    expect_write(COMMIT, 32'd1, 4'h1, OKAY);
    check("ring ratio after commit", {20'd0, cfg_ring_ratio}, 32'd1000);
    expect_read(STATUS, 32'h0000_0001);
    expect_write(RING_RATIO, 32'd1200, 4'hF, OKAY);
    check("committed set keeps its value", {20'd0, cfg_ring_ratio}, 32'd1000);
    core_load();

    // Write strobes and unlisted bits
    $display("regs_tb: strobes");
    expect_write(PILOT_SPACING, 32'hABCD_1234, 4'b0001, OKAY);
    expect_read(PILOT_SPACING, 32'h0000_0134);
    expect_write(PILOT_SPACING, 32'hABCD_5678, 4'b0010, OKAY);
    expect_read(PILOT_SPACING, 32'h0000_5634);
    expect_write(INIT_RADIUS, 32'h0001_2345, 4'hF, OKAY);
    expect_read(INIT_RADIUS, 32'h0001_2345);
    expect_write(INIT_RADIUS, 32'hFFFF_FFFF, 4'b0100, OKAY);
    expect_read(INIT_RADIUS, 32'h0003_2345);
    expect_write(LOOP_GAIN, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(LOOP_GAIN, 32'h0000_0F0F);
    expect_write(LLR_SCALE, 32'h0000_0180, 4'hF, OKAY);
    expect_read(LLR_SCALE, 32'h0000_0080);
    expect_write(CAPABILITY, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(CAPABILITY, 32'h0000_0104);
    expect_write(8'h40, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(8'h40, 32'd0);

    // Address and data in either order
    $display("regs_tb: write orders");
    write(RING_RATIO, 32'd111, 4'hF, 1, response);
    check("bresp address first", {30'd0, response}, 32'd0);
    expect_read(RING_RATIO, 32'd111);
    write(RING_RATIO, 32'd222, 4'hF, 2, response);
    check("bresp data first", {30'd0, response}, 32'd0);
    expect_read(RING_RATIO, 32'd222);

    // No second write while a response waits
    $display("regs_tb: response waits");
    @(negedge clk);
    awaddr = RING_RATIO;
    wdata = 32'd333;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;

    while (!awready) begin
      @(negedge clk);
    end

    @(negedge clk);
    wdata = 32'd444;

    repeat (4) begin
      @(negedge clk);
      check("awready while bvalid", {31'd0, awready}, 32'd0);
      check("bvalid held", {31'd0, bvalid}, 32'd1);
    end

    bready = 1'b1;

    while (!awready) begin
      @(negedge clk);
    end

    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    @(negedge clk);
    @(negedge clk);
    bready = 1'b0;
    expect_read(RING_RATIO, 32'd444);

    // Read and write of one address in one cycle
    $display("regs_tb: read during write");
    @(negedge clk);
    awaddr = LLR_SCALE;
    wdata = 32'd99;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;

    while (!awready) begin
      @(negedge clk);
    end

    araddr = LLR_SCALE;
    arvalid = 1'b1;
    check("arready in the write cycle", {31'd0, arready}, 32'd1);
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    check("read returns the old value", rdata, 32'h0000_0080);
    check("rvalid", {31'd0, rvalid}, 32'd1);
    check("arready while rvalid", {31'd0, arready}, 32'd0);
    rready = 1'b1;
    bready = 1'b1;
    @(negedge clk);
    rready = 1'b0;
    bready = 1'b0;
    expect_read(LLR_SCALE, 32'd99);

    // Status bits and clear pulses
    $display("regs_tb: status");
    core_status = 4'b1010;
    expect_read(STATUS, 32'h0000_0A00);
    clear_pulses = 0;
    expect_write(STATUS, 32'h0000_0200, 4'b0001, OKAY);
    check("no clear without the strobe", clear_pulses, 0);

    @(negedge clk);
    awaddr = STATUS;
    wdata = 32'h0000_0200;
    wstrb = 4'b0010;
    awvalid = 1'b1;
    wvalid = 1'b1;

    while (!awready) begin
      @(negedge clk);
    end

    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    check("clear pulse", {28'd0, status_clear}, 32'h2);
    @(negedge clk);
    check("clear pulse lasts one cycle", {28'd0, status_clear}, 32'h0);
    bready = 1'b1;
    @(negedge clk);
    bready = 1'b0;
    check("one clear pulse", clear_pulses, 1);
    core_status = 4'b1000;
    expect_read(STATUS, 32'h0000_0800);

    // Fabric reset during a write
    $display("regs_tb: reset during a write");
    @(negedge clk);
    awaddr = RING_RATIO;
    wdata = 32'd555;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    fabric_reset(4);
    awvalid = 1'b0;
    wvalid = 1'b0;
    check_defaults();
    expect_read(RING_RATIO, 32'd1437);
    expect_read(STATUS, 32'h0000_0801);
    check("pending after reset", {31'd0, cfg_commit_seq != core_loaded_seq}, 32'd1);
    core_load();
    expect_read(STATUS, 32'h0000_0800);

    // Both resets together, the core reset ending first
    $display("regs_tb: both resets");
    expect_write(INIT_RADIUS, 32'd77, 4'hF, OKAY);
    expect_write(COMMIT, 32'd1, 4'hF, OKAY);
    @(negedge clk);
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    core_rst_n = 1'b1;
    core_loaded_seq = cfg_commit_seq;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    check_defaults();
    expect_read(STATUS, 32'h0000_0800);

    // Core reset inside a fabric reset
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    core_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    core_rst_n = 1'b1;
    core_loaded_seq = cfg_commit_seq;
    expect_read(STATUS, 32'h0000_0800);

    // Access in the first cycle after reset
    $display("regs_tb: first cycle after reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    araddr = CAPABILITY;
    arvalid = 1'b1;
    #1;
    check("arready in the first cycle", {31'd0, arready}, 32'd1);
    @(negedge clk);
    arvalid = 1'b0;
    check("read in the first cycle", rdata, 32'h0000_0104);
    rready = 1'b1;
    @(negedge clk);
    rready = 1'b0;

    if (errors == 0) begin
      $display("regs_tb: PASS");
    end else begin
      $display("regs_tb: FAIL with %0d errors", errors);
    end

    $finish;
  end

endmodule
