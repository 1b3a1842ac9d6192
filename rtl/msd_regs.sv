// Register file

module msd_regs #(
  parameter int LANES = 4
) (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n_s,
  input  logic        core_rst_n_s,
  input  logic        scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [11:0] cfg_ring_ratio,
  output logic [3:0]  cfg_kp,
  output logic [3:0]  cfg_ki,
  output logic [15:0] cfg_spacing,
  output logic [17:0] cfg_radius,
  output logic [7:0]  cfg_llr_scale,
  output logic        cfg_commit_seq,
  input  logic        core_loaded_seq,
  input  logic [3:0]  core_status,
  output logic [3:0]  status_clear
);

  import msd_pkg::*;

  // Addresses
  localparam logic [5:0] CAPABILITY = 6'h00;
  localparam logic [5:0] COMMIT = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] RING_RATIO = 6'h04;
  localparam logic [5:0] LOOP_GAIN = 6'h05;
  localparam logic [5:0] PILOT_SPACING = 6'h06;
  localparam logic [5:0] INIT_RADIUS = 6'h07;
  localparam logic [5:0] LLR_SCALE = 6'h08;

  // Answer OKAY, or SLVERR through bit 1
  localparam logic [1:0] OKAY = 2'b00;

  // Take a write
  // Both ready outputs rise together, one cycle after address and data are both offered.
  logic        write_accept;
  logic        write_take;
  logic        response_valid;
  logic        response_error;
  logic        read_valid;
  logic [5:0]  write_word;
  logic [31:0] write_mask;

  assign write_take = write_accept;
  assign write_word = s_axil_awaddr[7:2];

  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign write_mask[b * 8 +: 8] = {8{s_axil_wstrb[b]}};
  end

  // Hold every handshake output low while the reset is in effect
  assign s_axil_awready = write_accept & fabric_rst_n_s;
  assign s_axil_wready = write_accept & fabric_rst_n_s;
  assign s_axil_bvalid = response_valid & fabric_rst_n_s;
  assign s_axil_arready = ~read_valid & fabric_rst_n_s;
  assign s_axil_rvalid = read_valid & fabric_rst_n_s;
  assign s_axil_rresp = OKAY;
  assign s_axil_bresp = {response_error, 1'b0};

  // Decode the commit
  logic commit_pending;
  logic commit_write;
  logic commit_take;

  assign commit_pending = cfg_commit_seq != core_loaded_seq;
  assign commit_write = write_take & (write_word == COMMIT) & s_axil_wstrb[0] & s_axil_wdata[0];
  assign commit_take = commit_write & ~commit_pending;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n_s) begin
      write_accept <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else begin
      write_accept <= s_axil_awvalid & s_axil_wvalid & ~write_accept & ~response_valid;

      if (write_take) begin
        response_valid <= 1'b1;
        response_error <= commit_write & commit_pending;
      end else if (s_axil_bready) begin
        response_valid <= 1'b0;
      end
    end
  end

  // Hold the staging registers
  logic [11:0] stage_ring_ratio;
  logic [3:0]  stage_kp;
  logic [3:0]  stage_ki;
  logic [15:0] stage_spacing;
  logic [17:0] stage_radius;
  logic [7:0]  stage_llr_scale;
  logic [31:0] stage_out [5];
  logic [31:0] stage_default [5];
  logic [31:0] stage_in [5];
  logic [4:0]  stage_load;
  logic [4:0]  stage_clk;

  assign stage_out[0] = {20'd0, stage_ring_ratio};
  assign stage_out[1] = {20'd0, stage_ki, 4'd0, stage_kp};
  assign stage_out[2] = {16'd0, stage_spacing};
  assign stage_out[3] = {14'd0, stage_radius};
  assign stage_out[4] = {24'd0, stage_llr_scale};

  assign stage_default[0] = {20'd0, RING_RATIO_DEFAULT};
  assign stage_default[1] = {20'd0, KI_DEFAULT, 4'd0, KP_DEFAULT};
  assign stage_default[2] = {16'd0, SPACING_DEFAULT};
  assign stage_default[3] = {14'd0, RADIUS_DEFAULT};
  assign stage_default[4] = {24'd0, LLR_SCALE_DEFAULT};

  for (genvar r = 0; r < 5; r++) begin : g_stage
    assign stage_load[r] = (write_take & (write_word == RING_RATIO + 6'(r))) | ~fabric_rst_n_s;

    // Merge the strobed bytes, or take the default in reset
    assign stage_in[r] = !fabric_rst_n_s ? stage_default[r] : (s_axil_wdata & write_mask) | (stage_out[r] & ~write_mask);

    msd_clock_gate u_gate (
      .clk         (fabric_clk),
      .enable      (stage_load[r]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[r])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    stage_ring_ratio <= stage_in[0][11:0];
  end

  always_ff @(posedge stage_clk[1]) begin
    stage_kp <= stage_in[1][3:0];
    stage_ki <= stage_in[1][11:8];
  end

  always_ff @(posedge stage_clk[2]) begin
    stage_spacing <= stage_in[2][15:0];
  end

  always_ff @(posedge stage_clk[3]) begin
    stage_radius <= stage_in[3][17:0];
  end

  always_ff @(posedge stage_clk[4]) begin
    stage_llr_scale <= stage_in[4][7:0];
  end

  // Copy the committed set
  logic committed_clk;

  msd_clock_gate u_committed_gate (
    .clk         (fabric_clk),
    .enable      (commit_take | ~fabric_rst_n_s),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!fabric_rst_n_s) begin
      cfg_ring_ratio <= RING_RATIO_DEFAULT;
      cfg_kp <= KP_DEFAULT;
      cfg_ki <= KI_DEFAULT;
      cfg_spacing <= SPACING_DEFAULT;
      cfg_radius <= RADIUS_DEFAULT;
      cfg_llr_scale <= LLR_SCALE_DEFAULT;
    end else begin
      cfg_ring_ratio <= stage_ring_ratio;
      cfg_kp <= stage_kp;
      cfg_ki <= stage_ki;
      cfg_spacing <= stage_spacing;
      cfg_radius <= stage_radius;
      cfg_llr_scale <= stage_llr_scale;
    end
  end

  // Step the commit sequence
  // A fabric reset keeps it unequal to the core's copy, so that pending is set and the defaults load at
  // the next frame start. When the core is reset too, it is held instead, and the core's load clears pending.
  logic core_reset_seen;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n_s) begin
      core_reset_seen <= core_reset_seen | ~core_rst_n_s;

      if (!core_rst_n_s) begin
        cfg_commit_seq <= 1'b0;
      end else if (!core_reset_seen) begin
        cfg_commit_seq <= ~core_loaded_seq;
      end
    end else begin
      core_reset_seen <= 1'b0;

      if (commit_take) begin
        cfg_commit_seq <= ~cfg_commit_seq;
      end
    end
  end

  // Pulse the status clear
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n_s) begin
      status_clear <= 4'd0;
    end else if (write_take && write_word == STATUS && s_axil_wstrb[1]) begin
      status_clear <= s_axil_wdata[11:8];
    end else begin
      status_clear <= 4'd0;
    end
  end

  // Answer a read
  // No register has a field above bit 17.
  logic [17:0] read_data;
  logic [17:0] read_value;
  logic        read_take;

  assign read_take = s_axil_arvalid & s_axil_arready;

  always_comb begin
    case (s_axil_araddr[7:2])
      CAPABILITY: read_data = {2'd0, VERSION, 4'd0, 4'(LANES)};
      STATUS: read_data = {6'd0, core_status, 7'd0, commit_pending};
      RING_RATIO: read_data = stage_out[0][17:0];
      LOOP_GAIN: read_data = stage_out[1][17:0];
      PILOT_SPACING: read_data = stage_out[2][17:0];
      INIT_RADIUS: read_data = stage_out[3][17:0];
      LLR_SCALE: read_data = stage_out[4][17:0];
      default: read_data = 18'd0;
    endcase
  end

  assign s_axil_rdata = {14'd0, read_value};

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n_s) begin
      read_valid <= 1'b0;
      read_value <= 18'd0;
    end else if (read_take) begin
      read_valid <= 1'b1;
      read_value <= read_data;
    end else if (s_axil_rready) begin
      read_valid <= 1'b0;
    end
  end

endmodule
