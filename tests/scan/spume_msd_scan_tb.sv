// Scan shift through every chain

`timescale 1ns/1ps

module spume_msd_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 2048;
  localparam int MARGIN = 16;
  localparam int MIN_OVERLAP = 8;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  logic [31:0] s_axis_tdata;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;

  int length [CHAINS];
  bit sent [CHAINS][MAX_LENGTH];
  logic seen [CHAINS][MAX_LENGTH];
  logic [31:0] pattern = 32'hace1_2b3d;
  int cycles = 0;
  int errors = 0;

  spume_msd dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .s_axis_tdata(32'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .s_axil_awaddr(8'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(8'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at 40 ns from one process
  // Both clocks change before the process waits again, so every flop of either domain
  // samples its input before any flop switches.
  initial begin
    forever begin
      #20;
      core_clk = 1'b1;
      fabric_clk = 1'b1;
      #20;
      core_clk = 1'b0;
      fabric_clk = 1'b0;
    end
  end

  // Advance the pattern by one step of a 32-bit LFSR
  function automatic logic [31:0] next_pattern(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Find the delay that matches every bit a chain gave back
  function automatic int measured_delay(int chain);
    for (int delay = 1; delay <= cycles - MIN_OVERLAP; delay++) begin
      bit match = 1'b1;
      for (int n = delay; n < cycles && match; n++) begin
        if (seen[chain][n] !== sent[chain][n - delay]) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int chain_errors;
    int first_error;
    int delay;

    // Read the chain lengths of the stitch
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])) begin
        $display("scan: no length given for chain %0d", chain);
        $error("missing chain length");
        $display("SCAN FAIL");
        $finish;
      end
      $display("scan: chain %0d holds %0d flops", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest + MARGIN > MAX_LENGTH) begin
      $error("chain of %0d flops is longer than the bench holds", longest);
      $display("SCAN FAIL");
      $finish;
    end
    $display("scan: shifting %0d cycles", longest + MARGIN);

    // Release the resets in test mode
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // Shift the pattern and record both ends
    // Inputs change at the falling edge, so the bit driven there is captured by the
    // first flop at the next rising edge and reaches scan_out after one cycle a flop.
    for (int n = 0; n < longest + MARGIN; n++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][n] = scan_out[chain];
        pattern = next_pattern(pattern);
        sent[chain][n] = pattern[0];
        scan_in[chain] = pattern[0];
      end
      cycles = n + 1;
      if (cycles % 200 == 0) $display("scan: %0d cycles shifted", cycles);
    end

    // Compare each output with its input one chain length earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors = 0;
      first_error = -1;
      for (int n = length[chain]; n < cycles; n++) begin
        if (seen[chain][n] !== sent[chain][n - length[chain]]) begin
          chain_errors++;
          if (first_error < 0) first_error = n;
        end
      end
      if (chain_errors == 0) begin
        $display("scan: chain %0d passes, %0d bits out after %0d cycles", chain, cycles - length[chain], length[chain]);
      end else begin
        errors++;
        delay = measured_delay(chain);
      $display("scan: chain %0d fails, %0d of %0d bits wrong from cycle %0d, expected delay %0d, %s",
               chain, chain_errors, cycles - length[chain], first_error, length[chain],
               delay < 0 ? "no delay matches" : $sformatf("delay %0d matches", delay));
      end
    end

    // Report the result
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
